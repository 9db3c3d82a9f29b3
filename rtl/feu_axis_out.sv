// Outbound port: assembles factor records word by word as the lanes finish
// them, takes drain beats from the accumulator, and sends both through a
// two-beat FIFO whose head is the m_axis register. Word 0 of every beat is
// written here: the record header on beat 0, a continuation word otherwise.
module feu_axis_out #(
  parameter int POSE_BITS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [2:0]   rec_beat,
  input  logic [7:0]   rec_mask,
  input  logic [255:0] rec_data,
  input  logic         rec_beat_done,
  input  logic         rec_last,
  input  logic [POSE_BITS-1:0] rec_pose_i,
  input  logic [POSE_BITS-1:0] rec_pose_j,
  input  logic [27-2*POSE_BITS:0] rec_tag,

  input  logic         drain_valid,
  input  logic [1:0]   drain_beat,
  input  logic [POSE_BITS-1:0] drain_pose,
  input  logic [255:0] drain_data,
  output logic         drain_ready,

  output logic         out_hold,
  output logic         event_factor_record,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast
);

  localparam logic [3:0] TYPE_CONTINUATION = 4'h4;
  localparam logic [3:0] TYPE_FACTOR_RECORD = 4'h5;
  localparam logic [3:0] TYPE_DRAIN_RECORD = 4'h6;

  // Beat assembly
  logic [255:0] assembly;
  logic [255:0] assembled;
  logic [31:0]  record_control;

  always_comb begin
    assembled = assembly;
    for (int word = 1; word < 8; word++) begin
      if (rec_mask[word]) begin
        assembled[32*word +: 32] = rec_data[32*word +: 32];
      end
    end
    if (rec_beat == 3'd0) begin
      record_control = {TYPE_FACTOR_RECORD, rec_tag, rec_pose_j, rec_pose_i};
    end else begin
      record_control = {TYPE_CONTINUATION, 25'd0, rec_beat};
    end
    assembled[31:0] = record_control;
  end

  logic record_push;
  assign record_push = rec_valid && rec_beat_done;

  // Word 0 is rebuilt on every beat, so only words 1 to 7 are held.
  for (genvar word = 1; word < 8; word++) begin : g_assembly
    logic        word_enable;
    logic        word_clk;
    logic [31:0] assembly_word;

    assign word_enable = !rst_n || record_push || (rec_valid && rec_mask[word]);

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        assembly_word <= '0;
      end else if (record_push) begin
        assembly_word <= '0;
      end else if (rec_valid) begin
        assembly_word <= assembled[32 * word +: 32];
      end
    end

    assign assembly[32 * word +: 32] = assembly_word;
  end

  assign assembly[31:0] = '0;

  // Drain beats
  logic [255:0] drain_beat_data;
  logic         drain_push;

  always_comb begin
    drain_beat_data = drain_data;
    if (drain_beat == 2'd0) begin
      drain_beat_data[31:0] = {TYPE_DRAIN_RECORD, (28 - POSE_BITS)'(0), drain_pose};
    end else begin
      drain_beat_data[31:0] = {TYPE_CONTINUATION, 26'd0, drain_beat};
    end
  end

  // FIFO: entry 0 is the port register
  logic [255:0] fifo_data [2];
  logic [1:0]   fifo_last;
  logic [1:0]   fifo_factor_end;
  logic [1:0]   fifo_count;
  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         push_factor_end;
  logic         pop;
  logic [1:0]   fifo_count_next;
  logic         fifo_valid;

  assign pop = fifo_valid && m_axis_tready;
  assign drain_ready = (fifo_count != 2'd2) || pop;
  assign drain_push = drain_valid && drain_ready;
  assign push = record_push || drain_push;
  assign push_data = record_push ? assembled : drain_beat_data;
  assign push_last = record_push ? rec_last : (drain_beat == 2'd3);
  assign push_factor_end = record_push && rec_last;
  assign fifo_count_next = fifo_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_valid <= 1'b0;
      fifo_last <= '0;
      fifo_factor_end <= '0;
      out_hold <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      fifo_valid <= (fifo_count_next != 2'd0);
      out_hold <= (fifo_count_next == 2'd2);
      case ({push, pop})
        2'b10: begin
          fifo_last[fifo_count[0]] <= push_last;
          fifo_factor_end[fifo_count[0]] <= push_factor_end;
        end
        2'b01: begin
          fifo_last[0] <= fifo_last[1];
          fifo_factor_end[0] <= fifo_factor_end[1];
        end
        2'b11: begin
          if (fifo_count == 2'd1) begin
            fifo_last[0] <= push_last;
            fifo_factor_end[0] <= push_factor_end;
          end else begin
            fifo_last[0] <= fifo_last[1];
            fifo_factor_end[0] <= fifo_factor_end[1];
            fifo_last[1] <= push_last;
            fifo_factor_end[1] <= push_factor_end;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Entry 0 loads on a pop or on a push into an empty FIFO, entry 1 on a push that
  // leaves two beats.
  logic entry_0_load;
  logic entry_1_load;
  logic entry_0_push;

  assign entry_0_load = pop || (push && !fifo_count[0]);
  assign entry_1_load = push && (pop ? fifo_count != 2'd1 : fifo_count[0]);
  assign entry_0_push = push && (!pop || fifo_count == 2'd1);

  for (genvar slice = 0; slice < 8; slice++) begin : g_fifo
    logic        entry_0_clk;
    logic        entry_1_clk;
    logic [31:0] entry_0_word;
    logic [31:0] entry_1_word;

    feu_clock_gate u_entry_0_gate (
      .clk         (clk),
      .enable      (entry_0_load),
      .test_enable (scan_en),
      .gated_clk   (entry_0_clk)
    );

    feu_clock_gate u_entry_1_gate (
      .clk         (clk),
      .enable      (entry_1_load),
      .test_enable (scan_en),
      .gated_clk   (entry_1_clk)
    );

    always_ff @(posedge entry_0_clk) begin
      entry_0_word <= entry_0_push ? push_data[32 * slice +: 32] : entry_1_word;
    end

    always_ff @(posedge entry_1_clk) begin
      entry_1_word <= push_data[32 * slice +: 32];
    end

    assign fifo_data[0][32 * slice +: 32] = entry_0_word;
    assign fifo_data[1][32 * slice +: 32] = entry_1_word;
  end

  assign m_axis_tvalid = fifo_valid;
  assign m_axis_tdata = fifo_data[0];
  assign m_axis_tlast = fifo_last[0];
  assign event_factor_record = pop && fifo_factor_end[0];

endmodule
