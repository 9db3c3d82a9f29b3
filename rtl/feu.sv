// Factor evaluation unit: inbound port and stores, evaluation pipeline, accumulator,
// outbound port and registers. Every port is registered in the block below it, except
// the four ready outputs, which are their registers ANDed with the domain's reset.
module feu #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  input  logic         s_axis_tvalid,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         m_axis_tvalid,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         s_axil_awvalid,
  input  logic [11:0]  s_axil_awaddr,
  output logic         s_axil_awready,
  input  logic         s_axil_wvalid,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_wready,
  output logic         s_axil_bvalid,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_bready,
  input  logic         s_axil_arvalid,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_arready,
  output logic         s_axil_rvalid,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  // The scan chains are stitched after placement, so nothing reads scan_in here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Keyframe count of the part
`ifdef FEU_KF256
  localparam int KEYFRAMES = 256;
`else
  localparam int KEYFRAMES = 64;
`endif
  localparam int POSE_BITS = $clog2(KEYFRAMES);
  localparam int TAG_BITS = 28 - 2 * POSE_BITS;

  assign scan_out = '0;

  // Factor buffer and pose store
  logic         write_valid;
  logic [1:0]   write_beat;
  logic [255:0] write_data;
  logic         write_commit;
  logic [3:0]   head_read_macros;
  logic         full;
  logic         all_taken;
  logic         factor_head_valid;
  logic         factor_take;
  logic         factor_omega_read;
  logic [255:0] factor_take_data;
  logic [767:0] factor_omega_data;
  logic [6:0]   occupancy;
  logic         pose_write_valid;
  logic [POSE_BITS-1:0] pose_write_id;
  logic [255:0] pose_write_data;
  logic         pose_read;
  logic [POSE_BITS-1:0] pose_read_i;
  logic [POSE_BITS-1:0] pose_read_j;
  logic [255:0] pose_a_data;
  logic [255:0] pose_b_data;
  logic [KEYFRAMES-1:0] pose_valid;

  // Pipeline control and status
  logic         out_hold;
  logic         acc_hold;
  logic         drain_busy;
  logic         stall;
  logic         drain_start;
  logic         pipe_busy;
  logic         acc_busy;
  logic         fence_hold;

  // Front end to Hessian former
  logic [8:0]   period_cycle;
  logic         lane_half;
  logic         s2_factor;
  logic [POSE_BITS-1:0] s2_pose_i;
  logic [POSE_BITS-1:0] s2_pose_j;
  logic [TAG_BITS-1:0] s2_tag;
  logic         handoff_write;
  logic         handoff_half;
  logic [4:0]   handoff_slot;
  logic [31:0]  handoff_data;

  // Slice updates and record words
  logic         upd_valid;
  logic [POSE_BITS-1:0] upd_pose;
  logic [1:0]   upd_slice;
  logic [7:0]   upd_mask;
  logic [255:0] upd_data;
  logic         rec_valid;
  logic [2:0]   rec_beat;
  logic [7:0]   rec_mask;
  logic [255:0] rec_data;
  logic         rec_beat_done;
  logic         rec_last;
  logic [POSE_BITS-1:0] rec_pose_i;
  logic [POSE_BITS-1:0] rec_pose_j;
  logic [TAG_BITS-1:0] rec_tag;

  // Drain records
  logic         drain_valid;
  logic [1:0]   drain_beat;
  logic [POSE_BITS-1:0] drain_pose;
  logic [255:0] drain_data;
  logic         drain_ready;

  // Events
  logic         event_factor_record;
  logic         event_packet_error;
  logic         event_factor_error;
  logic         event_forward;
  logic         event_drain;

  feu_axis_in #(
    .KEYFRAMES (KEYFRAMES),
    .POSE_BITS (POSE_BITS)
  ) u_axis_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tlast       (s_axis_tlast),
    .s_axis_tready      (s_axis_tready),
    .write_valid        (write_valid),
    .write_beat         (write_beat),
    .write_data         (write_data),
    .write_commit       (write_commit),
    .head_read_macros   (head_read_macros),
    .full               (full),
    .all_taken          (all_taken),
    .occupancy          (occupancy),
    .pose_write_valid   (pose_write_valid),
    .pose_write_id      (pose_write_id),
    .pose_write_data    (pose_write_data),
    .pose_valid         (pose_valid),
    .factor_take        (factor_take),
    .take_header_type   (factor_take_data[31:28]),
    .pose_read          (pose_read),
    .event_packet_error (event_packet_error),
    .event_factor_error (event_factor_error),
    .fence_hold         (fence_hold)
  );

  feu_pose_store #(
    .KEYFRAMES (KEYFRAMES),
    .POSE_BITS (POSE_BITS)
  ) u_pose_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pose_write_valid (pose_write_valid),
    .pose_write_id    (pose_write_id),
    .pose_write_data  (pose_write_data),
    .pose_read        (pose_read),
    .pose_read_i      (pose_read_i),
    .pose_read_j      (pose_read_j),
    .pose_a_data      (pose_a_data),
    .pose_b_data      (pose_b_data),
    .pose_valid       (pose_valid)
  );

  feu_factor_buf u_factor_buf (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_valid       (write_valid),
    .write_beat        (write_beat),
    .write_data        (write_data),
    .write_commit      (write_commit),
    .head_read_macros  (head_read_macros),
    .full              (full),
    .all_taken         (all_taken),
    .factor_head_valid (factor_head_valid),
    .factor_take       (factor_take),
    .factor_omega_read (factor_omega_read),
    .factor_take_data  (factor_take_data),
    .factor_omega_data (factor_omega_data),
    .occupancy         (occupancy)
  );

  feu_front #(
    .LANES     (LANES),
    .POSE_BITS (POSE_BITS)
  ) u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .out_hold          (out_hold),
    .acc_hold          (acc_hold),
    .drain_busy        (drain_busy),
    .stall             (stall),
    .factor_head_valid (factor_head_valid),
    .factor_take       (factor_take),
    .pose_read         (pose_read),
    .pose_read_i       (pose_read_i),
    .pose_read_j       (pose_read_j),
    .factor_take_data  (factor_take_data),
    .pose_a_data       (pose_a_data),
    .pose_b_data       (pose_b_data),
    .factor_omega_read (factor_omega_read),
    .drain_start       (drain_start),
    .pipe_busy         (pipe_busy),
    .period_cycle      (period_cycle),
    .lane_half         (lane_half),
    .s2_factor         (s2_factor),
    .s2_pose_i         (s2_pose_i),
    .s2_pose_j         (s2_pose_j),
    .s2_tag            (s2_tag),
    .handoff_write     (handoff_write),
    .handoff_half      (handoff_half),
    .handoff_slot      (handoff_slot),
    .handoff_data      (handoff_data)
  );

  feu_hessian #(
    .LANES     (LANES),
    .POSE_BITS (POSE_BITS)
  ) u_hessian (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stall             (stall),
    .period_cycle      (period_cycle),
    .lane_half         (lane_half),
    .s2_factor         (s2_factor),
    .s2_pose_i         (s2_pose_i),
    .s2_pose_j         (s2_pose_j),
    .s2_tag            (s2_tag),
    .handoff_write     (handoff_write),
    .handoff_half      (handoff_half),
    .handoff_slot      (handoff_slot),
    .handoff_data      (handoff_data),
    .factor_omega_data (factor_omega_data),
    .upd_valid         (upd_valid),
    .upd_pose          (upd_pose),
    .upd_slice         (upd_slice),
    .upd_mask          (upd_mask),
    .upd_data          (upd_data),
    .rec_valid         (rec_valid),
    .rec_beat          (rec_beat),
    .rec_mask          (rec_mask),
    .rec_data          (rec_data),
    .rec_beat_done     (rec_beat_done),
    .rec_last          (rec_last),
    .rec_pose_i        (rec_pose_i),
    .rec_pose_j        (rec_pose_j),
    .rec_tag           (rec_tag)
  );

  feu_acc #(
    .LANES     (LANES),
    .KEYFRAMES (KEYFRAMES),
    .POSE_BITS (POSE_BITS)
  ) u_acc (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .upd_valid     (upd_valid),
    .upd_pose      (upd_pose),
    .upd_slice     (upd_slice),
    .upd_mask      (upd_mask),
    .upd_data      (upd_data),
    .drain_start   (drain_start),
    .acc_hold      (acc_hold),
    .drain_busy    (drain_busy),
    .drain_valid   (drain_valid),
    .drain_beat    (drain_beat),
    .drain_pose    (drain_pose),
    .drain_data    (drain_data),
    .drain_ready   (drain_ready),
    .event_forward (event_forward),
    .event_drain   (event_drain),
    .acc_busy      (acc_busy)
  );

  feu_axis_out #(
    .POSE_BITS (POSE_BITS)
  ) u_axis_out (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rec_valid           (rec_valid),
    .rec_beat            (rec_beat),
    .rec_mask            (rec_mask),
    .rec_data            (rec_data),
    .rec_beat_done       (rec_beat_done),
    .rec_last            (rec_last),
    .rec_pose_i          (rec_pose_i),
    .rec_pose_j          (rec_pose_j),
    .rec_tag             (rec_tag),
    .drain_valid         (drain_valid),
    .drain_beat          (drain_beat),
    .drain_pose          (drain_pose),
    .drain_data          (drain_data),
    .drain_ready         (drain_ready),
    .out_hold            (out_hold),
    .event_factor_record (event_factor_record),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tlast        (m_axis_tlast)
  );

  feu_csr #(
    .LANES     (LANES),
    .KEYFRAMES (KEYFRAMES)
  ) u_csr (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .event_factor_record (event_factor_record),
    .event_packet_error  (event_packet_error),
    .event_factor_error  (event_factor_error),
    .event_forward       (event_forward),
    .event_drain         (event_drain),
    .pipe_busy           (pipe_busy),
    .acc_busy            (acc_busy),
    .drain_busy          (drain_busy),
    .fence_hold          (fence_hold),
    .occupancy           (occupancy),
    .lite_clk            (lite_clk),
    .lite_rst_n          (lite_rst_n),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bready       (s_axil_bready),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rready       (s_axil_rready),
    .irq                 (irq)
  );

endmodule
