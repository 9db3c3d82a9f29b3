// Block accumulator: per-pose sums of H_pp and g_p in four single-port macros.
//
// Slice updates from the Hessian former wait in a short queue and then run a
// fixed five-cycle loop: read (or take the word being written), select, two
// add stages, write back the whole slice. An update is only started when
// every sum it depends on will be ready in its select cycle, so nothing ever
// stalls between read and write-back. A drain waits for the queue and the
// loop to empty, then reads every entry and hands four beats per pose to the
// outbound port, clearing the slice-valid bits as it goes.
module feu_acc #(
  parameter int LANES = 4,
  parameter int KEYFRAMES = 64,
  parameter int POSE_BITS = $clog2(KEYFRAMES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         upd_valid,
  input  logic [POSE_BITS-1:0] upd_pose,
  input  logic [1:0]   upd_slice,
  input  logic [7:0]   upd_mask,
  input  logic [255:0] upd_data,

  input  logic         drain_start,
  output logic         acc_hold,
  output logic         drain_busy,

  output logic         drain_valid,
  output logic [1:0]   drain_beat,
  output logic [POSE_BITS-1:0] drain_pose,
  output logic [255:0] drain_data,
  input  logic         drain_ready,

  output logic         event_forward,
  output logic         event_drain,
  output logic         acc_busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int SLOT_BITS = 36;
  localparam int HEADER_BITS = POSE_BITS + 2;
  localparam int ENTRY_BITS = HEADER_BITS + LANES * SLOT_BITS;
  localparam bit DRAIN_STAGE = KEYFRAMES > 64;

  // Queue entry: pose, slice and up to LANES (valid, word, value) slots. Slot
  // n takes the masked word that has n masked words below it; every index
  // here is a constant, so synthesis and simulation read it alike.
  logic [2:0] word_rank [8];
  logic [ENTRY_BITS-1:0] upd_entry;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      word_rank[word] = 3'd0;
      for (int below = 0; below < word; below++) begin
        word_rank[word] = word_rank[word] + {2'd0, upd_mask[below]};
      end
    end
  end

  always_comb begin
    upd_entry = '0;
    upd_entry[POSE_BITS-1:0] = upd_pose;
    upd_entry[POSE_BITS +: 2] = upd_slice;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int word = 0; word < 8; word++) begin
        if (upd_mask[word] && word_rank[word] == 3'(slot)) begin
          upd_entry[HEADER_BITS + slot*SLOT_BITS] = 1'b1;
          upd_entry[HEADER_BITS + slot*SLOT_BITS + 1 +: 3] = 3'(word);
          upd_entry[HEADER_BITS + slot*SLOT_BITS + 4 +: 32] = upd_data[32*word +: 32];
        end
      end
    end
  end

  // Update queue
  logic [ENTRY_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic [3:0] queue_count_next;

  logic [ENTRY_BITS-1:0] head_entry;
  logic [POSE_BITS-1:0] head_pose;
  logic [1:0] head_slice;

  assign queue_push = upd_valid && (upd_mask != 8'd0);
  assign head_entry = queue[queue_head];
  assign head_pose = head_entry[POSE_BITS-1:0];
  assign head_slice = head_entry[POSE_BITS +: 2];

  // Entry storage
  // An entry is clocked only while the tail points at it: pose, slice and the
  // slot tags behind one gate, each slot's value behind a gate of its own.
  // The gates open on the tail alone, not on the push. That keeps every
  // enable a decode of one register, and the push, which comes straight from
  // the ports, stays out of the gates' latches, where a unit bench that drives
  // the ports at the clock edge would race with them.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                   entry_open;
    logic                   entry_write;
    logic                   tag_clk;
    logic [HEADER_BITS-1:0] header;
    logic [LANES-1:0][3:0]  tag;
    logic [LANES-1:0][31:0] value;

    assign entry_open  = queue_tail == 3'(entry);
    assign entry_write = queue_push && entry_open;

    feu_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (entry_open),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (entry_write) begin
        header <= upd_entry[HEADER_BITS-1:0];
        for (int slot = 0; slot < LANES; slot++) begin
          tag[slot] <= upd_entry[HEADER_BITS + slot*SLOT_BITS +: 4];
        end
      end
    end

    for (genvar slot = 0; slot < LANES; slot++) begin : g_value
      logic        value_clk;
      logic [31:0] word;

      feu_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_open),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
      );

      always_ff @(posedge value_clk) begin
        if (entry_write) begin
          word <= upd_entry[HEADER_BITS + slot*SLOT_BITS + 4 +: 32];
        end
      end

      assign value[slot] = word;
    end

    always_comb begin
      queue[entry][HEADER_BITS-1:0] = header;
      for (int slot = 0; slot < LANES; slot++) begin
        queue[entry][HEADER_BITS + slot*SLOT_BITS +: SLOT_BITS] = {value[slot], tag[slot]};
      end
    end
  end

  assign queue_count_next = queue_count + {3'd0, queue_push} - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      acc_hold <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count_next;
      acc_hold <= (queue_count_next >= 4'(QUEUE_DEPTH - 1));
    end
  end

  // Loop stages: read (issue cycle), select (read_*), add 1, add 2, write
  // A slot tag is the slot's valid bit and word index. The slot values are
  // only needed up to add 1, where they enter the adders.
  logic                   read_valid;
  logic [POSE_BITS-1:0]   read_pose;
  logic [1:0]             read_slice;
  logic [LANES-1:0][3:0]  read_tag;
  logic [LANES-1:0][31:0] read_value;
  logic                   read_captured;
  logic                   read_slice_valid;
  logic [255:0]           captured_slice;

  logic                   add1_valid;
  logic [POSE_BITS-1:0]   add1_pose;
  logic [1:0]             add1_slice;
  logic [LANES-1:0][3:0]  add1_tag;
  logic [LANES-1:0][31:0] add1_value;
  logic [255:0]           add1_old;

  logic                   add2_valid;
  logic [POSE_BITS-1:0]   add2_pose;
  logic [1:0]             add2_slice;
  logic [LANES-1:0][3:0]  add2_tag;
  logic [255:0]           add2_old;

  logic                   write_valid;
  logic [POSE_BITS-1:0]   write_pose;
  logic [1:0]             write_slice;
  logic [LANES-1:0][3:0]  write_tag;
  logic [255:0]           write_old;
  logic [255:0]           write_new;

  // Issue rule
  logic write_port_busy;
  logic write_same_entry;
  logic sum_pending;
  logic issue;
  logic draining;
  logic drain_reading;

  assign write_same_entry = write_valid && (write_slice == head_slice) && (write_pose == head_pose);
  assign write_port_busy = write_valid && (write_slice == head_slice) && (write_pose != head_pose);
  // The updates read one and two cycles ago have no sums yet for this one's select
  assign sum_pending = (read_valid && (read_pose == head_pose) && (read_slice == head_slice))
                    || (add1_valid && (add1_pose == head_pose) && (add1_slice == head_slice));
  assign issue = (queue_count != 4'd0) && !write_port_busy && !sum_pending && !drain_reading;
  assign queue_pop = issue;

  // Slice-valid bits, one per pose and slice
  logic [3:0] slice_valid [KEYFRAMES];
  logic       drain_clear;
  logic [POSE_BITS-1:0] drain_clear_pose;

  // Reset of the valid bits
  // With 256 keyframes the 1,024 bits reset from a registered copy of rst_n. That
  // keeps them off the rst_n net, which has to reach s_axis_tready within its budget,
  // and keeps rst_n out of the drain's 256:1 read. The bits clear for one cycle more,
  // in which no update can issue yet.
  logic reset_copy;
  logic valid_rst_n;

  if (KEYFRAMES > 64) begin : g_valid_reset
    always_ff @(posedge clk) begin
      reset_copy <= rst_n;
    end
  end else begin : g_valid_reset_direct
    assign reset_copy = 1'b1;
  end

  assign valid_rst_n = KEYFRAMES > 64 ? reset_copy : rst_n;

  // Eight poses share a gate. It opens in every reset cycle as well, so the
  // bits clear with rst_n alone and a drain straight after reset sends zeros.
  for (genvar group = 0; group < KEYFRAMES / 8; group++) begin : g_valid
    logic            set_hit;
    logic            clear_hit;
    logic            group_clk;
    logic [7:0][3:0] valid;

    assign set_hit   = issue && (head_pose[POSE_BITS-1:3] == (POSE_BITS - 3)'(group));
    assign clear_hit = drain_clear && (drain_clear_pose[POSE_BITS-1:3] == (POSE_BITS - 3)'(group));

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (!valid_rst_n || set_hit || clear_hit),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!valid_rst_n) begin
        valid <= '0;
      end else begin
        if (set_hit) begin
          valid[head_pose[2:0]][head_slice] <= 1'b1;
        end
        if (clear_hit) begin
          valid[drain_clear_pose[2:0]] <= 4'd0;
        end
      end
    end

    for (genvar pose = 0; pose < 8; pose++) begin : g_pose
      assign slice_valid[8*group + pose] = valid[pose];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  // Read stage registers
  // They load only at issue, so they sit behind gates opened by issue: the
  // control and slot tags on one, each slot's value on its own.
  logic read_clk;

  feu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_pose <= head_pose;
    read_slice <= head_slice;
    read_captured <= write_same_entry;
    read_slice_valid <= slice_valid[head_pose][head_slice];
    for (int slot = 0; slot < LANES; slot++) begin
      read_tag[slot] <= head_entry[HEADER_BITS + slot*SLOT_BITS +: 4];
    end
  end

  for (genvar slot = 0; slot < LANES; slot++) begin : g_read_value
    logic        value_clk;
    logic [31:0] word;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      word <= head_entry[HEADER_BITS + slot*SLOT_BITS + 4 +: 32];
    end

    assign read_value[slot] = word;
  end

  // Captured slice, one gate per word
  logic [7:0][31:0] captured_words;

  assign captured_slice = captured_words;

  for (genvar word = 0; word < 8; word++) begin : g_captured
    logic        word_clk;
    logic [31:0] held;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue && write_same_entry),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      held <= write_new[32*word +: 32];
    end

    assign captured_words[word] = held;
  end

  // Macros, slice s in u_acc_s
  logic [255:0] macro_read_data [4];
  logic [3:0]   macro_read;
  logic [3:0]   macro_write;
  logic [POSE_BITS-1:0] macro_address [4];
  logic [POSE_BITS-1:0] drain_read_pose;
  logic         drain_read;

  for (genvar s = 0; s < 4; s++) begin : g_macro
    assign macro_read[s] = (issue && !write_same_entry && (head_slice == 2'(s))) || drain_read;
    assign macro_write[s] = write_valid && (write_slice == 2'(s));
    assign macro_address[s] = macro_write[s] ? write_pose : (drain_read ? drain_read_pose : head_pose);
  end

`ifdef FEU_KF256
  feu_sram_256x256 u_acc_0 (
`else
  feu_sram_64x256 u_acc_0 (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (macro_read[0]),
    .write_enable (macro_write[0]),
    .address      (macro_address[0]),
    .write_data   (write_new),
    .read_data    (macro_read_data[0])
  );

`ifdef FEU_KF256
  feu_sram_256x256 u_acc_1 (
`else
  feu_sram_64x256 u_acc_1 (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (macro_read[1]),
    .write_enable (macro_write[1]),
    .address      (macro_address[1]),
    .write_data   (write_new),
    .read_data    (macro_read_data[1])
  );

`ifdef FEU_KF256
  feu_sram_256x256 u_acc_2 (
`else
  feu_sram_64x256 u_acc_2 (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (macro_read[2]),
    .write_enable (macro_write[2]),
    .address      (macro_address[2]),
    .write_data   (write_new),
    .read_data    (macro_read_data[2])
  );

`ifdef FEU_KF256
  feu_sram_256x256 u_acc_3 (
`else
  feu_sram_64x256 u_acc_3 (
`endif
    .clk          (clk),
    .test_enable  (scan_en),
    .read_enable  (macro_read[3]),
    .write_enable (macro_write[3]),
    .address      (macro_address[3]),
    .write_data   (write_new),
    .read_data    (macro_read_data[3])
  );

  // Select: newest in-flight slice, else the macro, else zeros
  logic [255:0] old_slice;
  logic         forward_from_write;
  logic [255:0] stored_slice;

  assign forward_from_write = write_valid && (write_pose == read_pose) && (write_slice == read_slice);
  assign stored_slice = read_slice_valid ? macro_read_data[read_slice] : 256'd0;

  always_comb begin
    if (forward_from_write) begin
      old_slice = write_new;
    end else if (read_captured) begin
      old_slice = captured_slice;
    end else begin
      old_slice = stored_slice;
    end
  end

  assign event_forward = read_valid && (forward_from_write || read_captured);

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add1_valid <= 1'b0;
      add2_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      add1_valid <= read_valid;
      add2_valid <= add1_valid;
      write_valid <= add2_valid;
    end
  end

  // Adder operands, one adder per slot
  // Every stage register from here to the write-back loads only as a valid
  // update moves into it, on a gate opened by the valid of the stage before.
  // While a valid is low its stage holds stale data, and every reader of that
  // data is qualified by the same valid.
  logic [31:0] sum_word [LANES];

  for (genvar slot = 0; slot < LANES; slot++) begin : g_slot
    logic [31:0] selected;
    logic        old_clk;
    logic [31:0] old_word;

    always_comb begin
      selected = old_slice[31:0];
      for (int word = 1; word < 8; word++) begin
        if (read_tag[slot][3:1] == 3'(word)) begin
          selected = old_slice[32*word +: 32];
        end
      end
    end

    feu_clock_gate u_old_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (old_clk)
    );

    always_ff @(posedge old_clk) begin
      old_word <= selected;
    end

    feu_fp_add u_add (
      .clk           (clk),
      .scan_en       (scan_en),
      .operand_valid (add1_valid),
      .stage_valid   (add2_valid),
      .a             (old_word),
      .b             (add1_value[slot]),
      .sum           (sum_word[slot])
    );
  end

  // Stage control: pose, slice and slot tags, one gate per stage
  logic [2:0] stage_load;
  logic [2:0] stage_clk;

  assign stage_load = {add2_valid, add1_valid, read_valid};

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    add1_pose <= read_pose;
    add1_slice <= read_slice;
    add1_tag <= read_tag;
  end

  always_ff @(posedge stage_clk[1]) begin
    add2_pose <= add1_pose;
    add2_slice <= add1_slice;
    add2_tag <= add1_tag;
  end

  always_ff @(posedge stage_clk[2]) begin
    write_pose <= add2_pose;
    write_slice <= add2_slice;
    write_tag <= add2_tag;
  end

  // Slot values into add 1, one gate per word
  for (genvar slot = 0; slot < LANES; slot++) begin : g_add1_value
    logic        value_clk;
    logic [31:0] word;

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      word <= read_value[slot];
    end

    assign add1_value[slot] = word;
  end

  // Old slice through add 1, add 2 and write, one gate per word and stage
  logic [2:0][255:0] old_in;
  logic [2:0][255:0] old_out;

  assign old_in = {add2_old, add1_old, old_slice};
  assign {write_old, add2_old, add1_old} = old_out;

  for (genvar stage = 0; stage < 3; stage++) begin : g_old_stage
    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_clk;
      logic [31:0] held;

      feu_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[stage]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        held <= old_in[stage][32*word +: 32];
      end

      assign old_out[stage][32*word +: 32] = held;
    end
  end

  // Write-back slice: sums into their words, the rest unchanged
  always_comb begin
    write_new = write_old;
    for (int word = 0; word < 8; word++) begin
      for (int slot = 0; slot < LANES; slot++) begin
        if (write_tag[slot][0] && write_tag[slot][3:1] == 3'(word)) begin
          write_new[32*word +: 32] = sum_word[slot];
        end
      end
    end
  end

  // Drain sequencer
  typedef enum logic [1:0] {
    DRAIN_IDLE,
    DRAIN_WAIT,
    DRAIN_READ,
    DRAIN_SEND
  } drain_state_t;

  drain_state_t drain_state;
  logic [POSE_BITS-1:0] drain_counter;
  logic [1:0]   beat_counter;
  logic [3:0]   drain_slice_valid;
  logic         loop_empty;
  logic         send_valid;
  logic         send_ready;
  logic [255:0] send_data;
  logic         beat_accepted;

  assign loop_empty = (queue_count == 4'd0) && !read_valid && !add1_valid
                   && !add2_valid && !write_valid;
  assign draining = (drain_state != DRAIN_IDLE) || (DRAIN_STAGE && drain_busy);
  assign drain_reading = (drain_state == DRAIN_READ) || (drain_state == DRAIN_SEND);
  assign drain_read = (drain_state == DRAIN_READ);
  assign drain_read_pose = drain_counter;
  assign drain_clear = drain_read;
  assign drain_clear_pose = drain_counter;
  assign send_valid = (drain_state == DRAIN_SEND);
  assign send_data = drain_slice_valid[beat_counter] ? macro_read_data[beat_counter] : 256'd0;
  assign beat_accepted = send_valid && send_ready;

  // Record stage
  // In the 256-keyframe part the macros stand 100 to 180 um from the outbound pins, so
  // every drain beat is registered on its way there. The stage takes a beat whenever it
  // is empty or its own beat leaves, so the drain keeps its rate.
  logic                 record_valid;
  logic [1:0]           record_beat;
  logic [POSE_BITS-1:0] record_pose;
  logic [255:0]         record_data;

  if (DRAIN_STAGE) begin : g_record_stage
    logic record_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid <= 1'b0;
      end else if (send_ready) begin
        record_valid <= send_valid;
      end
    end

    feu_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_accepted),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_beat <= beat_counter;
      record_pose <= drain_counter;
    end

    // The outbound port writes word 0 of every beat, so it is not held.
    assign record_data[31:0] = '0;

    for (genvar word = 1; word < 8; word++) begin : g_word
      logic        word_clk;
      logic [31:0] held;

      feu_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_accepted),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        held <= send_data[32 * word +: 32];
      end

      assign record_data[32 * word +: 32] = held;
    end
  end else begin : g_record_direct
    assign record_valid = 1'b0;
    assign record_beat  = '0;
    assign record_pose  = '0;
    assign record_data  = '0;
  end

  assign send_ready = DRAIN_STAGE ? !record_valid || drain_ready : drain_ready;
  assign drain_valid = DRAIN_STAGE ? record_valid : send_valid;
  assign drain_beat = DRAIN_STAGE ? record_beat : beat_counter;
  assign drain_pose = DRAIN_STAGE ? record_pose : drain_counter;
  assign drain_data = DRAIN_STAGE ? record_data : send_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_counter <= '0;
      beat_counter <= '0;
      drain_slice_valid <= '0;
      drain_busy <= 1'b0;
      event_drain <= 1'b0;
    end else begin
      event_drain <= 1'b0;
      case (drain_state)
        DRAIN_IDLE: begin
          if (drain_start) begin
            drain_state <= DRAIN_WAIT;
            drain_busy <= 1'b1;
          end else if (DRAIN_STAGE && drain_busy && drain_valid && drain_ready) begin
            drain_busy <= 1'b0;
            event_drain <= 1'b1;
          end
        end
        DRAIN_WAIT: begin
          if (loop_empty) begin
            drain_state <= DRAIN_READ;
            drain_counter <= '0;
          end
        end
        DRAIN_READ: begin
          drain_slice_valid <= slice_valid[drain_counter];
          beat_counter <= '0;
          drain_state <= DRAIN_SEND;
        end
        DRAIN_SEND: begin
          if (beat_accepted) begin
            beat_counter <= beat_counter + 2'd1;
            if (beat_counter == 2'd3) begin
              if (drain_counter == POSE_BITS'(KEYFRAMES - 1)) begin
                // Behind the record stage the drain ends as its last beat leaves
                // the stage, in the idle state.
                drain_state <= DRAIN_IDLE;
                drain_busy <= DRAIN_STAGE;
                event_drain <= !DRAIN_STAGE;
              end else begin
                drain_counter <= drain_counter + POSE_BITS'(1);
                drain_state <= DRAIN_READ;
              end
            end
          end
        end
        default: begin
          drain_state <= DRAIN_IDLE;
        end
      endcase
    end
  end

  assign acc_busy = !loop_empty || draining;

endmodule
