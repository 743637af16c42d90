--- a/tb/tgen_model.sv
+++ b/tb/tgen_model.sv
@@ -56,7 +56,7 @@
   localparam logic [15:0] ADDR_ACTIVE    = 16'h0014;
   localparam logic [15:0] ADDR_DESC      = 16'h4000;
 
-  localparam logic [31:0] ID_VALUE       = 32'h5447_0100;
+  localparam logic [31:0] ID_VALUE       = 32'h5447_0101;
 
   localparam logic [1:0]  RESP_OKAY      = 2'b00;
   localparam logic [1:0]  RESP_SLVERR    = 2'b10;
@@ -1299,10 +1299,10 @@
       low  = 0;
       high = 0;
       clear_bounds(link_clears, first, last, surely, maybe);
-      // a drop in the clock of a clear is not counted
+      // a drop in the clock of a clear is counted
       for (int i = drop_clocks.size() - 1; i >= 0; i--) begin
-        if (drop_clocks[i] <= surely) break;
-        if (drop_clocks[i] > maybe && drop_clocks[i] <= first - 1) low++;
+        if (drop_clocks[i] < surely) break;
+        if (drop_clocks[i] >= maybe && drop_clocks[i] <= first - 1) low++;
         if (drop_clocks[i] <= last - 1) high++;
       end
       if (low > 16'hFFFF) low = 16'hFFFF;
--- a/tb/tgen_tb.sv
+++ b/tb/tgen_tb.sv
@@ -2227,12 +2227,109 @@
     wait_quiet(3000);
     axi_check(ADDR_LINK_ERR);
 
+    link_clear_sweep();
     link_saturation();
     require("dropped, FIFO full", model.records_dropped_full, 3);
     require("dropped, reserved bits", model.records_dropped_reserved, 65600);
     finish_test(5000, 500, 12);
   endtask
 
+  // =========================================================================
+  // LINK_ERR clear against a drop in the clocks around it
+  // =========================================================================
+  // A LINK_ERR write takes effect in the clk_core clock CLEAR_LEAD clocks
+  // before the one that ends at the first clk_cfg edge that shows
+  // axi_bvalid, and CLEAR_AFTER_HANDSHAKE clocks after the clock of the
+  // later of its write address and write data handshakes when the port is
+  // free at that handshake, as each trial's is. A dropped record belongs to
+  // the clock in which it is presented (Cowfish-TGEN interface, sections 4.3
+  // and 7.3). Each trial measures its drop's clock from that response edge
+  // and checks the write's handshake against it. The sweep must put the step
+  // from 0 to 1 at -CLEAR_LEAD, the clock of the write; release 1.1, which
+  // does not count that clock's drop, has it at -CLEAR_LEAD + 1.
+  localparam int CLEAR_LEAD            = 4;
+  localparam int CLEAR_AFTER_HANDSHAKE = 2;
+  localparam int SWEEP_FIRST  = -3;
+  localparam int SWEEP_LAST   = 10;
+
+  // Drop position relative to the response, and the shift from the trial's
+  // start, as measured by the sweep
+  longint clear_shift     = 0;
+  bit     clear_shift_set = 0;
+
+  // One LINK_ERR write from a known start, with one drop per entry of offsets
+  task automatic link_clear_trial(int offsets[$], int preload, output longint positions[$],
+                                  output logic [31:0] data);
+    longint start;
+    longint drops;
+    int     tag;
+    for (int i = 0; i < preload; i++) send_malformed(5, 36'h0_0000_0040);
+    wait_quiet(1000);
+
+    start = next_cfg_clock(model.clock + 8);
+    tag   = axi_submit(AXI_WRITE, ADDR_LINK_ERR, 32'h0, '0, 0);
+    axi_queue[axi_queue.size() - 1].not_before = start;
+    drops = model.drop_clocks.size();
+    foreach (offsets[i]) begin
+      send_t drop;
+      drop            = make_send(6, TIME_LEAD, '0, 400, 40'd8, 0, 0);
+      drop.reserved   = 36'h0_0000_0200;
+      drop.not_before = start + offsets[i];
+      forced.push_back(drop);
+    end
+    axi_wait(tag);
+    // the port is free at the write's handshakes
+    if (b_first - CLEAR_LEAD != (aw_clock > w_clock ? aw_clock : w_clock) + CLEAR_AFTER_HANDSHAKE) begin
+      model.fail($sformatf("LINK_ERR write handshake in clock %0d and response first seen in clock %0d, expected %0d clocks apart",
+                           aw_clock > w_clock ? aw_clock : w_clock, b_first, CLEAR_AFTER_HANDSHAKE + CLEAR_LEAD));
+    end
+    wait_quiet(1000);
+
+    positions.delete();
+    for (longint i = drops; i < model.drop_clocks.size(); i++) positions.push_back(model.drop_clocks[i] - b_first);
+    if (positions.size() != offsets.size()) model.fail("LINK_ERR trial lost a drop");
+    axi_read(ADDR_LINK_ERR, data);
+  endtask
+
+  // One drop per trial, from well before the write to well after it
+  task automatic link_clear_sweep();
+    int          values [longint];
+    int          steps;
+    longint      positions[$];
+    logic [31:0] data;
+    logic [31:0] again;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      longint expected;
+      link_clear_trial('{offset}, 2, positions, data);
+      if (positions.size() != 1) continue;
+      expected = positions[0] >= -CLEAR_LEAD ? 1 : 0;
+      $display("  LINK_ERR clear, drop %0d clocks from the response: read %0d", positions[0], data);
+      if (data !== 32'(expected)) begin
+        model.fail($sformatf("LINK_ERR read %0d after a clear with a drop %0d clocks from the response, expected %0d",
+                             data, positions[0], expected));
+      end
+      if (clear_shift_set && positions[0] - offset != clear_shift) model.fail("LINK_ERR trial timing moved");
+      clear_shift     = positions[0] - offset;
+      clear_shift_set = 1;
+      values[positions[0]] = data;
+
+      // a read leaves the count as it is
+      axi_read(ADDR_LINK_ERR, again);
+      if (again !== data) model.fail($sformatf("LINK_ERR read %0d, then %0d with no drop between", data, again));
+      scenario_checks++;
+    end
+
+    // the clock before the write, the clock of the write and the clock after it
+    for (longint position = -CLEAR_LEAD - 1; position <= -CLEAR_LEAD + 1; position++) begin
+      if (!values.exists(position)) model.fail($sformatf("LINK_ERR sweep missed drop position %0d", position));
+    end
+    steps = 0;
+    foreach (values[position]) begin
+      if (values.exists(position - 1) && values[position - 1] != values[position]) steps++;
+    end
+    if (steps != 1) model.fail($sformatf("LINK_ERR sweep changed %0d times, not once", steps));
+  endtask
+
   // LINK_ERR counts to 0xFFFF and stays there, one drop a clock over all channels
   localparam int SATURATION_DROPS = 65535 + 40;
 
@@ -2252,7 +2349,22 @@
                                                       data, SATURATION_DROPS));
     scenario_checks++;
 
-    // Saturated, cleared, counting again
+    // Saturated, cleared with drops in the clock before, of and after the write
+    begin
+      int     offsets[$];
+      longint positions[$];
+      for (int position = -CLEAR_LEAD - 1; position <= -CLEAR_LEAD + 1; position++) begin
+        offsets.push_back(position - int'(clear_shift));
+      end
+      link_clear_trial(offsets, 0, positions, data);
+      foreach (positions[i]) begin
+        if (positions[i] != offsets[i] + clear_shift) model.fail("LINK_ERR drops missed their clocks around the clear");
+      end
+      if (data !== 32'd2) model.fail($sformatf("LINK_ERR read %0d after a clear of 0xFFFF between drops, expected 2", data));
+      scenario_checks++;
+    end
+
+    // Cleared, counting again
     for (int i = 0; i < 5; i++) send_malformed(i, 36'h0_0000_0010);
     wait_quiet(1000);
     axi_check(ADDR_LINK_ERR);
@@ -2279,6 +2391,11 @@
     axi_check(ADDR_RELOAD_LO);
     axi_check(ADDR_RELOAD_HI);
     check_registers();
+
+    // revision 0x01 in the low byte
+    axi_read(ADDR_ID, data);
+    if (data !== 32'h5447_0101) model.fail($sformatf("ID read %h, expected 54470101", data));
+    scenario_checks++;
     axi_write(ADDR_RELOAD_LO, 32'hFFFF_FFFF);
     axi_write(ADDR_RELOAD_HI, 32'hFFFF_FFFF);
     axi_check(ADDR_RELOAD_LO);
