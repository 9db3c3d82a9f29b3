// Unit testbench of feu_front and its program against gen_front_vectors.py.
`timescale 1ns / 1ps

module feu_front_tb;

  parameter int LANES = 4;

  localparam int PERIOD          = 1280 / LANES;
  localparam int WORDS           = 51;
  localparam int MAX_ENTRIES     = 64;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int MAX_REPORTS     = 10;
  localparam int DRAIN_CYCLE     = 16;
  localparam int INPUTS          = 1;
  localparam int HANDOFF         = 21;

  logic         clk;
  logic         rst_n;
  logic         out_hold;
  logic         acc_hold;
  logic         drain_busy;
  logic         stall;
  logic         factor_head_valid;
  logic         factor_take;
  logic [255:0] factor_take_data;
  logic         pose_read;
  logic [5:0]   pose_read_i;
  logic [5:0]   pose_read_j;
  logic [255:0] pose_a_data;
  logic [255:0] pose_b_data;
  logic         factor_omega_read;
  logic         drain_start;
  logic         pipe_busy;
  logic [8:0]   period_cycle;
  logic         lane_half;
  logic         s2_factor;
  logic [5:0]   s2_pose_i;
  logic [5:0]   s2_pose_j;
  logic [15:0]  s2_tag;
  logic         handoff_write;
  logic         handoff_half;
  logic [4:0]   handoff_slot;
  logic [31:0]  handoff_data;

  feu_front #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
  logic [32*WORDS-1:0] vectors [MAX_ENTRIES];
  string               vector_file;
  int                  entry_count;

  function automatic logic [31:0] word_of(int entry, int word);
    return vectors[entry][32 * word +: 32];
  endfunction

  function automatic logic is_factor(int entry);
    return entry >= 0 && word_of(entry, 0)[31:28] == 4'h2;
  endfunction

  function automatic logic is_drain(int entry);
    return entry >= 0 && word_of(entry, 0)[31:28] == 4'h3;
  endfunction

  int errors;

  task automatic report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("MISMATCH %s", text);
    end
  endtask

  // Pipeline as the bench expects it: the entry in each stage, or -1
  int next_entry;
  int taken;
  int stage [3];
  int expected_cycle;

  // Hand-off halves as the operand register file would hold them
  logic [31:0] half_word [2][30];
  logic [29:0] half_written [2];
  int          checked_factors;

  task automatic check_handoff(int entry);
    for (int slot = 0; slot < 30; slot++) begin
      if (!half_written[lane_half][slot]) begin
        report($sformatf("entry %0d: hand-off slot %0d not written before the lanes read it", entry, slot));
      end else if (half_word[lane_half][slot] !== word_of(entry, HANDOFF + slot)) begin
        report($sformatf("entry %0d: hand-off slot %0d: expected %h, got %h", entry, slot,
                         word_of(entry, HANDOFF + slot), half_word[lane_half][slot]));
      end
    end
    checked_factors++;
  endtask

  // Stimulus: factor buffer, pose store and hold sources in the bench
  int           seed;
  int           stall_percent;
  logic         drain_pending;
  logic         take_pending;
  logic         pose_pending;
  logic [255:0] next_take_data;
  logic [255:0] next_pose_a;
  logic [255:0] next_pose_b;
  int hold_left;
  int drain_left;
  int cycles;
  int stalls;
  int total_factors;
  int finish_periods;

  initial begin
    seed          = 1;
    stall_percent = 10;
    vector_file   = "tests/cases/vectors/front.hex";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($urandom(seed));

    for (int i = 0; i < MAX_ENTRIES; i++) begin
      vectors[i] = '1;
    end
    $readmemh(vector_file, vectors);
    entry_count = 0;
    while (entry_count < MAX_ENTRIES && vectors[entry_count][31:28] != 4'hF) begin
      entry_count++;
    end
    total_factors = 0;
    for (int i = 0; i < entry_count; i++) begin
      total_factors += int'(is_factor(i));
    end
    if (total_factors == 0) begin
      $display("BENCH FAIL");
      $error("no factors read from %s", vector_file);
      $finish;
    end
    $display("%0d entries, %0d factors from %s, LANES %0d, seed %0d, %0d%% stalls", entry_count, total_factors,
             vector_file, LANES, seed, stall_percent);

    rst_n             = 1'b0;
    out_hold          = 1'b0;
    acc_hold          = 1'b0;
    drain_busy        = 1'b0;
    factor_head_valid = 1'b0;
    factor_take_data  = '0;
    pose_a_data       = '0;
    pose_b_data       = '0;
    errors            = 0;
    cycles            = 0;
    stalls            = 0;
    hold_left         = 0;
    drain_left        = 0;
    next_entry        = 0;
    taken             = -1;
    stage             = '{-1, -1, -1};
    expected_cycle    = 0;
    checked_factors   = 0;
    finish_periods    = 0;
    half_written      = '{30'd0, 30'd0};
    drain_pending     = 1'b0;
    take_pending      = 1'b0;
    pose_pending      = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Each pass drives the inputs of one cycle, checks its outputs and then
    // follows the edge at its end.
    while (finish_periods < 3) begin
      // Inputs of this cycle: macro data from the reads at the last edge, and the holds
      if (take_pending) begin
        factor_take_data = next_take_data;
      end
      if (pose_pending) begin
        pose_a_data = next_pose_a;
        pose_b_data = next_pose_b;
      end
      take_pending      = 1'b0;
      pose_pending      = 1'b0;
      factor_head_valid = next_entry < entry_count && word_of(next_entry, 0) != 32'd0;
      if (drain_pending) begin
        drain_left = 20 + $urandom % 40;
      end
      drain_busy = drain_left > 0;
      if (drain_left > 0) begin
        drain_left--;
      end
      if (hold_left > 0) begin
        hold_left--;
      end else if (($urandom % 100) < stall_percent) begin
        hold_left = 1 + $urandom % 4;
      end
      out_hold = hold_left > 0 && hold_left % 2 == 1;
      acc_hold = hold_left > 0 && hold_left % 2 == 0;
      #0.1;

      // Outputs of this cycle
      if (stall !== (out_hold || acc_hold || drain_busy)) begin
        report("stall is not the OR of the holds");
      end
      if (period_cycle !== 9'(expected_cycle)) begin
        report($sformatf("period cycle %0d, expected %0d", period_cycle, expected_cycle));
      end
      if (factor_take !== (expected_cycle == PERIOD - 2 && !stall && factor_head_valid)) begin
        report($sformatf("factor_take %b in cycle %0d", factor_take, expected_cycle));
      end
      if (pose_read !== (expected_cycle == PERIOD - 1 && !stall && is_factor(taken))) begin
        report($sformatf("pose_read %b in cycle %0d", pose_read, expected_cycle));
      end
      if (pose_read && (pose_read_i !== word_of(taken, 0)[5:0] || pose_read_j !== word_of(taken, 0)[11:6])) begin
        report($sformatf("entry %0d: pose read of %0d and %0d", taken, pose_read_i, pose_read_j));
      end
      if (factor_omega_read !== (expected_cycle == PERIOD - 1 && !stall && stage[1] >= 0)) begin
        report($sformatf("factor_omega_read %b in cycle %0d", factor_omega_read, expected_cycle));
      end
      if (drain_start !== (expected_cycle == DRAIN_CYCLE && !stall && is_drain(stage[2]))) begin
        report($sformatf("drain_start %b in cycle %0d", drain_start, expected_cycle));
      end
      if (pipe_busy !== (stage[0] >= 0 || stage[1] >= 0 || is_factor(stage[2])
                         || (is_drain(stage[2]) && expected_cycle <= DRAIN_CYCLE))) begin
        report($sformatf("pipe_busy %b", pipe_busy));
      end
      if (s2_factor !== is_factor(stage[2])) begin
        report($sformatf("s2_factor %b for entry %0d", s2_factor, stage[2]));
      end else if (s2_factor && (s2_pose_i !== word_of(stage[2], 0)[5:0] || s2_pose_j !== word_of(stage[2], 0)[11:6]
                                 || s2_tag !== word_of(stage[2], 0)[27:12])) begin
        report($sformatf("entry %0d: S2 fields %0d %0d %h", stage[2], s2_pose_i, s2_pose_j, s2_tag));
      end

      // The lanes send e in cycle 1 and read their first operands in cycle 2,
      // so e must be written by the end of cycle 0 and the rest by the end of cycle 1.
      if (!stall && expected_cycle == 2 && is_factor(stage[2])) begin
        check_handoff(stage[2]);
      end
      if (handoff_write) begin
        if (stall) begin
          report("hand-off write during a stall");
        end
        if (handoff_half == lane_half && expected_cycle >= (handoff_slot < 5'd6 ? 1 : 2)) begin
          report($sformatf("hand-off slot %0d of the lanes' half written in cycle %0d", handoff_slot,
                           expected_cycle));
        end
        if (handoff_slot < 5'd30) begin
          half_word[handoff_half][handoff_slot]    = handoff_data;
          half_written[handoff_half][handoff_slot] = 1'b1;
        end else begin
          report($sformatf("hand-off slot %0d", handoff_slot));
        end
      end

      // The edge at the end of this cycle
      if (!stall) begin
        if (expected_cycle == PERIOD - 2) begin
          taken = -1;
          if (factor_head_valid) begin
            taken        = next_entry;
            take_pending = 1'b1;
            for (int n = 0; n < 7; n++) begin
              next_take_data[32 * n +: 32] = word_of(next_entry, n == 0 ? 0 : INPUTS + 13 + n);
            end
            next_take_data[255:224] = $urandom;
            next_entry++;
          end else if (next_entry < entry_count) begin
            next_entry++;
          end
        end
        if (expected_cycle == PERIOD - 1) begin
          if (pose_read) begin
            pose_pending = 1'b1;
            next_pose_a  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            next_pose_b  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            for (int n = 1; n < 8; n++) begin
              next_pose_a[32 * n +: 32] = word_of(taken, INPUTS + n - 1);
              next_pose_b[32 * n +: 32] = word_of(taken, INPUTS + 6 + n);
            end
          end
          stage[2]       = stage[1];
          stage[1]       = stage[0];
          stage[0]       = taken;
          taken          = -1;
          expected_cycle = 0;
          half_written[lane_half] = 30'd0;
          if (next_entry >= entry_count && stage[0] < 0 && stage[1] < 0 && stage[2] < 0) begin
            finish_periods++;
          end
        end else begin
          expected_cycle++;
        end
      end

      // The accumulator raises drain_busy in the cycle after drain_start.
      drain_pending = drain_start;
      if (stall) begin
        stalls++;
      end

      cycles++;
      @(negedge clk);
    end

    $display("%0d cycles, %0d stall cycles, %0d of %0d factors checked, %0d errors", cycles, stalls,
             checked_factors, total_factors, errors);
    if (errors == 0 && checked_factors == total_factors) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches, %0d of %0d factors checked", errors, checked_factors, total_factors);
    end
    $finish;
  end

endmodule
