// Inbound stream port: a two-entry skid buffer and the packet parser behind it.
// The parser works on the head entry of the buffer. Pose packets go to the pose store,
// factor beats go to the factor buffer's tail slot as they come and are committed on a good
// last beat, and a drain takes a slot of its own. Malformed packets are dropped through
// tlast and counted once, and factors naming equal or unloaded poses are dropped at their
// last beat. A pose packet is held on the port until the fence opens.
module feu_axis_in #(
  parameter int KEYFRAMES = 64,
  parameter int POSE_BITS = $clog2(KEYFRAMES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          s_axis_tvalid,
  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,

  output logic          write_valid,
  output logic [1:0]    write_beat,
  output logic [255:0]  write_data,
  output logic          write_commit,
  input  logic [3:0]    head_read_macros,
  input  logic          full,
  input  logic          all_taken,
  input  logic [6:0]    occupancy,

  output logic          pose_write_valid,
  output logic [POSE_BITS-1:0] pose_write_id,
  output logic [255:0]  pose_write_data,
  input  logic [KEYFRAMES-1:0] pose_valid,

  input  logic          factor_take,
  input  logic [3:0]    take_header_type,
  input  logic          pose_read,

  output logic          event_packet_error,
  output logic          event_factor_error,
  output logic          fence_hold
);

  localparam logic [3:0] TYPE_POSE         = 4'h1;
  localparam logic [3:0] TYPE_FACTOR       = 4'h2;
  localparam logic [3:0] TYPE_DRAIN        = 4'h3;
  localparam logic [3:0] TYPE_CONTINUATION = 4'h4;

  localparam bit CHECK_STAGE = KEYFRAMES > 64;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_FACTOR,
    PARSE_DROP
  } parse_state_t;

  // Skid buffer
  logic          ready;
  logic          push;
  logic          pop;
  logic          head_valid;
  logic          head_load;
  logic          head_last;
  logic [255:0]  head_data;
  logic          spare_valid;
  logic          spare_load;
  logic          spare_last;
  logic [255:0]  spare_data;
  logic          head_valid_next;
  logic          spare_valid_next;

  assign s_axis_tready    = ready & rst_n;
  assign push             = s_axis_tvalid & s_axis_tready;
  assign head_load        = (!head_valid || pop) && (spare_valid || push);
  assign spare_load       = push && (spare_valid || !head_load);
  assign head_valid_next  = head_load || (head_valid && !pop);
  assign spare_valid_next = spare_load || (spare_valid && !head_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Entry registers
  for (genvar slice = 0; slice < 8; slice++) begin : g_entry
    logic        head_clk;
    logic        spare_clk;
    logic [31:0] head_word;
    logic [31:0] spare_word;

    feu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    feu_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head_word <= spare_valid ? spare_word : s_axis_tdata[32 * slice +: 32];
    end

    always_ff @(posedge spare_clk) begin
      spare_word <= s_axis_tdata[32 * slice +: 32];
    end

    assign head_data[32 * slice +: 32]  = head_word;
    assign spare_data[32 * slice +: 32] = spare_word;
  end

  // The last flags stay on the free clock, because a gate for one flop would save nothing.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_last <= spare_valid ? spare_last : s_axis_tlast;
    end
    if (spare_load) begin
      spare_last <= s_axis_tlast;
    end
  end

  // Pose fence. A drain is taken without a pose read, so we drop the pending flag in the
  // cycle after its take, once its header shows on the take data.
  logic pose_read_pending;
  logic take_seen;
  logic fence_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_read_pending <= 1'b0;
      take_seen         <= 1'b0;
    end else begin
      take_seen <= factor_take;
      if (factor_take) begin
        pose_read_pending <= 1'b1;
      end else if (pose_read || (take_seen && take_header_type != TYPE_FACTOR)) begin
        pose_read_pending <= 1'b0;
      end
    end
  end

  assign fence_open = all_taken && !pose_read_pending;

  // Ready. The ready is a register, so the port cannot refuse a beat that it has not seen.
  // After the last beat of a packet we therefore lower it while the fence is closed, look
  // at the header that the source puts on the port, and raise it again unless that is a
  // pose packet. The fence counts as clear for the next cycle only when nothing is left in
  // the buffer and no commit or pending pose read can close it. The ready also stays low
  // while the factor buffer is full; an information read in that cycle is not counted.
  logic boundary;
  logic boundary_next;
  logic pose_on_port;
  logic header_waits;
  logic fence_clear_next;
  logic full_next;

  assign boundary_next    = push ? s_axis_tlast : boundary;
  assign pose_on_port     = s_axis_tvalid && boundary && s_axis_tdata[31:28] == TYPE_POSE && s_axis_tlast;
  assign header_waits     = s_axis_tvalid && !s_axis_tready && boundary && !pose_on_port;
  assign fence_clear_next = fence_open && !write_commit && !head_valid_next && !spare_valid_next;
  assign full_next        = full || (occupancy == 7'd63 && write_commit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready    <= 1'b1;
      boundary <= 1'b1;
    end else begin
      ready    <= !(head_valid_next && spare_valid_next) && !full_next
               && (!boundary_next || fence_clear_next || header_waits);
      boundary <= boundary_next;
    end
  end

  // Beat decode
  parse_state_t parse_state;
  logic [1:0]   factor_beat;
  logic         poses_good;
  logic [3:0]   head_type;
  logic         pose_packet;
  logic         factor_start;
  logic         drain_packet;
  logic         header_good;
  logic         last_beat;
  logic         continuation_good;
  logic         beat_good;
  logic         slot_free;
  logic         macro_free;
  logic [POSE_BITS-1:0] pose_i;
  logic [POSE_BITS-1:0] pose_j;
  logic         poses_loaded;

  assign head_type         = head_data[31:28];
  assign pose_packet       = head_type == TYPE_POSE && head_last;
  assign factor_start      = head_type == TYPE_FACTOR && !head_last;
  assign drain_packet      = head_type == TYPE_DRAIN && head_last;
  assign header_good       = pose_packet || factor_start || drain_packet;
  assign last_beat         = factor_beat == 2'd3;
  assign continuation_good = head_type == TYPE_CONTINUATION && head_data[2:0] == {1'b0, factor_beat};
  assign beat_good         = continuation_good && head_last == last_beat;
  assign slot_free         = !full && !head_read_macros[0];
  assign macro_free        = !head_read_macros[factor_beat];

  assign pose_i       = head_data[POSE_BITS-1:0];
  assign pose_j       = head_data[2*POSE_BITS-1:POSE_BITS];

  // Loaded check
  // With 256 keyframes the two 256:1 reads take a cycle of their own: the IDs are
  // registered as the header pops, and the check is made in the next cycle, while the
  // parser waits for beat 1. The last beat comes two cycles later at the earliest.
  logic [POSE_BITS-1:0] check_i;
  logic [POSE_BITS-1:0] check_j;

  if (CHECK_STAGE) begin : g_check_stage
    logic                 id_clk;
    logic [POSE_BITS-1:0] held_i;
    logic [POSE_BITS-1:0] held_j;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop && parse_state == PARSE_HEADER),
      .test_enable (scan_en),
      .gated_clk   (id_clk)
    );

    always_ff @(posedge id_clk) begin
      held_i <= pose_i;
      held_j <= pose_j;
    end

    assign check_i = held_i;
    assign check_j = held_j;
  end else begin : g_check_direct
    assign check_i = pose_i;
    assign check_j = pose_j;
  end

  assign poses_loaded = pose_valid[check_i] && pose_valid[check_j] && check_i != check_j;

  // Actions on the head beat
  logic in_header;
  logic in_factor;
  logic factor_drop;

  assign in_header   = head_valid && parse_state == PARSE_HEADER;
  assign in_factor   = head_valid && parse_state == PARSE_FACTOR;
  assign factor_drop = in_factor && beat_good && last_beat && !poses_good;

  assign pose_write_valid = in_header && pose_packet && fence_open;
  assign pose_write_id    = pose_i;
  assign pose_write_data  = head_data;

  assign write_valid  = (in_header && (factor_start || drain_packet) && slot_free)
                     || (in_factor && beat_good && !factor_drop && macro_free);
  assign write_beat   = in_factor ? factor_beat : 2'd0;
  assign write_data   = head_data;
  assign write_commit = write_valid && (in_factor ? last_beat : drain_packet);

  assign event_packet_error = (in_header && !header_good) || (in_factor && !beat_good);
  assign event_factor_error = factor_drop;
  assign fence_hold         = pose_on_port && !fence_open;

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (parse_state)
        PARSE_HEADER: begin
          // The port lets a pose in only with the fence open, so this check matters only
          // for a source that changes a beat before it is taken.
          if (pose_packet) begin
            pop = fence_open;
          end else if (factor_start || drain_packet) begin
            pop = slot_free;
          end else begin
            pop = 1'b1;
          end
        end
        PARSE_FACTOR: begin
          pop = !beat_good || factor_drop || macro_free;
        end
        default: begin
          pop = 1'b1;
        end
      endcase
    end
  end

  // Parser state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
    end else if (pop) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (factor_start) begin
            parse_state <= PARSE_FACTOR;
          end else if (!header_good && !head_last) begin
            parse_state <= PARSE_DROP;
          end
        end
        PARSE_FACTOR: begin
          if (beat_good && last_beat) begin
            parse_state <= PARSE_HEADER;
          end else if (!beat_good) begin
            parse_state <= head_last ? PARSE_HEADER : PARSE_DROP;
          end
        end
        default: begin
          if (head_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // The pose check is made at beat 0, or in the cycle after it behind the check stage. No
  // pose can be written before the factor's last beat, so the result is the one that the
  // last beat would see.
  always_ff @(posedge clk) begin
    if (pop) begin
      if (parse_state == PARSE_HEADER) begin
        factor_beat <= 2'd1;
        if (!CHECK_STAGE) begin
          poses_good <= poses_loaded;
        end
      end else begin
        factor_beat <= factor_beat + 2'd1;
      end
    end
    if (CHECK_STAGE && parse_state == PARSE_FACTOR && factor_beat == 2'd1) begin
      poses_good <= poses_loaded;
    end
  end

endmodule
