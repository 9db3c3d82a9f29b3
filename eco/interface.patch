diff --git a/doc/interface.rst b/doc/interface.rst
index 66f2dff..f7d4ff1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -300,7 +300,7 @@ during and after a core reset.
      - CAPABILITY
      - RO
      - [7:0] LANES, [15:8] pose slots (64), [23:16] factor slots (64),
-       [31:24] version (0x01)
+       [31:24] version (0x02)
    * - 0x004
      - STATUS
      - RO
@@ -310,11 +310,12 @@ during and after a core reset.
    * - 0x008
      - IRQ_STATUS
      - RW1C
-     - [0] drain done, [1] packet error, [2] factor error
+     - [0] drain done, [1] packet error, [2] factor error, [3] factor
+       buffer full
    * - 0x00C
      - IRQ_ENABLE
      - RW
-     - [2:0], as IRQ_STATUS
+     - [3:0], as IRQ_STATUS
    * - 0x010
      - FACTOR_COUNT
      - RO
@@ -340,12 +341,16 @@ during and after a core reset.
      - RW
      - 32 bits, for software's use
 
-``irq`` is high while (IRQ_STATUS AND IRQ_ENABLE) is not zero. An IRQ_STATUS
-bit is set when the matching counter (DRAIN_COUNT, PACKET_ERRORS,
-FACTOR_ERRORS) changes, and cleared by writing 1 to it. A set and a clear of
-the same bit in one cycle leave it set. An event in the last ``lite_clk``
-cycle before ``rst_n`` goes low may or may not set its bit, because the
-counters are cleared by the reset.
+``irq`` is high while (IRQ_STATUS AND IRQ_ENABLE) is not zero. IRQ_STATUS
+bits 0 to 2 are set when the matching counter (DRAIN_COUNT, PACKET_ERRORS,
+FACTOR_ERRORS) changes. Bit 3 is set at a ``lite_clk`` edge that sees the
+factor buffer full (STATUS[14:8] reads 64) when the ``lite_clk`` edge before
+it saw the buffer not full. It marks the buffer filling, not the buffer being
+full, and software can clear it while the buffer stays full. Bit 3 is never
+set while STATUS[0] reads 1. A bit is cleared by writing 1 to it. A set and a
+clear of the same bit in one cycle leave it set. A counter event in the last
+``lite_clk`` cycle before ``rst_n`` goes low may or may not set its bit,
+because the counters are cleared by the reset.
 
 Writes honour ``wstrb`` on IRQ_STATUS, IRQ_ENABLE and SCRATCH. A write to a
 read-only register is ignored and answered with OKAY. An access to an address
@@ -386,7 +391,9 @@ A lite reset (``lite_rst_n`` low) alone clears IRQ_ENABLE, IRQ_STATUS,
 SCRATCH and the port's state, holds ``irq`` low, and holds the three ready
 outputs low. A response in progress is lost. The core domain runs on
 unaffected, and its counters keep their values. Counter changes while
-``lite_rst_n`` is low set no IRQ_STATUS bit.
+``lite_rst_n`` is low set no IRQ_STATUS bit. The buffer is still sampled at
+every ``lite_clk`` edge of a lite reset, so a buffer that is full at the
+reset's last edge sets no bit 3 afterwards.
 
 After either reset the port behind it accepts a transfer in the first cycle
 after the reset ends: ``s_axis_tready`` is high in the first ``clk`` cycle
