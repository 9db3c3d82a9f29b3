diff --git a/rtl/feu_csr.sv b/rtl/feu_csr.sv
index 2f64c3c..b19b831 100644
--- a/rtl/feu_csr.sv
+++ b/rtl/feu_csr.sv
@@ -63,7 +63,7 @@ module feu_csr #(
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
-  localparam logic [31:0] CAPABILITY_VALUE = {8'h01, 8'd64, 8'd64, 8'(LANES)};
+  localparam logic [31:0] CAPABILITY_VALUE = {8'h02, 8'd64, 8'd64, 8'(LANES)};
 
   // Event samples. We register the pulses before counting, which takes their source logic
   // off the counter and copy paths.
@@ -148,7 +148,7 @@ module feu_csr #(
   logic [31:0] drain_settled;
   logic [31:0] packet_errors_settled;
   logic [31:0] factor_errors_settled;
-  logic [2:0]  irq_set;
+  logic [3:0]  irq_set;
 
   assign drain_settled         = drain_count_next + 32'(event_drain);
   assign packet_errors_settled = packet_errors_next + 32'(event_packet_error);
@@ -174,6 +174,19 @@ module feu_csr #(
   assign irq_set[1] = !core_reset && packet_errors != packet_error_copy;
   assign irq_set[2] = !core_reset && factor_errors != factor_error_copy;
 
+  // Buffer full event
+  // Set only at the first lite edge that sees the buffer full, because under load the
+  // buffer reads full almost all the time and a level would set the bit again after every
+  // clear. The occupancy is at most 64, so bit 6 means full. The sample has no reset and
+  // follows the buffer through a lite reset.
+  logic buffer_full_seen;
+
+  always_ff @(posedge lite_clk) begin
+    buffer_full_seen <= status_occupancy[6];
+  end
+
+  assign irq_set[3] = !core_reset && status_occupancy[6] && !buffer_full_seen;
+
   // Write channel
   logic        awready;
   logic        wready;
@@ -230,16 +243,16 @@ module feu_csr #(
   end
 
   // Writable registers
-  logic [2:0]  irq_status;
-  logic [2:0]  irq_enable;
+  logic [3:0]  irq_status;
+  logic [3:0]  irq_enable;
   logic [31:0] scratch;
-  logic [2:0]  irq_clear;
-  logic [2:0]  irq_status_next;
-  logic [2:0]  irq_enable_next;
+  logic [3:0]  irq_clear;
+  logic [3:0]  irq_status_next;
+  logic [3:0]  irq_enable_next;
 
-  assign irq_clear       = (write_fire && write_index == IRQ_STATUS && write_strobe[0]) ? write_data[2:0] : 3'b000;
+  assign irq_clear       = (write_fire && write_index == IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : 4'b0000;
   assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
-  assign irq_enable_next = (write_fire && write_index == IRQ_ENABLE && write_strobe[0]) ? write_data[2:0] : irq_enable;
+  assign irq_enable_next = (write_fire && write_index == IRQ_ENABLE && write_strobe[0]) ? write_data[3:0] : irq_enable;
 
   always_ff @(posedge lite_clk) begin
     if (!lite_rst_n) begin
@@ -297,8 +310,8 @@ module feu_csr #(
     case (read_index)
       CAPABILITY:    read_value = CAPABILITY_VALUE;
       STATUS:        read_value = {17'd0, status_occupancy, 4'd0, status_fence, status_drain, status_busy, core_reset};
-      IRQ_STATUS:    read_value = {29'd0, irq_status};
-      IRQ_ENABLE:    read_value = {29'd0, irq_enable};
+      IRQ_STATUS:    read_value = {28'd0, irq_status};
+      IRQ_ENABLE:    read_value = {28'd0, irq_enable};
       FACTOR_COUNT:  read_value = factor_count;
       PACKET_ERRORS: read_value = packet_errors;
       FACTOR_ERRORS: read_value = factor_errors;
