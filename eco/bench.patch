diff --git a/tests/cases/feu_csr_tb.sv b/tests/cases/feu_csr_tb.sv
index 51e8960..1b9fb56 100644
--- a/tests/cases/feu_csr_tb.sv
+++ b/tests/cases/feu_csr_tb.sv
@@ -290,6 +290,71 @@ module feu_csr_tb;
     end
   endtask
 
+  // Buffer full bit, occupancy driven directly
+  // This runs in a process of its own, started from the main sequence. Verilator 5.046 splits a
+  // larger main process into two C++ functions and declares a fork's handle in one while using it
+  // in the other, which does not compile.
+  event buffer_full_start;
+  event buffer_full_done;
+
+  initial begin : buffer_full_checks
+    @(buffer_full_start);
+    // Set once per fill
+    write_register(IRQ_ENABLE, 32'h8, 4'h1);
+    occupancy = 7'd63;
+    repeat (4) core_step();
+    check_register(IRQ_STATUS, 32'h0);
+    occupancy = 7'd64;
+    repeat (4) core_step();
+    check_register(IRQ_STATUS, 32'h8);
+    if (!irq) fail("irq low after the buffer filled");
+    write_register(IRQ_STATUS, 32'h8, 4'hE);
+    write_register(IRQ_STATUS, 32'h7, 4'h1);
+    check_register(IRQ_STATUS, 32'h8);
+    write_register(IRQ_STATUS, 32'h8, 4'h1);
+    repeat (8) lite_step();
+    check_register(IRQ_STATUS, 32'h0);
+    if (irq) fail("irq high after the clear with the buffer still full");
+    write_register(IRQ_ENABLE, 32'h7, 4'h1);
+    occupancy = 7'd20;
+    repeat (4) core_step();
+    occupancy = 7'd64;
+    repeat (4) core_step();
+    check_register(IRQ_STATUS, 32'h8);
+    if (irq) fail("irq high with IRQ_ENABLE[3] clear");
+    write_register(IRQ_STATUS, 32'h8, 4'h1);
+
+    // Filled in a core or lite reset
+    occupancy = 7'd0;
+    repeat (4) core_step();
+    rst_n = 1'b0;
+    repeat (4) core_step();
+    occupancy = 7'd64;
+    repeat (8) core_step();
+    check_register(IRQ_STATUS, 32'h0);
+    rst_n = 1'b1;
+    repeat (8) core_step();
+    check_register(IRQ_STATUS, 32'h0);
+    for (int n = 0; n < 5; n++) begin
+      model_counts[n] = 0;
+    end
+    occupancy = 7'd0;
+    repeat (4) core_step();
+    lite_step();
+    lite_rst_n = 1'b0;
+    occupancy = 7'd64;
+    repeat (6) lite_step();
+    lite_rst_n = 1'b1;
+    repeat (8) lite_step();
+    check_register(IRQ_STATUS, 32'h0);
+    check_register(IRQ_ENABLE, 32'h0);
+    scratch_model = 32'h0;
+    write_register(IRQ_ENABLE, 32'h7, 4'h1);
+    occupancy = 7'd0;
+    repeat (4) core_step();
+    -> buffer_full_done;
+  end
+
   initial begin
     logic [31:0] data;
     logic [1:0]  response;
@@ -315,14 +380,14 @@ module feu_csr_tb;
     check_register(SCRATCH, scratch_model);
 
     // Read-only registers and reset values
-    check_register(CAPABILITY, 32'h0140_4004);
+    check_register(CAPABILITY, 32'h0240_4004);
     check_register(STATUS, 32'h0);
     check_register(IRQ_STATUS, 32'h0);
     check_register(IRQ_ENABLE, 32'h0);
     check_counters();
     write_register(CAPABILITY, 32'hFFFF_FFFF, 4'hF);
     write_register(FACTOR_COUNT, 32'h1234_5678, 4'hF);
-    check_register(CAPABILITY, 32'h0140_4004);
+    check_register(CAPABILITY, 32'h0240_4004);
     check_register(FACTOR_COUNT, 32'h0);
 
     // Byte strobes and ignored offset bits
@@ -342,7 +407,7 @@ module feu_csr_tb;
     write_register(IRQ_ENABLE, 32'hFFFF_FFFE, 4'hE);
     check_register(IRQ_ENABLE, 32'h0);
     write_register(IRQ_ENABLE, 32'hFFFF_FFFD, 4'h1);
-    check_register(IRQ_ENABLE, 32'h5);
+    check_register(IRQ_ENABLE, 32'hD);
 
     // Unmapped addresses
     foreach (unmapped[n]) begin
@@ -353,7 +418,7 @@ module feu_csr_tb;
       expect_value("unmapped read", data, 32'h0);
     end
     check_register(SCRATCH, scratch_model);
-    check_register(IRQ_ENABLE, 32'h5);
+    check_register(IRQ_ENABLE, 32'hD);
 
     // Counters and status
     random_events(300);
@@ -381,7 +446,7 @@ module feu_csr_tb;
     check_register(STATUS, 32'h0);
 
     // Interrupts: set by counter changes, cleared by writing 1
-    write_register(IRQ_STATUS, 32'h7, 4'h1);
+    write_register(IRQ_STATUS, 32'hF, 4'h1);
     write_register(IRQ_ENABLE, 32'h7, 4'h1);
     check_register(IRQ_STATUS, 32'h0);
     if (irq) fail("irq high with IRQ_STATUS clear");
@@ -443,6 +508,9 @@ module feu_csr_tb;
     write_register(IRQ_STATUS, 32'h1, 4'h1);
     check_register(IRQ_STATUS, 32'h0);
 
+    -> buffer_full_start;
+    @(buffer_full_done);
+
     // Read and write at once; a read with the last part of a write returns the old value
     scratch_model = 32'h0BAD_F00D;
     write_register(SCRATCH, scratch_model, 4'hF);
diff --git a/tests/cases/feu_tb.sv b/tests/cases/feu_tb.sv
index 3817ab0..162ddb2 100644
--- a/tests/cases/feu_tb.sv
+++ b/tests/cases/feu_tb.sv
@@ -31,6 +31,7 @@ module feu_tb;
   localparam int ADDRESS_FIRST = 1;
   localparam int DATA_FIRST    = 2;
 
+  localparam logic [7:0]  VERSION       = 8'h02;
   localparam logic [31:0] ONE           = 32'h3F80_0000;
   localparam logic [31:0] STATUS_FIELDS = 32'h0000_7F0F;
   localparam logic [31:0] ALL           = 32'hFFFF_FFFF;
@@ -398,6 +399,37 @@ module feu_tb;
     out_head      <= head;
   end
 
+  // Factor buffer watch
+  // Factor headers taken in less factor records sent bound the buffer's occupancy from above,
+  // and a STATUS read of 64 proves it full. Runs that neither clear IRQ_STATUS[3] nor reset the
+  // lite side under a full buffer check the bit against these, and leave it out when neither
+  // decides it.
+  int buffer_bound     = 0;
+  int buffer_bound_max = 0;
+  bit buffer_seen_full = 1'b0;
+  int full_bit_checked = 0;
+  int full_bit_open    = 0;
+
+  always @(posedge clk) begin : buffer_watch
+    int bound;
+    bound = buffer_bound;
+    if (!rst_n) begin
+      bound = 0;
+    end else begin
+      if (s_axis_tvalid && s_axis_tready && s_axis_tdata[31:28] == 4'h2) bound++;
+      if (m_axis_tvalid && m_axis_tready && m_axis_tdata[31:28] == 4'h5) bound--;
+    end
+    buffer_bound <= bound;
+    if (bound > buffer_bound_max) buffer_bound_max <= bound;
+  end
+
+  // Mask and value of IRQ_STATUS[3]
+  function automatic logic [1:0] full_bit_expected();
+    if (buffer_seen_full) return 2'b11;
+    if (buffer_bound_max < 64) return 2'b10;
+    return 2'b00;
+  endfunction
+
   // Watchdog
   always @(posedge clk) begin
     if (cycle == WATCHDOG_CYCLES) begin
@@ -742,6 +774,8 @@ module feu_tb;
     check(response === expected_response,
           $sformatf("read of %s: rresp %b, expected %b", register_name(address), response,
                     expected_response));
+    if (address[11:2] == STATUS[11:2] && response === OKAY && data[14:8] == 7'd64 && !data[0])
+      buffer_seen_full = 1'b1;
   endtask
 
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
@@ -757,6 +791,16 @@ module feu_tb;
                     value, expected, mask));
   endtask
 
+  // IRQ_STATUS against the watch
+  task automatic expect_irq_status(input logic [2:0] pending, input string label,
+                                   input logic [2:0] known = 3'b111);
+    logic [1:0] full_bit;
+    full_bit = full_bit_expected();
+    if (full_bit[1]) full_bit_checked++;
+    else full_bit_open++;
+    expect_register(IRQ_STATUS, {28'h0, full_bit[0], pending}, {28'h0, full_bit[1], known}, label);
+  endtask
+
   task automatic check_counters(input string label, input logic [31:0] factors,
                                 input logic [31:0] packet_errors, input logic [31:0] factor_errors,
                                 input logic [31:0] drains);
@@ -786,9 +830,9 @@ module feu_tb;
     logic [31:0] value;
     read_register(CAPABILITY, value);
     lanes = int'(value[7:0]);
-    check(value[7:0] != 0 && value[15:8] == 8'd64 && value[23:16] == 8'd64 && value[31:24] == 8'h01,
-          $sformatf("CAPABILITY reads %h: expected nonzero lanes, 64 pose slots, 64 factor slots, version 01",
-                    value));
+    check(value[7:0] != 0 && value[15:8] == 8'd64 && value[23:16] == 8'd64 && value[31:24] == VERSION,
+          $sformatf("CAPABILITY reads %h: expected nonzero lanes, 64 pose slots, 64 factor slots, version %h",
+                    value, VERSION));
     if (lanes != 0) period_cycles = 1280 / lanes;
   endtask
 
@@ -889,13 +933,16 @@ module feu_tb;
 
   task automatic check_case_end(input string label, input logic [31:0] enable);
     logic [2:0] pending;
+    logic [1:0] full_bit;
     check_counters(label, case_counts[0], case_counts[1], case_counts[2], case_counts[3]);
     check_idle(label);
     pending = {case_counts[2] != 0, case_counts[1] != 0, case_counts[3] != 0};
-    expect_register(IRQ_STATUS, {29'h0, pending}, 32'h7, label);
-    check(irq === |(pending & enable[2:0]),
-          $sformatf("%s: irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", label, irq, pending,
-                    enable[2:0]));
+    expect_irq_status(pending, label);
+    full_bit = full_bit_expected();
+    if (full_bit[1] || !enable[3])
+      check(irq === |({full_bit[0], pending} & enable[3:0]),
+            $sformatf("%s: irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", label, irq,
+                      {full_bit[0], pending}, enable[3:0]));
   endtask
 
   // Runs
@@ -1027,7 +1074,7 @@ module feu_tb;
     wait_traffic("prelude", 1'b0);
     repeat (100) @(posedge clk);
     check_counters("prelude", 0, 1, 1, 1);
-    expect_register(IRQ_STATUS, 32'h7, 32'h7, "prelude");
+    expect_irq_status(3'h7, "prelude");
     check(irq === 1'b0, "prelude: irq high with IRQ_ENABLE clear");
     write_register(IRQ_ENABLE, 32'h7);
     expect_irq(1'b1, 4, "prelude, IRQ_ENABLE set");
@@ -1084,8 +1131,8 @@ module feu_tb;
     expect_register(FACTOR_ERRORS, 32'h0, ALL, "during the core reset");
     expect_register(FORWARD_COUNT, 32'h0, ALL, "during the core reset");
     expect_register(DRAIN_COUNT, 32'h0, ALL, "during the core reset");
-    expect_register(IRQ_STATUS, irq_before, 32'h7, "during the core reset");
-    expect_register(IRQ_ENABLE, 32'h7, 32'h7, "during the core reset");
+    expect_irq_status(irq_before[2:0], "during the core reset");
+    expect_register(IRQ_ENABLE, 32'h7, 32'hF, "during the core reset");
     expect_register(SCRATCH, scratch_value, ALL, "during the core reset");
     expect_register(STATUS, 32'h1, 32'h1, "late in the core reset");
 
@@ -1101,7 +1148,7 @@ module feu_tb;
     sink_rebase = -1;
     repeat (4) @(posedge lite_clk);
     expect_register(STATUS, 32'h0, 32'h1, "after the core reset");
-    expect_register(IRQ_STATUS, irq_before, 32'h7, "after the core reset");
+    expect_irq_status(irq_before[2:0], "after the core reset");
     irq_must_be = -1;
 
     wait_traffic("reset_post", 1'b1);
@@ -1109,7 +1156,7 @@ module feu_tb;
     check_counters("reset_post", post_counts[0], post_counts[1], post_counts[2], post_counts[3]);
     check_idle("reset_post");
     pending = irq_before[2:0] | {post_counts[2] != 0, post_counts[1] != 0, post_counts[3] != 0};
-    expect_register(IRQ_STATUS, {29'h0, pending}, 32'h7, "reset_post");
+    expect_irq_status(pending, "reset_post");
     check(irq === |pending, $sformatf("reset_post: irq is %b with IRQ_STATUS %b", irq, pending));
     expect_register(SCRATCH, scratch_value, ALL, "reset_post");
   endtask
@@ -1178,15 +1225,15 @@ module feu_tb;
     irq_must_be = -1;
     scratch_value = written;
     expect_register(SCRATCH, written, ALL, "after the lite reset");
-    expect_register(IRQ_ENABLE, 32'h0, 32'h7, "after the lite reset");
-    expect_register(IRQ_STATUS, 32'h0, 32'h7, "after the lite reset");
+    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "after the lite reset");
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, "after the lite reset");
     repeat (32) @(posedge lite_clk);
-    expect_register(IRQ_STATUS, 32'h0, 32'h7, "late after the lite reset");
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, "late after the lite reset");
     check(irq === 1'b0, "irq high after the lite reset");
     settle();
     check_counters(name, case_counts[0], case_counts[1], case_counts[2], case_counts[3]);
     check_idle(name);
-    write_register(IRQ_ENABLE, 32'h7);
+    write_register(IRQ_ENABLE, 32'hF);
     repeat (4) @(posedge lite_clk);
     check(irq === 1'b0, "irq high with nothing in IRQ_STATUS after the lite reset");
   endtask
@@ -1242,7 +1289,7 @@ module feu_tb;
       write_full(unmapped[i], ALL, 4'hF, i % 3, SLVERR);
     end
     expect_register(SCRATCH, expected, ALL, "SCRATCH after unmapped writes");
-    expect_register(IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after unmapped writes");
+    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after unmapped writes");
     scratch_value = expected;
   endtask
 
@@ -1266,7 +1313,7 @@ module feu_tb;
       value = seed_state(k, 78);
       lite_transfer(1'b1, SCRATCH, value, 4'hF, k, 1'b1, CAPABILITY, 1'b0, write_response,
                     read_data, read_response, write_edge, read_edge);
-      check(write_response === OKAY && read_response === OKAY && read_data[31:24] == 8'h01,
+      check(write_response === OKAY && read_response === OKAY && read_data[31:24] == VERSION,
             $sformatf("write of SCRATCH beside a read of CAPABILITY: bresp %b rresp %b data %h",
                       write_response, read_response, read_data));
       expect_register(SCRATCH, value, ALL, "SCRATCH after a write beside a read");
@@ -1378,25 +1425,25 @@ module feu_tb;
     longint start;
 
     // Drain done with the enable clear: bit set, irq stays low
-    expect_register(IRQ_STATUS, 32'h1, 32'h7, "after the start-up drain");
-    expect_register(IRQ_ENABLE, 32'h0, 32'h7, "after the start-up drain");
+    expect_irq_status(3'h1, "after the start-up drain");
+    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "after the start-up drain");
     check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
     write_full(IRQ_ENABLE, 32'h7, 4'h0, TOGETHER, OKAY);
-    expect_register(IRQ_ENABLE, 32'h0, 32'h7, "IRQ_ENABLE after wstrb 0000");
+    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE after wstrb 0000");
     repeat (4) @(posedge lite_clk);
     check(irq === 1'b0, "irq high after a write to IRQ_ENABLE without strobes");
     write_full(IRQ_ENABLE, 32'h1, 4'h1, ADDRESS_FIRST, OKAY);
-    expect_register(IRQ_ENABLE, 32'h1, 32'h7, "IRQ_ENABLE after wstrb 0001");
+    expect_register(IRQ_ENABLE, 32'h1, 32'hF, "IRQ_ENABLE after wstrb 0001");
     expect_irq(1'b1, 4, "drain done enabled");
 
     // W1C needs its strobe and a one
     write_full(IRQ_STATUS, 32'h7, 4'hE, DATA_FIRST, OKAY);
     write_full(IRQ_STATUS, 32'h0, 4'hF, TOGETHER, OKAY);
-    expect_register(IRQ_STATUS, 32'h1, 32'h7, "IRQ_STATUS after writes that clear nothing");
+    expect_irq_status(3'h1, "IRQ_STATUS after writes that clear nothing");
     check(irq === 1'b1, "irq low after writes to IRQ_STATUS that clear nothing");
     write_full(IRQ_STATUS, 32'h1, 4'h1, TOGETHER, OKAY);
     expect_irq(1'b0, 4, "drain done cleared");
-    expect_register(IRQ_STATUS, 32'h0, 32'h7, "after W1C");
+    expect_irq_status(3'h0, "after W1C");
 
     // Drain with the enable set: busy and draining while the sink holds it, irq when it ends
     push_drain();
@@ -1434,7 +1481,7 @@ module feu_tb;
     expect_zero_drain();
     drains_sent++;
     send_and_wait("drain without irq");
-    expect_register(IRQ_STATUS, 32'h1, 32'h7, "drain done with the enable clear");
+    expect_irq_status(3'h1, "drain done with the enable clear");
     irq_must_be = -1;
     write_register(IRQ_STATUS, 32'h1);
 
@@ -1457,7 +1504,7 @@ module feu_tb;
     drains_sent++;
     send_and_wait("malformed packets");
     expect_counts("malformed packets");
-    expect_register(IRQ_STATUS, 32'h3, 32'h7, "malformed packets");
+    expect_irq_status(3'h3, "malformed packets");
     expect_irq(1'b1, 4, "packet error enabled");
     write_register(IRQ_STATUS, 32'h3);
     expect_irq(1'b0, 4, "packet error cleared");
@@ -1469,7 +1516,7 @@ module feu_tb;
     factor_errors_sent += 2;
     send_and_wait("factor errors");
     expect_counts("factor errors");
-    expect_register(IRQ_STATUS, 32'h4, 32'h7, "factor errors");
+    expect_irq_status(3'h4, "factor errors");
     expect_irq(1'b1, 4, "factor error enabled");
     write_full(IRQ_STATUS, 32'h4, 4'h1, ADDRESS_FIRST, OKAY);
     expect_irq(1'b0, 4, "factor error cleared");
@@ -1715,6 +1762,335 @@ module feu_tb;
     edges_case();
     edges_pose_flags();
     edges_full_buffer();
+    expect_irq_status(3'h0, "edges, end", 3'h0);
+  endtask
+
+  // Factor buffer full
+  // The run loads one block of poses 0 and 1, more factors on them than the buffer holds, and a
+  // drain. The sink is held for most of the run, which stops the pipeline and keeps the buffer
+  // full. After a core reset the block starts again from its first beat, held on the port
+  // through the reset, so every refill repeats to the cycle and the sweeps can place a core
+  // reset, a W1C or a lite reset release at a known distance from the edge that sets
+  // IRQ_STATUS[3].
+  // The factors after the first FILL_LEAD wait FILL_HOLD periods after each core reset. The lead
+  // factors stop the pipeline against the held sink by then, and a slot freed after the buffer
+  // had filled would set the bit a second time.
+  localparam int FILL_FACTORS = 80;
+  localparam int FILL_LEAD    = 8;
+  localparam int FILL_HOLD    = 6;
+
+  int     fill_in_first;
+  int     fill_in_rest;
+  int     fill_in_end;
+  int     fill_out_first;
+  int     fill_out_end;
+  longint fill_start_edge  = 0;
+  longint fill_start_cycle = 0;
+  longint fill_set_edge = -1;
+
+  // First rise of irq
+  longint irq_rise_edge  = -1;
+  longint irq_rise_cycle = -1;
+
+  always @(posedge lite_clk) begin : irq_rise_watch
+    if (irq === 1'b1 && irq_rise_edge < 0) begin
+      irq_rise_edge  = lite_edge;
+      irq_rise_cycle = cycle;
+    end
+  end
+
+  task automatic wait_full(input string label);
+    logic [31:0] status;
+    longint      start;
+    start = cycle;
+    while (!(in_stalled > 64'(4 * period_cycles) && in_stalled < cycle - fill_start_cycle) &&
+           cycle - start < 100 * period_cycles)
+      @(posedge clk);
+    read_register(STATUS, status);
+    check(status[14:8] == 7'd64 && !status[0],
+          $sformatf("buffer_full: %s: STATUS %h, expected a full factor buffer", label, status));
+  endtask
+
+  // Core reset from core edge low_edge, the block restarted
+  task automatic fill_reset(input longint low_edge);
+    @(negedge clk);
+    while (cycle < low_edge - 1) @(negedge clk);
+    check(cycle == low_edge - 1,
+          $sformatf("buffer_full: core reset wanted at edge %0d, too late at %0d", low_edge, cycle + 1));
+    in_jump_to  = fill_in_first;
+    sink_rebase = fill_out_first;
+    @(posedge clk);
+    core_reset_n <= 1'b0;
+    @(negedge clk);
+    in_jump_to = -1;
+  endtask
+
+  task automatic fill_release();
+    repeat (4) @(posedge clk);
+    @(posedge lite_clk);
+    core_reset_n     <= 1'b1;
+    fill_start_edge  = lite_edge;
+    fill_start_cycle = cycle;
+    in_not_before[fill_in_rest] = fill_start_cycle + 64'(FILL_HOLD * period_cycles);
+  endtask
+
+  task automatic wait_lite_edge(input longint edge_index);
+    while (lite_edge < edge_index) @(posedge lite_clk);
+  endtask
+
+  // W1C of bit 3 in a core reset
+  task automatic fill_clear(input string label);
+    write_register(IRQ_STATUS, 32'h8);
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, {"buffer_full: ", label, ", cleared in the core reset"});
+    irq_rise_edge = -1;
+  endtask
+
+  // Sustained full buffer
+  task automatic full_hold();
+    wait_full("sink held");
+    expect_register(IRQ_STATUS, 32'h8, 32'hF, "buffer_full: filled with the enables clear");
+    check(irq === 1'b0, "buffer_full: irq high with IRQ_ENABLE clear");
+    irq_must_be = 0;
+    write_register(IRQ_ENABLE, 32'h7);
+    write_full(IRQ_ENABLE, 32'h8, 4'hE, TOGETHER, OKAY);
+    expect_register(IRQ_ENABLE, 32'h7, ALL, "buffer_full: IRQ_ENABLE after wstrb 1110");
+    repeat (8) @(posedge lite_clk);
+    irq_must_be = -1;
+    write_full(IRQ_ENABLE, 32'h8, 4'h1, DATA_FIRST, OKAY);
+    expect_irq(1'b1, 4, "buffer_full: IRQ_ENABLE[3] set");
+    expect_register(IRQ_ENABLE, 32'h8, ALL, "buffer_full: IRQ_ENABLE after wstrb 0001");
+
+    irq_must_be = 1;
+    write_full(IRQ_STATUS, 32'hF, 4'hE, ADDRESS_FIRST, OKAY);
+    write_full(IRQ_STATUS, 32'hFFFF_FFF7, 4'hF, TOGETHER, OKAY);
+    write_full(IRQ_STATUS, 32'h8, 4'h0, DATA_FIRST, OKAY);
+    expect_register(IRQ_STATUS, 32'h8, 32'hF, "buffer_full: after writes that clear nothing");
+    irq_must_be = -1;
+
+    write_register(IRQ_ENABLE, 32'h7);
+    expect_irq(1'b0, 4, "buffer_full: IRQ_ENABLE[3] cleared");
+    write_register(IRQ_ENABLE, 32'hF);
+    expect_irq(1'b1, 4, "buffer_full: IRQ_ENABLE set");
+  endtask
+
+  // W1C under a full buffer, drain and refill
+  task automatic full_clear_and_refill();
+    logic [31:0] status;
+    longint      start;
+    write_full(IRQ_STATUS, 32'h8, 4'h1, TOGETHER, OKAY);
+    expect_irq(1'b0, 4, "buffer_full: W1C with the buffer full");
+    irq_must_be = 0;
+    for (int k = 0; k < 4; k++) begin
+      repeat (period_cycles / 2) @(posedge lite_clk);
+      read_register(STATUS, status);
+      check(status[14:8] == 7'd64,
+            $sformatf("buffer_full: STATUS %h after the W1C, expected the buffer still full", status));
+      expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: still full after the W1C");
+    end
+
+    // Drain below 64 with the port held
+    @(negedge clk);
+    in_limit  = in_head + 1;
+    sink_hold = 1'b0;
+    start = cycle;
+    do begin
+      repeat (16) @(posedge lite_clk);
+      read_register(STATUS, status);
+    end while (status[14:8] == 7'd64 && cycle - start < 20 * period_cycles);
+    check(status[14:8] < 7'd64, $sformatf("buffer_full: STATUS %h, the buffer did not drain", status));
+    $display("feu_tb: buffer_full: drained to %0d factors with the port held at beat %0d of %0d",
+             status[14:8], in_head - fill_in_first, fill_in_end - fill_in_first);
+    @(negedge clk);
+    sink_hold = 1'b1;
+    repeat (16) @(posedge lite_clk);
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: drained below 64");
+    irq_must_be = -1;
+
+    @(negedge clk);
+    in_limit = fill_in_end;
+    expect_irq(1'b1, 400, "buffer_full: filled again after draining");
+    wait_full("filled again");
+    expect_register(IRQ_STATUS, 32'h8, 32'hF, "buffer_full: filled again after draining");
+  endtask
+
+  // Lite reset under a full buffer
+  task automatic full_lite_reset();
+    logic [31:0] status;
+    @(posedge lite_clk);
+    lite_reset_n <= 1'b0;
+    repeat (2) @(posedge lite_clk);
+    irq_must_be = 0;
+    repeat (6) @(posedge lite_clk);
+    lite_reset_n <= 1'b1;
+    repeat (2) @(posedge lite_clk);
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: after a lite reset with the buffer full");
+    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "buffer_full: after a lite reset with the buffer full");
+    write_register(IRQ_ENABLE, 32'hF);
+    repeat (2 * period_cycles) @(posedge lite_clk);
+    read_register(STATUS, status);
+    check(status[14:8] == 7'd64,
+          $sformatf("buffer_full: STATUS %h after the lite reset, expected the buffer still full", status));
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: full since the lite reset");
+    irq_must_be = -1;
+  endtask
+
+  // Setting edge of a refill
+  task automatic full_measure();
+    longint measured [2];
+    write_register(IRQ_ENABLE, 32'h8);
+    fill_reset(cycle + 2);
+    expect_register(STATUS, 32'h1, 32'h1, "buffer_full: in the core reset");
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass > 0) fill_reset(cycle + 2);
+      fill_clear("measure");
+      fill_release();
+      while (irq_rise_edge < 0 && lite_edge - fill_start_edge < 64'((FILL_HOLD + 4) * period_cycles))
+        @(posedge lite_clk);
+      measured[pass] = (irq_rise_edge < 0) ? -1 : irq_rise_edge - 1 - fill_start_edge;
+      wait_full("refill after a core reset");
+    end
+    check(measured[0] > 0 && measured[0] == measured[1],
+          $sformatf("buffer_full: refills after a core reset set the bit %0d and %0d lite edges after rst_n rose",
+                    measured[0], measured[1]));
+    if (measured[0] > 0 && measured[0] == measured[1]) fill_set_edge = measured[0];
+    $display("feu_tb: buffer_full: a refill sets IRQ_STATUS[3] %0d lite edges after rst_n rose", measured[0]);
+    fill_reset(cycle + 2);
+  endtask
+
+  // Core reset swept across the setting edge
+  // A full buffer first seen with the core in reset sets nothing, and the reset clears neither
+  // bit.
+  task automatic full_core_reset_sweep();
+    logic [31:0] value;
+    longint      set_cycle;
+    bit          expected;
+    for (int step = -3; step <= 2; step++) begin
+      fill_clear("core reset sweep");
+      fill_release();
+      set_cycle = fill_start_cycle + 2 * fill_set_edge;
+      expected  = step >= 0;
+      fill_reset(set_cycle + step);
+      repeat (4) @(posedge lite_clk);
+      irq_must_be = int'(expected);
+      read_register(STATUS, value);
+      check(value[0] === 1'b1, $sformatf("buffer_full: STATUS %h in the core reset", value));
+      read_register(IRQ_STATUS, value);
+      check(value[3:0] === {expected, 3'b000},
+            $sformatf("buffer_full: rst_n low from %0d core cycles after the setting edge: IRQ_STATUS %h, expected bit 3 %b",
+                      step, value, expected));
+      expect_register(IRQ_ENABLE, 32'h8, ALL, "buffer_full: in the core reset");
+      irq_must_be = -1;
+    end
+  endtask
+
+  // W1C swept across the setting edge
+  // The read taken with each write shows the bit before the write, and a set at the edge of the
+  // clear must win.
+  task automatic full_clear_sweep();
+    logic [1:0]  write_response, read_response;
+    logic [31:0] at_write, later;
+    longint      write_edge, read_edge, target;
+    int          set_before, set_after;
+    set_before = 0;
+    set_after  = 0;
+    for (int step = -3; step <= 3; step++) begin
+      fill_clear("W1C sweep");
+      fill_release();
+      target = fill_start_edge + fill_set_edge + step;
+      wait_lite_edge(target - 2);
+      lite_transfer(1'b1, IRQ_STATUS, 32'h8, 4'h1, TOGETHER, 1'b1, IRQ_STATUS, 1'b0,
+                    write_response, at_write, read_response, write_edge, read_edge);
+      check(write_edge == target && read_edge == target,
+            $sformatf("buffer_full: W1C sweep: write and read taken at lite edges %0d and %0d, not %0d",
+                      write_edge - fill_start_edge, read_edge - fill_start_edge, target - fill_start_edge));
+      wait_full("W1C sweep");
+      read_register(IRQ_STATUS, later);
+      check(at_write[3] != later[3] && later[2:0] == 3'h0,
+            $sformatf("buffer_full: W1C %0d lite edges after the setting edge: IRQ_STATUS %h at the write, %h after it",
+                      step, at_write, later));
+      if (at_write[3]) set_before++;
+      else set_after++;
+      fill_reset(cycle + 2);
+    end
+    $display("feu_tb: buffer_full: W1C sweep: bit set before the clear %0d times, at or after it %0d times",
+             set_before, set_after);
+    check(set_before > 0 && set_after > 0,
+          "buffer_full: W1C sweep did not cross the edge at which the refill sets IRQ_STATUS[3]");
+  endtask
+
+  // Lite reset release swept across the setting edge
+  // The previous sample follows the buffer through the reset, and the bit is set only if the
+  // first edge to see the buffer full is out of reset.
+  task automatic full_lite_release_sweep();
+    logic [31:0] value;
+    longint      first_edge;
+    bit          expected;
+    for (int step = -2; step <= 2; step++) begin
+      @(posedge lite_clk);
+      lite_reset_n <= 1'b0;
+      fill_release();
+      first_edge = fill_start_edge + fill_set_edge + step;
+      expected   = step <= 0;
+      wait_lite_edge(first_edge - 1);
+      lite_reset_n <= 1'b1;
+      wait_full("lite release sweep");
+      read_register(IRQ_STATUS, value);
+      check(value[3:0] === {expected, 3'b000},
+            $sformatf("buffer_full: lite_rst_n high from %0d lite edges after the setting edge: IRQ_STATUS %h, expected bit 3 %b",
+                      step, value, expected));
+      fill_reset(cycle + 2);
+    end
+  endtask
+
+  task automatic run_buffer_full();
+    fill_in_first  = in_fill;
+    fill_out_first = out_fill;
+    push_pose(0);
+    push_pose(1);
+    for (int t = 0; t < FILL_FACTORS; t++) begin
+      if (t == FILL_LEAD) fill_in_rest = in_fill;
+      push_factor(0, 1, 16'h8000 + t);
+      expect_zero_factor_record(0, 1, 16'h8000 + t);
+    end
+    push_drain();
+    expect_zero_drain();
+    fill_in_end  = in_fill;
+    fill_out_end = out_fill;
+
+    sink_hold = 1'b1;
+    in_limit  = fill_in_end;
+    out_limit = fill_out_end;
+    start_up();
+    full_hold();
+    full_clear_and_refill();
+    full_lite_reset();
+    full_measure();
+    if (fill_set_edge > 0) begin
+      full_core_reset_sweep();
+      full_clear_sweep();
+      full_lite_release_sweep();
+    end
+
+    // Last refill and drain
+    write_register(IRQ_ENABLE, 32'hF);
+    fill_clear("drain");
+    fill_release();
+    wait_full("last refill");
+    expect_irq(1'b1, 4, "buffer_full: last refill");
+    @(negedge clk);
+    sink_hold = 1'b0;
+    wait_traffic("buffer_full", 1'b1);
+    settle();
+    check_counters("buffer_full", FILL_FACTORS, 0, 0, 1);
+    check_idle("buffer_full");
+    expect_register(IRQ_STATUS, 32'h9, 32'hF, "buffer_full: drained");
+    check(irq === 1'b1, "buffer_full: irq low after the drain with IRQ_STATUS[3] set and enabled");
+    write_register(IRQ_STATUS, 32'h9);
+    expect_irq(1'b0, 4, "buffer_full: W1C after the drain");
+    irq_must_be = 0;
+    repeat (64) @(posedge lite_clk);
+    expect_register(IRQ_STATUS, 32'h0, 32'hF, "buffer_full: empty");
+    irq_must_be = -1;
   endtask
 
   // Test selection
@@ -1751,8 +2127,11 @@ module feu_tb;
       "reset_lite":    run_reset_lite(pick_case("workload"));
       "axil":          run_axil();
       "edges":         run_edges();
+      "buffer_full":   run_buffer_full();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
+    $display("feu_tb: IRQ_STATUS[3] from the buffer watch: checked %0d times, left open %0d times (buffer bound at most %0d%s)",
+             full_bit_checked, full_bit_open, buffer_bound_max, buffer_seen_full ? ", full seen" : "");
 
     finish_run();
   end
