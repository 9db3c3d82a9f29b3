// Pose store: two copies of every pose, so that poses i and j are read in one cycle.
// With 256 keyframes the store stands at the far end of the block from the inbound
// port, so its macro write takes one register stage; the loaded flags are still set
// at the accept.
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

  localparam bit WRITE_STAGE = KEYFRAMES > 64;

  // Macro write, straight from the port or through the stage
  logic                 stage_valid;
  logic [POSE_BITS-1:0] stage_id;
  logic [255:0]         stage_data;
  logic                 store_write;
  logic [POSE_BITS-1:0] store_id;
  logic [255:0]         store_data;

  if (WRITE_STAGE) begin : g_write_stage
    logic stage_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= pose_write_valid;
      end
    end

    feu_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (pose_write_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_id <= pose_write_id;
    end

    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_clk;
      logic [31:0] held;

      feu_clock_gate u_gate (
        .clk         (clk),
        .enable      (pose_write_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        held <= pose_write_data[32 * word +: 32];
      end

      assign stage_data[32 * word +: 32] = held;
    end

    // Ordering with the stage. The inbound port accepts a pose only while every slot of
    // the factor buffer is taken and no taken factor still has its pose read to do, so no
    // read happens in the accept cycle. A later read belongs to a factor taken after the
    // accept, and a take comes at least a cycle before its read. The staged write at the
    // next edge therefore lands before any read that could want it, and a read and the
    // staged write never share a macro cycle.
    always @(posedge clk) begin
      if (rst_n) begin
        assert (!(stage_valid === 1'b1 && pose_read === 1'b1))
          else $error("feu_pose_store: pose read in the cycle of a staged write");
        assert (!(pose_read === 1'b1
                  && ((pose_write_valid === 1'b1 && (pose_read_i == pose_write_id || pose_read_j == pose_write_id))
                      || (stage_valid === 1'b1 && (pose_read_i == stage_id || pose_read_j == stage_id)))))
          else $error("feu_pose_store: pose read of a pose whose write is still pending");
      end
    end
  end else begin : g_write_direct
    assign stage_valid = 1'b0;
    assign stage_id    = '0;
    assign stage_data  = '0;
  end

  assign store_write = WRITE_STAGE ? stage_valid : pose_write_valid;
  assign store_id    = WRITE_STAGE ? stage_id : pose_write_id;
  assign store_data  = WRITE_STAGE ? stage_data : pose_write_data;

  logic [POSE_BITS-1:0] address_a;
  logic [POSE_BITS-1:0] address_b;

  assign address_a = pose_read ? pose_read_i : store_id;
  assign address_b = pose_read ? pose_read_j : store_id;

  // The deeper part has the 256-word macro under the same instance names
`ifdef FEU_KF256
  feu_sram_256x256 u_pose_a (
`else
  feu_sram_64x256 u_pose_a (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (pose_read),
    .write_enable (store_write),
    .address      (address_a),
    .write_data   (store_data),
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
    .write_enable (store_write),
    .address      (address_b),
    .write_data   (store_data),
    .read_data    (pose_b_data)
  );

  // Loaded-pose flags, in banks of 32 by the id's top bits. They are set from the
  // accept itself, so a factor right behind its pose packet finds the pose loaded.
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
