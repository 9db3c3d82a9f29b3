// Pose store: two copies of every pose, so that poses i and j are read in one cycle.
module feu_pose_store #(
  parameter int KEYFRAMES = 64,
  parameter int POSE_BITS = $clog2(KEYFRAMES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pose_write_valid,
  input  logic [POSE_BITS-1:0] pose_write_id,
  input  logic [255:0]         pose_write_data,

  input  logic                 pose_read,
  input  logic [POSE_BITS-1:0] pose_read_i,
  input  logic [POSE_BITS-1:0] pose_read_j,
  output logic [255:0]         pose_a_data,
  output logic [255:0]         pose_b_data,

  output logic [KEYFRAMES-1:0] pose_valid
);

  logic [POSE_BITS-1:0] address_a;
  logic [POSE_BITS-1:0] address_b;

  assign address_a = pose_read ? pose_read_i : pose_write_id;
  assign address_b = pose_read ? pose_read_j : pose_write_id;

  // The deeper part has the 256-word macro under the same instance names
`ifdef FEU_KF256
  feu_sram_256x256 u_pose_a (
`else
  feu_sram_64x256 u_pose_a (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (pose_read),
    .write_enable (pose_write_valid),
    .address      (address_a),
    .write_data   (pose_write_data),
    .read_data    (pose_a_data)
  );

`ifdef FEU_KF256
  feu_sram_256x256 u_pose_b (
`else
  feu_sram_64x256 u_pose_b (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (pose_read),
    .write_enable (pose_write_valid),
    .address      (address_b),
    .write_data   (pose_write_data),
    .read_data    (pose_b_data)
  );

  // Loaded-pose flags, in banks of 32 by the id's top bits
  for (genvar half = 0; half < KEYFRAMES / 32; half++) begin : g_valid
    logic        half_write;
    logic [31:0] half_set;
    logic        half_enable;
    logic        half_clk;
    logic [31:0] half_valid;

    assign half_write  = pose_write_valid && pose_write_id[POSE_BITS-1:5] == (POSE_BITS - 5)'(half);
    assign half_set    = half_write ? 32'd1 << pose_write_id[4:0] : 32'd0;
    assign half_enable = !rst_n || half_write;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (half_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!rst_n) begin
        half_valid <= '0;
      end else begin
        half_valid <= half_valid | half_set;
      end
    end

    assign pose_valid[32 * half +: 32] = half_valid;
  end

endmodule
