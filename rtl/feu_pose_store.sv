// Pose store: two copies of the 64 poses, so that poses i and j are read in one cycle.
module feu_pose_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          pose_write_valid,
  input  logic [5:0]    pose_write_id,
  input  logic [255:0]  pose_write_data,

  input  logic          pose_read,
  input  logic [5:0]    pose_read_i,
  input  logic [5:0]    pose_read_j,
  output logic [255:0]  pose_a_data,
  output logic [255:0]  pose_b_data,

  output logic [63:0]   pose_valid
);

  logic [5:0] address_a;
  logic [5:0] address_b;

  assign address_a = pose_read ? pose_read_i : pose_write_id;
  assign address_b = pose_read ? pose_read_j : pose_write_id;

  feu_sram_64x256 u_pose_a (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (pose_read),
    .write_enable (pose_write_valid),
    .address      (address_a),
    .write_data   (pose_write_data),
    .read_data    (pose_a_data)
  );

  feu_sram_64x256 u_pose_b (
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (pose_read),
    .write_enable (pose_write_valid),
    .address      (address_b),
    .write_data   (pose_write_data),
    .read_data    (pose_b_data)
  );

  // Loaded-pose flags, in two halves by the id's top bit
  for (genvar half = 0; half < 2; half++) begin : g_valid
    logic        half_write;
    logic [31:0] half_set;
    logic        half_enable;
    logic        half_clk;
    logic [31:0] half_valid;

    assign half_write  = pose_write_valid && pose_write_id[5] == 1'(half);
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
