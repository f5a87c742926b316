--- a/tb/esw_tb.sv
+++ b/tb/esw_tb.sv
@@ -480,6 +480,62 @@
     end
   endtask
 
+  // irq is sampled 5 ns after each axi_clk edge until three edges after bvalid rises. A change that the write
+  // causes must show on the edge that raises bvalid, and where irq must hold it may not move at all.
+  static task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input bit expected,
+                                  input string what, input logic [3:0] strobe = 4'hF);
+    logic start_level;
+    logic level;
+    int cycle;
+    int response_cycle;
+    int change_cycle;
+    int changes;
+    start_level = irq;
+    level = irq;
+    response_cycle = -1;
+    change_cycle = -1;
+    changes = 0;
+    fork
+      reg_write(address, data, OKAY, strobe);
+      begin
+        cycle = 0;
+        while ((response_cycle < 0 || cycle < response_cycle + 3) && cycle < 100) begin
+          @(posedge axi_clk);
+          #5.0;
+          cycle++;
+          if (s_axi_bvalid === 1'b1 && response_cycle < 0) begin
+            response_cycle = cycle;
+          end
+          if (irq !== level) begin
+            changes++;
+            if (change_cycle < 0) begin
+              change_cycle = cycle;
+            end
+          end
+          level = irq;
+        end
+      end
+    join
+    if (start_level !== 1'b0 && start_level !== 1'b1) begin
+      fail($sformatf("%s: irq is %b before the write", what, start_level));
+    end else if (response_cycle < 0) begin
+      fail($sformatf("%s: no bvalid within 100 axi_clk cycles", what));
+    end else if (expected == start_level) begin
+      if (changes != 0) begin
+        fail($sformatf("%s: irq left %b at edge %0d of the write, bvalid rose at edge %0d", what, start_level,
+                       change_cycle, response_cycle));
+      end
+    end else if (change_cycle < 0) begin
+      fail($sformatf("%s: irq stayed %b, bvalid rose at edge %0d", what, start_level, response_cycle));
+    end else if (change_cycle < response_cycle) begin
+      fail($sformatf("%s: irq changed %0d cycles before bvalid rose", what, response_cycle - change_cycle));
+    end else if (change_cycle > response_cycle) begin
+      fail($sformatf("%s: irq changed %0d cycles after bvalid rose", what, change_cycle - response_cycle));
+    end else if (changes != 1 || level !== expected) begin
+      fail($sformatf("%s: irq changed %0d times and ended at %b", what, changes, level));
+    end
+  endtask
+
   static function automatic logic [11:0] counter_address(int port, int kind);
     return COUNTER_BASE + 12'(16 * port + 4 * kind);
   endfunction
@@ -1165,6 +1221,9 @@
 
     learn_stations();
 
+    // IRQ_TEST, which core resets leave set
+    reg_write(IRQ_ENABLE, 32'h8000_0000);
+
     // reset in mid-traffic, with a host frame cut
     phase_start("core reset in traffic", 1);
     board.aborts_allowed = 1;
@@ -1185,6 +1244,10 @@
     reg_write(TABLE_COMMAND, 32'h0, SLVERR);
     reg_check(STATUS, 32'h0000_0001, 32'h00FF_FF01, "in core reset");
     reg_check(ID, 32'h4553_5701, '1, "in core reset");
+    reg_check(IRQ_ENABLE, 32'h8000_0000, '1, "IRQ_TEST in core reset");
+    if (irq !== 1'b1) begin
+      fail("irq not high in core reset with IRQ_TEST set");
+    end
     if (host_rx_ready || host_tx_valid) begin
       fail("host port active in core reset");
     end
@@ -1238,6 +1301,11 @@
                      mac_frame.delivered));
     end
     reg_check(STATUS, {8'h0, 8'(DESCRIPTORS), 8'(CELLS), 8'h0}, 32'h00FF_FF0F, "after core reset");
+    reg_check(IRQ_ENABLE, 32'h8000_0000, '1, "IRQ_TEST kept over core resets");
+    if (irq !== 1'b1) begin
+      fail("irq not high with IRQ_TEST kept over core resets");
+    end
+    reg_write(IRQ_ENABLE, 32'h0);
 
     // traffic recovers
     learn_stations();
@@ -1318,6 +1386,33 @@
     board.tx_enable = 8'hFF;
     board.port_priority = 8'h00;
     wait_us(20.0);
+
+    // IRQ_TEST cleared by a second axi reset in the same traffic, and read in the first cycle after it
+    irq_write(IRQ_ENABLE, 32'h8000_0000, 1, "IRQ_TEST set in traffic");
+    reg_check(IRQ_ENABLE, 32'h8000_0000, '1, "IRQ_TEST set in traffic");
+    wait_us(5.0 + $urandom_range(10));
+    after_core_edge();
+    axi_rst_n = 1'b0;
+    wait_us(0.5);
+    if (irq !== 1'b0) begin
+      fail("irq not low in axi reset with IRQ_TEST set");
+    end
+    wait_us(1.0);
+    @(posedge axi_clk);
+    #3.0;
+    axi_rst_n = 1'b1;
+    axi_read(IRQ_ENABLE, data, response, 1);
+    if (response !== OKAY || data !== 32'h0) begin
+      fail($sformatf("IRQ_ENABLE read in the first cycle after axi reset: 0x%08x response %b, expected 0", data,
+                     response));
+    end
+    reg_check(STATUS, 32'h0, 32'h0000_0007, "after an axi reset alone");
+    if (irq !== 1'b0) begin
+      fail("irq not low after axi reset cleared IRQ_TEST");
+    end
+    irq_write(IRQ_ENABLE, 32'h8000_0000, 1, "IRQ_TEST set after axi reset");
+    irq_write(IRQ_ENABLE, 32'h0, 0, "IRQ_TEST cleared after axi reset");
+    wait_us(10.0);
     stop_streams();
     phase_finish("axi reset in traffic");
     host.idle_percent = 0;
@@ -2288,7 +2383,7 @@
     end
     rw_address = '{IRQ_ENABLE, PORT_ENABLE, PORT_PRIORITY, LEARN_CONTROL, TABLE_MAC_LOW, TABLE_MAC_HIGH,
                    WAKE_FILTER_LONG};
-    rw_mask = '{32'h00FF_7F7F, 32'h0000_FFFF, 32'h0000_00FF, 32'hFFFF_0003, 32'hFFFF_FFFF, 32'h0307_FFFF,
+    rw_mask = '{32'h80FF_7F7F, 32'h0000_FFFF, 32'h0000_00FF, 32'hFFFF_0003, 32'hFFFF_FFFF, 32'h0307_FFFF,
                 32'h0000_00FF};
     rw_reset = '{32'h0, 32'h0000_FFFF, 32'h0, LEARN_CONTROL_RESET, 32'h0, 32'h0, 32'h0};
     for (int s = 0; s < 8; s++) begin
@@ -2300,6 +2395,20 @@
       reg_check(rw_address[i], rw_reset[i], '1, "reset value");
     end
 
+    // IRQ_TEST with every IRQ_STATUS bit clear
+    axi.random_timing = 1;
+    irq_write(IRQ_ENABLE, 32'h8000_0000, 1, "IRQ_TEST set");
+    reg_check(IRQ_ENABLE, 32'h8000_0000, '1, "IRQ_TEST set");
+    irq_write(IRQ_ENABLE, 32'h0, 1, "IRQ_TEST write with no strobe", 4'h0);
+    reg_check(IRQ_ENABLE, 32'h8000_0000, '1, "IRQ_TEST write with no strobe");
+    irq_write(IRQ_ENABLE, 32'hFFFF_FFFF, 1, "IRQ_ENABLE all ones");
+    reg_check(IRQ_ENABLE, 32'h80FF_7F7F, '1, "IRQ_ENABLE all ones, bits 30:24 read 0");
+    irq_write(IRQ_ENABLE, 32'h7FFF_FFFF, 0, "IRQ_TEST cleared, every event enabled and none pending");
+    reg_check(IRQ_ENABLE, 32'h00FF_7F7F, '1, "IRQ_TEST cleared");
+    irq_write(IRQ_ENABLE, 32'h8000_0000, 1, "IRQ_TEST set alone");
+    irq_write(IRQ_ENABLE, 32'h0, 0, "IRQ_TEST cleared alone");
+    reg_check(IRQ_ENABLE, 32'h0, '1, "IRQ_TEST cleared alone");
+
     // read and write, reserved bits read 0
     axi.random_timing = 1;
     foreach (rw_address[i]) begin
@@ -2363,6 +2472,14 @@
     if (irq) begin
       fail("irq high with IRQ_ENABLE 0");
     end
+
+    // IRQ_TEST with events pending
+    irq_write(IRQ_ENABLE, 32'h8000_0000, 1, "IRQ_TEST set, events pending and not enabled");
+    irq_write(IRQ_ENABLE, 32'h0, 0, "IRQ_TEST cleared, events pending and not enabled");
+    irq_write(IRQ_ENABLE, 32'h0020_0000, 1, "wake 5 enabled");
+    irq_write(IRQ_ENABLE, 32'h8020_0000, 1, "IRQ_TEST set, wake 5 enabled");
+    irq_write(IRQ_ENABLE, 32'h0020_0000, 1, "IRQ_TEST cleared, wake 5 enabled");
+    irq_write(IRQ_ENABLE, 32'h0, 0, "wake 5 disabled");
     reg_write(IRQ_ENABLE, 32'h0020_0000);
     wait_us(0.3);
     if (!irq) begin
@@ -2383,6 +2500,16 @@
     end
     reg_write(IRQ_ENABLE, 32'h0);
 
+    // IRQ_TEST over a W1C of the last enabled event
+    wake_pulse(5, 41.0);
+    wait_us(10.0);
+    reg_check(IRQ_STATUS, 32'h0020_0000, '1, "second wake of source 5");
+    irq_write(IRQ_ENABLE, 32'h8020_0000, 1, "IRQ_TEST set, wake 5 pending and enabled");
+    irq_write(IRQ_STATUS, 32'h0020_0000, 1, "W1C of source 5 with IRQ_TEST set");
+    reg_check(IRQ_STATUS, 32'h0, '1, "W1C of source 5 with IRQ_TEST set");
+    irq_write(IRQ_ENABLE, 32'h0020_0000, 0, "IRQ_TEST cleared, nothing pending");
+    reg_write(IRQ_ENABLE, 32'h0);
+
     // static entry through the table registers
     phase_start("table command");
     fixed = new_station();
