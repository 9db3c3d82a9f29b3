// Checks and monitors bound inside feu for the block bench runs of make test; the sign-off's runs go without them.
`timescale 1ns / 1ps

// Shared by the bound monitors
package feu_tb_monitor;

  bit counting = 1'b0;

  // Path of the instance that a monitor is bound into
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path.getc(i) == 8'h2e) return path.substr(0, i - 1);
    return path;
  endfunction

endpackage

// A drain must find the update loop empty. The last slice update of a lanes period is pushed in
// cycle 424 (P - 2) and the drain starts in cycle 16 of the next period, when the loop has long
// emptied, so the wait arm of the drain sequencer is never taken. The bench cannot cover that arm
// for this reason, and this check fails once a new schedule or drain cycle makes it reachable.
module feu_tb_acc_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       drain_start,
  input logic [1:0] drain_state,
  input logic       loop_empty,
  input logic       queue_push,
  input logic [3:0] queue_count
);

  localparam logic [1:0] DRAIN_WAIT = 2'd1;

  int starts     = 0;
  int since_push = 0;
  int nearest    = -1;
  int deepest    = 0;
  int waits      = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      since_push <= queue_push ? 0 : since_push + 1;
      if (int'(queue_count) > deepest) deepest <= int'(queue_count);
      if (drain_start) begin
        starts <= starts + 1;
        if (nearest < 0 || since_push < nearest) nearest <= since_push;
      end
      if (drain_state == DRAIN_WAIT && !loop_empty) begin
        waits <= waits + 1;
        $display("feu_tb_acc_checks: failed at %t, a drain waits for the update loop (queue %0d)",
                 $realtime, queue_count);
        $error("drain waits for the update loop");
      end
    end
  end

  final begin
    $display("feu_tb_acc_checks: drain starts %0d, the nearest %0d cycles after a slice update, queue depth at most %0d, waits %0d",
             starts, nearest, deepest, waits);
    if (starts == 0) $display("feu_tb_acc_checks: failed, no drain started");
  end

endmodule

// The information words from the factor buffer change only in cycle 0 of a period, after the read
// in the last cycle of the period before. Omega loaded in a later cycle, before the lanes first
// read it, therefore gets the same words, so no bench run can tell the cycle of omega_load apart.
module feu_tb_hessian_checks (
  input logic         clk,
  input logic         rst_n,
  input logic [8:0]   period_cycle,
  input logic [767:0] factor_omega_data
);

  logic [767:0] previous;
  int           changes = 0;
  int           late    = 0;

  always @(posedge clk) begin
    previous <= factor_omega_data;
    if (rst_n && factor_omega_data !== previous) begin
      changes <= changes + 1;
      if (period_cycle != 9'd0) begin
        late <= late + 1;
        $display("feu_tb_hessian_checks: failed at %t, the information words changed in period cycle %0d",
                 $realtime, period_cycle);
        $error("information words changed after cycle 0");
      end
    end
  end

  final begin
    $display("feu_tb_hessian_checks: information word changes %0d, after cycle 0 %0d", changes, late);
    if (changes == 0) $display("feu_tb_hessian_checks: failed, no information words were read");
  end

endmodule

// Set at the first clk edge that samples rst_n high, so the gate counters start one cycle later,
// with the first enables computed from registers out of reset. A later reset does not stop them.
module feu_tb_reset_watch (
  input logic clk,
  input logic rst_n
);

  always @(posedge clk) begin
    if (rst_n === 1'b1) feu_tb_monitor::counting <= 1'b1;
  end

endmodule

// Cycles of one clock gate's input clock, and those with its enable high
module feu_tb_gate_duty (
  input logic clk,
  input logic enable
);

  longint cycles  = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    if (feu_tb_monitor::counting) begin
      cycles <= cycles + 1;
      if (enable === 1'b1) enabled <= enabled + 1;
    end
  end

  // A variable declared inside the final block would add a scope of its own to %m in Verilator
  string gate;

  final begin
    gate = feu_tb_monitor::parent($sformatf("%m"));
    $display("feu_tb_gate_duty: %s enabled %0d of %0d cycles (%.6f)", gate, enabled, cycles,
             cycles > 0 ? real'(enabled) / real'(cycles) : 0.0);
  end

endmodule

// Every rising edge of a macro's gated clock in function mode must come with an access. The
// enables are sampled at the clk edge, before the registers behind them change, and the macro
// edges of that cycle are compared at the falling edge. Unknown enables are let through.
module feu_tb_sram_checks (
  input logic clk,
  input logic ram_clk,
  input logic chip_enable,
  input logic test_enable
);

  logic   allowed     = 1'b1;
  longint edges       = 0;
  longint seen        = 0;
  longint clocked     = 0;
  longint idle_clocks = 0;

  always @(posedge ram_clk) edges++;

  always @(posedge clk) allowed = test_enable !== 1'b0 || chip_enable !== 1'b0;

  always @(negedge clk) begin
    if (edges != seen) begin
      seen = edges;
      clocked++;
      // The first few are reported, the rest only counted, to keep a broken run's log short
      if (!allowed) idle_clocks++;
      if (!allowed && idle_clocks <= 3) begin
        $display("feu_tb_sram_checks: failed at %t, %s clocked in function mode without a read or write",
                 $realtime, feu_tb_monitor::parent($sformatf("%m")));
        $error("SRAM clocked without an access");
      end
    end
  end

  string memory;

  final begin
    memory = feu_tb_monitor::parent($sformatf("%m"));
    $display("feu_tb_sram_checks: %s clocked in %0d cycles, %0d of them without an access in function mode",
             memory, clocked, idle_clocks);
  end

endmodule

bind feu_acc feu_tb_acc_checks acc_checks (
  .clk         (clk),
  .rst_n       (rst_n),
  .drain_start (drain_start),
  .drain_state (drain_state),
  .loop_empty  (loop_empty),
  .queue_push  (queue_push),
  .queue_count (queue_count)
);

bind feu_hessian feu_tb_hessian_checks hessian_checks (
  .clk               (clk),
  .rst_n             (rst_n),
  .period_cycle      (period_cycle),
  .factor_omega_data (factor_omega_data)
);

bind feu feu_tb_reset_watch reset_watch (
  .clk   (clk),
  .rst_n (rst_n)
);

bind feu_clock_gate feu_tb_gate_duty gate_duty (
  .clk    (clk),
  .enable (enable)
);

bind feu_sram_64x256 feu_tb_sram_checks sram_checks (
  .clk         (clk),
  .ram_clk     (ram_clk),
  .chip_enable (chip_enable),
  .test_enable (test_enable)
);
