// Unit bench of the accumulator: slice updates at every spacing, then a drain
`timescale 1ns/1ps

module feu_acc_tb #(
  parameter int KEYFRAMES = 64
);

  localparam int UPDATES_MAX = 512;
  localparam int POSE_BITS = $clog2(KEYFRAMES);
  localparam int BEATS = 4 * KEYFRAMES;
  localparam string VECTORS = KEYFRAMES == 64 ? "tests/cases/vectors/acc" : "tests/cases/vectors/acc_kf256";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  always #0.625 clk = ~clk;

  logic         upd_valid;
  logic [POSE_BITS-1:0] upd_pose;
  logic [1:0]   upd_slice;
  logic [7:0]   upd_mask;
  logic [255:0] upd_data;
  logic         drain_start;
  logic         acc_hold;
  logic         drain_busy;
  logic         drain_valid;
  logic [1:0]   drain_beat;
  logic [POSE_BITS-1:0] drain_pose;
  logic [255:0] drain_data;
  logic         drain_ready;
  logic         event_forward;
  logic         event_drain;
  logic         acc_busy;

  feu_acc #(.LANES(4), .KEYFRAMES(KEYFRAMES)) dut (.*);

  logic [287:0] updates [UPDATES_MAX];
  logic [255:0] expected [BEATS];
  logic [31:0] size [1];
  int update_count;
  int forward_count;
  int errors;
  int beats;

  initial begin
    $readmemh({VECTORS, "/size.hex"}, size);
    $readmemh({VECTORS, "/updates.hex"}, updates);
    $readmemh({VECTORS, "/expected.hex"}, expected);
    update_count = int'(size[0]);
  end

  always @(posedge clk) begin
    if (event_forward) begin
      forward_count <= forward_count + 1;
    end
  end

  // Watchdog
  initial begin
    #200000;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    upd_valid = 1'b0;
    upd_pose = '0;
    upd_slice = '0;
    upd_mask = '0;
    upd_data = '0;
    drain_start = 1'b0;
    drain_ready = 1'b0;
    forward_count = 0;
    errors = 0;
    beats = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Updates, with the gap before each and acc_hold respected
    for (int index = 0; index < update_count; index++) begin
      repeat (int'(updates[index][287:280])) @(posedge clk);
      while (acc_hold) @(posedge clk);
      upd_valid <= 1'b1;
      upd_pose <= updates[index][272 +: POSE_BITS];
      upd_slice <= updates[index][265:264];
      upd_mask <= updates[index][263:256];
      upd_data <= updates[index][255:0];
      @(posedge clk);
      upd_valid <= 1'b0;
    end

    // Drain with a ready that comes and goes
    drain_start <= 1'b1;
    @(posedge clk);
    drain_start <= 1'b0;
    // Ready and the beat are taken at the falling edge, half a cycle before
    // the rising edge that completes the handshake.
    while (beats < BEATS) begin
      @(negedge clk);
      drain_ready = ($urandom_range(0, 3) != 0);
      if (drain_valid && drain_ready) begin
        if (drain_pose != POSE_BITS'(beats / 4) || drain_beat != 2'(beats % 4)) begin
          $error("drain beat %0d came as pose %0d beat %0d", beats, drain_pose, drain_beat);
          errors++;
        end
        if (drain_data !== expected[beats]) begin
          $error("pose %0d slice %0d: expected %h got %h", beats / 4, beats % 4, expected[beats], drain_data);
          errors++;
        end
        beats++;
      end
    end
    @(negedge clk);
    drain_ready = 1'b1;
    repeat (4) @(posedge clk);
    if (drain_busy) begin
      $error("drain_busy still high after the last beat");
      errors++;
    end
    if (forward_count == 0) begin
      $error("no update took forwarded data");
      errors++;
    end
    $display("%0d updates, %0d forwarded, %0d drain beats compared", update_count, forward_count, beats);
    if (errors == 0 && beats == BEATS && update_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
