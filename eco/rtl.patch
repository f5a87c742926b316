--- a/rtl/esw_registers.sv
+++ b/rtl/esw_registers.sv
@@ -111,6 +111,7 @@
   logic [31:0] irq_enable;
   logic [31:0] irq_set;
   logic [31:0] irq_clear;
+  logic        irq_test;
 
   assign irq_set = {8'd0, wake_set, 1'b0, sleep_entered_set, 1'b0, sleep_fail_set};
   assign irq_clear = write_now && select_irq_status ? bus_write_data & IRQ_BITS : '0;
@@ -124,6 +125,7 @@
       mac_high <= '0;
       irq_status <= '0;
       irq_enable <= '0;
+      irq_test <= 1'b0;
       irq <= 1'b0;
     end else begin
       if (write_now && select_port_enable) begin
@@ -143,11 +145,12 @@
       end
       if (write_now && select_irq_enable) begin
         irq_enable <= bus_write_data & IRQ_BITS;
+        irq_test <= bus_write_data[31];
       end
 
       // A hardware event and a write-1-to-clear of the same bit in one cycle leave the bit set.
       irq_status <= (irq_status & ~irq_clear) | irq_set;
-      irq <= |(irq_status & irq_enable);
+      irq <= |(irq_status & irq_enable) || irq_test;
     end
   end
 
@@ -196,7 +199,7 @@
       axi_read_value = irq_status;
     end
     if (select_irq_enable) begin
-      axi_read_value = irq_enable;
+      axi_read_value = {irq_test, irq_enable[30:0]};
     end
     if (select_port_enable) begin
       axi_read_value = port_enable;
