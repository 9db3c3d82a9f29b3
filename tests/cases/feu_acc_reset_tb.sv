// Unit bench of the accumulator across a core reset: sums drained before it, zeros after it
`timescale 1ns/1ps

module feu_acc_reset_tb #(
  parameter int KEYFRAMES = 64
);

  localparam int POSE_BITS = $clog2(KEYFRAMES);
  localparam int BEATS = 4 * KEYFRAMES;
  localparam int LAST = KEYFRAMES - 1;

  localparam logic [31:0] HALF  = 32'h3F00_0000;
  localparam logic [31:0] ONE   = 32'h3F80_0000;
  localparam logic [31:0] TWO   = 32'h4000_0000;
  localparam logic [31:0] THREE = 32'h4040_0000;
  localparam logic [31:0] FOUR  = 32'h4080_0000;
  localparam logic [31:0] EIGHT = 32'h4100_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #0.625 clk = ~clk;

  logic         upd_valid = 1'b0;
  logic [POSE_BITS-1:0] upd_pose = '0;
  logic [1:0]   upd_slice = '0;
  logic [7:0]   upd_mask = '0;
  logic [255:0] upd_data = '0;
  logic         drain_start = 1'b0;
  logic         acc_hold;
  logic         drain_busy;
  logic         drain_valid;
  logic [1:0]   drain_beat;
  logic [POSE_BITS-1:0] drain_pose;
  logic [255:0] drain_data;
  logic         drain_ready = 1'b1;
  logic         event_forward;
  logic         event_drain;
  logic         acc_busy;

  feu_acc #(.LANES(3), .KEYFRAMES(KEYFRAMES)) dut (.*);

  logic [255:0] expected [BEATS];
  logic [255:0] received [BEATS];
  int beats;
  int errors = 0;

  // Drain beats in arrival order
  always @(posedge clk) begin
    if (drain_valid && drain_ready) begin
      if (beats != 4 * int'(drain_pose) + int'(drain_beat)) begin
        $error("drain beat %0d came as pose %0d beat %0d", beats, drain_pose, drain_beat);
        errors++;
      end
      received[beats % BEATS] <= drain_data;
      beats <= beats + 1;
    end
  end

  // Inputs change at the falling edge, away from the clock gates' latches.
  task automatic update(input logic [POSE_BITS-1:0] pose, input logic [1:0] slice, input int word, input logic [31:0] value);
    @(negedge clk);
    while (acc_hold) @(negedge clk);
    upd_valid = 1'b1;
    upd_pose  = pose;
    upd_slice = slice;
    upd_mask  = 8'(1) << word;
    upd_data  = 256'(value) << (32 * word);
    @(negedge clk);
    upd_valid = 1'b0;
    upd_mask  = '0;
    upd_data  = '0;
  endtask

  task automatic clear_expected();
    for (int index = 0; index < BEATS; index++) begin
      expected[index] = '0;
    end
  endtask

  task automatic expect_word(input int pose, input int slice, input int word, input logic [31:0] value);
    expected[4 * pose + slice][32 * word +: 32] = value;
  endtask

  task automatic drain_and_compare(input string phase);
    int waited;
    repeat (20) @(negedge clk);
    beats = 0;
    drain_start = 1'b1;
    @(negedge clk);
    drain_start = 1'b0;
    waited = 0;
    while (!event_drain && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (beats != BEATS) begin
      $error("%s: %0d drain beats, expected %0d", phase, beats, BEATS);
      errors++;
    end
    for (int index = 0; index < BEATS; index++) begin
      if (received[index] !== expected[index]) begin
        $error("%s: pose %0d slice %0d: expected %h got %h", phase, index / 4, index % 4, expected[index],
               received[index]);
        errors++;
      end
    end
    $display("%s: %0d drain beats compared", phase, beats);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    #100000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Sums before any reset, one update per slice and a second one forwarded
    update(6'd5, 2'd1, 1, ONE);
    update(6'd5, 2'd1, 2, TWO);
    update(POSE_BITS'(LAST), 2'd3, 1, THREE);
    clear_expected();
    expect_word(5, 1, 1, ONE);
    expect_word(5, 1, 2, TWO);
    expect_word(LAST, 3, 1, THREE);
    drain_and_compare("before reset");

    // Sums written to the macros, then two cycles of core reset
    update(6'd5, 2'd1, 1, FOUR);
    update(6'd7, 2'd0, 7, EIGHT);
    update(6'd40, 2'd2, 3, ONE);
    repeat (20) @(negedge clk);
    core_reset(2);
    clear_expected();
    drain_and_compare("after reset");

    // A reset in the middle of the loop, then a fresh sum that must not add the old one
    update(6'd5, 2'd1, 1, FOUR);
    update(6'd9, 2'd3, 6, EIGHT);
    core_reset(1);
    update(6'd5, 2'd1, 1, HALF);
    clear_expected();
    expect_word(5, 1, 1, HALF);
    drain_and_compare("after reset in flight");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
