// Unit testbench of feu_hessian and its operand register file against gen_hessian_vectors.py.
`timescale 1ns / 1ps

module feu_hessian_tb;

  parameter int LANES = 4;

  localparam int PERIOD          = 1280 / LANES;
  localparam int WORDS           = 142;
  localparam int MAX_PERIODS     = 64;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int MAX_REPORTS     = 10;
  localparam int HANDOFF_WRITE   = 40;

  // Word offsets within a vector line
  localparam int HANDOFF      = 1;
  localparam int INFORMATION  = 31;
  localparam int COUPLING     = 52;
  localparam int TRIANGLE_I   = 88;
  localparam int TRIANGLE_J   = 109;
  localparam int GRADIENT     = 130;

  logic           clk;
  logic           rst_n;
  logic           stall;
  logic [8:0]     period_cycle;
  logic           lane_half;
  logic           s2_factor;
  logic [5:0]     s2_pose_i;
  logic [5:0]     s2_pose_j;
  logic [15:0]    s2_tag;
  logic           handoff_write;
  logic           handoff_half;
  logic [4:0]     handoff_slot;
  logic [31:0]    handoff_data;
  logic [767:0]   factor_omega_data;
  logic           upd_valid;
  logic [5:0]     upd_pose;
  logic [1:0]     upd_slice;
  logic [7:0]     upd_mask;
  logic [255:0]   upd_data;
  logic           rec_valid;
  logic [2:0]     rec_beat;
  logic [7:0]     rec_mask;
  logic [255:0]   rec_data;
  logic           rec_beat_done;
  logic           rec_last;
  logic [5:0]     rec_pose_i;
  logic [5:0]     rec_pose_j;
  logic [15:0]    rec_tag;

  feu_hessian #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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

  // Clock
  initial begin
    clk = 1'b0;
    forever begin
      #0.625 clk = ~clk;
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL");
    $error("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Vectors
  logic [32*WORDS-1:0] vectors [MAX_PERIODS];
  string               vector_file;
  int                  vector_count;

  function automatic logic [31:0] word_of(int index, int word);
    return vectors[index][32 * word +: 32];
  endfunction

  function automatic logic is_factor(int index);
    return index >= 0 && index < vector_count && word_of(index, 0)[28];
  endfunction

  // Results seen for the factor in the lanes
  logic [41:0] got_record;
  logic [53:0] got_update;
  logic [6:0]  beat_words [6];
  int          next_beat;
  int          errors;
  int          records;
  int          updates;
  int          stalls;

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s", text);
    end
  endtask

  // Record entry n: 0 to 5 are e, 6 to 41 are H_ij
  task automatic take_record(int lane_index);
    int entry;
    logic [31:0] expected;
    for (int word = 1; word < 8; word++) begin
      if (rec_mask[word]) begin
        if (rec_beat == 3'd0 && word < 7) begin
          entry    = word - 1;
          expected = word_of(lane_index, HANDOFF + entry);
        end else begin
          entry    = 6 + (rec_beat == 3'd0 ? 0 : 7 * (int'(rec_beat) - 1) + word);
          expected = word_of(lane_index, COUPLING + entry - 6);
        end
        if (entry >= 42) begin
          report($sformatf("period %0d: record beat %0d word %0d is past H_ij", lane_index, rec_beat, word));
        end else begin
          if (got_record[entry]) begin
            report($sformatf("period %0d: record entry %0d sent twice", lane_index, entry));
          end
          if (rec_data[32 * word +: 32] !== expected) begin
            report($sformatf("period %0d: record beat %0d word %0d: expected %h, got %h", lane_index,
                             rec_beat, word, expected, rec_data[32 * word +: 32]));
          end
          got_record[entry] = 1'b1;
        end
        beat_words[rec_beat][word - 1] = 1'b1;
      end
    end
    if (rec_pose_i !== word_of(lane_index, 0)[5:0] || rec_pose_j !== word_of(lane_index, 0)[11:6]
        || rec_tag !== word_of(lane_index, 0)[27:12]) begin
      report($sformatf("period %0d: record header fields %0d %0d %h", lane_index, rec_pose_i, rec_pose_j, rec_tag));
    end
    if (rec_beat == 3'd0 && rec_mask[6:1] != 6'd0 && (rec_mask[6:1] != 6'h3F || period_cycle != 9'd1)) begin
      report($sformatf("period %0d: e words %b in cycle %0d", lane_index, rec_mask, period_cycle));
    end
    if (int'(rec_beat) != next_beat) begin
      report($sformatf("period %0d: words of beat %0d while beat %0d is open", lane_index, rec_beat, next_beat));
    end
    if (rec_beat_done) begin
      if (beat_words[rec_beat] != 7'h7F) begin
        report($sformatf("period %0d: beat %0d done with words %b", lane_index, rec_beat, beat_words[rec_beat]));
      end
      if (rec_last != (rec_beat == 3'd5)) begin
        report($sformatf("period %0d: last flag %0d on beat %0d", lane_index, rec_last, rec_beat));
      end
      next_beat++;
    end else if (rec_last) begin
      report($sformatf("period %0d: last flag without beat done", lane_index));
    end
    records++;
  endtask

  // Update entry n: 0 to 26 pose i (H_ii by slice and word, then g_i), 27 to 53 pose j
  task automatic take_update(int lane_index);
    int pose_offset;
    int entry;
    int result_word;
    logic [31:0] expected;
    if (upd_pose == word_of(lane_index, 0)[5:0]) begin
      pose_offset = 0;
    end else if (upd_pose == word_of(lane_index, 0)[11:6]) begin
      pose_offset = 27;
    end else begin
      report($sformatf("period %0d: update for pose %0d", lane_index, upd_pose));
      return;
    end
    for (int word = 1; word < 8; word++) begin
      if (upd_mask[word]) begin
        if (upd_slice == 2'd3) begin
          result_word = GRADIENT + (pose_offset == 0 ? 0 : 6) + word - 1;
          entry       = pose_offset + 21 + word - 1;
          if (word == 7) begin
            report($sformatf("period %0d: gradient word 7", lane_index));
            continue;
          end
        end else begin
          result_word = (pose_offset == 0 ? TRIANGLE_I : TRIANGLE_J) + 7 * int'(upd_slice) + word - 1;
          entry       = pose_offset + 7 * int'(upd_slice) + word - 1;
        end
        expected = word_of(lane_index, result_word);
        if (got_update[entry]) begin
          report($sformatf("period %0d: update entry %0d sent twice", lane_index, entry));
        end
        if (upd_data[32 * word +: 32] !== expected) begin
          report($sformatf("period %0d: update pose %0d slice %0d word %0d: expected %h, got %h", lane_index,
                           upd_pose, upd_slice, word, expected, upd_data[32 * word +: 32]));
        end
        got_update[entry] = 1'b1;
      end
    end
    updates++;
  endtask

  task automatic open_period();
    got_record = '0;
    got_update = '0;
    next_beat  = 0;
    for (int beat = 0; beat < 6; beat++) begin
      beat_words[beat] = '0;
    end
  endtask

  task automatic close_period(int lane_index);
    if (is_factor(lane_index)) begin
      if (got_record != '1 || got_update != '1 || next_beat != 6) begin
        report($sformatf("period %0d: incomplete, records %h, updates %h, beats %0d", lane_index,
                         got_record, got_update, next_beat));
      end
    end
  endtask

  // Stimulus: a front end and a hold source in the bench
  int seed;
  int stall_percent;
  int stall_left;
  int period_index;
  int lane_index;
  int cycle_index;
  int cycles;

  initial begin
    seed          = 1;
    stall_percent = 10;
    vector_file   = "tests/cases/vectors/hessian.hex";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($urandom(seed));

    for (int i = 0; i < MAX_PERIODS; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_PERIODS && vectors[vector_count][31:29] == 3'd0) begin
      vector_count++;
    end
    if (vector_count == 0) begin
      $display("BENCH FAIL");
      $error("no vectors read from %s", vector_file);
      $finish;
    end
    $display("%0d periods from %s, LANES %0d, seed %0d, %0d%% stalls", vector_count, vector_file, LANES,
             seed, stall_percent);

    rst_n             = 1'b0;
    stall             = 1'b0;
    period_cycle      = 9'd0;
    lane_half         = 1'b0;
    s2_factor         = 1'b0;
    s2_pose_i         = '0;
    s2_pose_j         = '0;
    s2_tag            = '0;
    handoff_write     = 1'b0;
    handoff_half      = 1'b0;
    handoff_slot      = '0;
    handoff_data      = '0;
    factor_omega_data = '0;
    errors            = 0;
    records           = 0;
    updates           = 0;
    stalls            = 0;
    stall_left        = 0;
    cycles            = 0;
    period_index      = 0;
    open_period();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Period p runs vector p - 1 in the lanes and writes vector p's hand-off half.
    // Each pass drives the inputs of one cycle, checks its outputs and then
    // follows the edge at its end.
    cycle_index = 0;
    while (period_index <= vector_count) begin
      lane_index = period_index - 1;

      // Inputs of this cycle
      period_cycle = 9'(cycle_index);
      lane_half    = 1'(period_index % 2);
      s2_factor    = is_factor(lane_index);
      if (lane_index >= 0 && lane_index < vector_count) begin
        s2_pose_i = word_of(lane_index, 0)[5:0];
        s2_pose_j = word_of(lane_index, 0)[11:6];
        s2_tag    = word_of(lane_index, 0)[27:12];
        for (int n = 0; n < 21; n++) begin
          factor_omega_data[256 * (n / 7) + 32 * (1 + n % 7) +: 32] = word_of(lane_index, INFORMATION + n);
        end
      end
      if (stall_left > 0) begin
        stall_left--;
      end else if (($urandom % 100) < stall_percent) begin
        stall_left = $urandom % 4;
      end else begin
        stall_left = -1;
      end
      stall         = stall_left >= 0;
      handoff_write = 1'b0;
      if (!stall && period_index < vector_count && cycle_index >= HANDOFF_WRITE
          && cycle_index < HANDOFF_WRITE + 30) begin
        handoff_write = 1'b1;
        handoff_half  = !lane_half;
        handoff_slot  = 5'(cycle_index - HANDOFF_WRITE);
        handoff_data  = word_of(period_index, HANDOFF + int'(handoff_slot));
      end
      #0.1;

      // Outputs of this cycle
      if (stall && (rec_valid || upd_valid)) begin
        report($sformatf("period %0d cycle %0d: output during a stall", lane_index, period_cycle));
      end
      if (rec_valid) begin
        if (!is_factor(lane_index)) begin
          report($sformatf("period %0d: record word without a factor", lane_index));
        end else begin
          take_record(lane_index);
        end
      end
      if (upd_valid) begin
        if (!is_factor(lane_index)) begin
          report($sformatf("period %0d: update without a factor", lane_index));
        end else begin
          take_update(lane_index);
        end
      end

      // The edge at the end of this cycle
      if (stall) begin
        stalls++;
      end else if (cycle_index == PERIOD - 1) begin
        close_period(lane_index);
        open_period();
        period_index++;
        cycle_index = 0;
      end else begin
        cycle_index++;
      end

      cycles++;
      @(negedge clk);
    end

    $display("%0d cycles, %0d stall cycles, %0d record cycles, %0d update cycles, %0d errors", cycles, stalls,
             records, updates, errors);
    if (errors == 0 && records > 0 && updates > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
