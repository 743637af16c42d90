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
@@ -2380,6 +2497,10 @@
     wait_clocks(20);
     axi_check(ADDR_ACTIVE);
 
+    // ACTIVE of a record waiting behind refill reads
+    hold_case(30);
+    hold_case(8);
+
     // late flag set, read, cleared
     send_lead(2, -400, 10, 0, 0);
     wait_clocks(40);
@@ -2389,10 +2510,214 @@
 
     test_mode_hold();
     require("response checks", model.checks_response, 150);
+    require("ACTIVE contention reads", hold_checked, 2 * (HOLD_LAST - HOLD_FIRST + 1));
     finish_test(3000, 50, 100);
   endtask
 
   // =========================================================================
+  // ACTIVE under FIFO read contention
+  // =========================================================================
+  // Each FIFO half reads one record a clock, round robin, so a record sent
+  // to an idle channel in the clock in which the heads of the other 15
+  // channels of its half empty can wait up to 15 clocks in the FIFO. ACTIVE
+  // must show it there: every read whose address handshake comes 2 clocks or
+  // more after the acceptance has the channel's bit set, until the record's
+  // last edge is placed (Cowfish-TGEN interface, sections 7.1 and 7.3).
+  // Trial clocks, and ticks between the rises of a refill channel
+  localparam int REFILL_LEAD   = 70;
+  localparam int REFILL_PERIOD = 64;
+  localparam int HOLD_LEAD     = 64;
+  localparam int HOLD_FIRST    = 2;
+  localparam int HOLD_LAST     = 20;
+  localparam int HOLD_WAIT_MIN = 4;
+
+  // The armed first pulses enter their edge queues, and the heads empty, 12
+  // clocks before the clock of the rises. The credit checks of each trial
+  // hold it to that clock.
+  localparam int REFILL_HEAD   = 12;
+
+  // Reads of ACTIVE seen at the port, checked at the clk_cfg edge of their
+  // response before the model judges the whole word
+  int     hold_channel   = -1;
+  longint hold_accepted  = -1;
+  bit     hold_contended = 0;
+  longint hold_address   = -1;
+  longint hold_last      = -1;
+  int     hold_checked   = 0;
+  bit     hold_offsets [longint];
+
+  always @(posedge clk_cfg) begin
+    if (hold_channel >= 0 && rst_cfg_n) begin
+      if (axi_rvalid && axi_rready && hold_address >= 0) begin
+        if (hold_accepted >= 0 && hold_address - hold_accepted >= HOLD_FIRST) begin
+          hold_checked++;
+          scenario_checks++;
+          if (hold_contended) hold_offsets[hold_address - hold_accepted] = 1;
+          if (axi_rdata[hold_channel] !== 1'b1) begin
+            model.fail($sformatf("ACTIVE read %h has bit %0d low, handshaken in clock %0d, %0d clocks after the channel's record was accepted, %s",
+                                 axi_rdata, hold_channel, hold_address, hold_address - hold_accepted,
+                                 hold_contended ? "with the other 15 channels of its FIFO half reading" : "with its FIFO half idle"));
+          end
+        end
+        hold_address = -1;
+      end
+      if (axi_arvalid && axi_arready && axi_araddr == ADDR_ACTIVE) begin
+        hold_address = model.clock;
+        hold_last    = model.clock;
+      end
+    end
+  end
+
+  // One record to the idle channel in clock a, with or without three records
+  // on each other channel of its half whose first rises empty their heads in
+  // clock a. The first read is queued for clock a - 8 + start, and reads
+  // follow back to back until one is handshaken 20 clocks after a. Returns
+  // the clocks from acceptance to the idle channel's credit.
+  task automatic hold_trial(int idle, bit contended, int parity, int start, longint quiet_delay, output longint delay);
+    int     first;
+    int     others[$];
+    longint fill_start;
+    longint rise_clock;
+    longint clock_a;
+    longint reads_from;
+    tick_t  rise;
+    int     expected_channel [longint];
+    longint credits [CHANNELS][$];
+    longint accepted_idle;
+    int     read_tag;
+    wait_quiet(2000);
+
+    first = idle < 16 ? 0 : 16;
+    for (int ch = first; ch < first + 16; ch++) if (ch != idle) others.push_back(ch);
+    fill_start = next_cfg_clock(model.clock + 8) + parity;
+    rise_clock = fill_start + REFILL_LEAD;
+    clock_a    = rise_clock - REFILL_HEAD;
+    rise       = model.count_after(int'(rise_clock - model.clock)) + 40'd3;
+
+    // three single pulses per channel, one record a clock
+    if (contended) begin
+      for (int r = 0; r < 3; r++) begin
+        foreach (others[i]) begin
+          send_t s;
+          s            = make_send(others[i], TIME_ABSOLUTE, rise + tick_t'(REFILL_PERIOD * r), 0, 40'd4, 0, 0);
+          s.not_before = fill_start + 15 * r + i;
+          forced.push_back(s);
+          expected_channel[s.not_before] = others[i];
+        end
+      end
+    end
+    begin
+      send_t s;
+      s            = make_send(idle, TIME_ABSOLUTE, model.count_after(int'(clock_a + HOLD_LEAD - model.clock)) + 40'd5,
+                               0, 40'd4, 0, 0);
+      s.not_before = clock_a;
+      forced.push_back(s);
+      expected_channel[clock_a] = idle;
+    end
+
+    // acceptances, credits and reads, clock by clock
+    hold_channel   = idle;
+    hold_accepted  = -1;
+    hold_contended = contended;
+    hold_address   = -1;
+    hold_last      = -1;
+    accepted_idle  = -1;
+    reads_from     = clock_a - 8 + start;
+    read_tag       = 0;
+    while (model.clock < clock_a + 40 || !axi_idle()) begin
+      @(tick_done);
+      if (rst_core_n && ev_valid) begin
+        int ch;
+        ch = int'(ev_record[91:87]);
+        if (!expected_channel.exists(model.clock) || expected_channel[model.clock] != ch) begin
+          model.fail($sformatf("ACTIVE contention trial: channel %0d accepted in clock %0d, not planned", ch, model.clock));
+        end
+        if (expected_channel.exists(model.clock)) expected_channel.delete(model.clock);
+        if (ch == idle) begin
+          accepted_idle = model.clock;
+          hold_accepted = model.clock;
+        end
+      end
+      for (int ch = first; ch < first + 16; ch++) begin
+        if (ev_credit[ch] && model.clock > clock_a) credits[ch].push_back(model.clock);
+      end
+      // the next read waits in the queue while the last one is answered
+      if (model.clock >= reads_from && hold_last < clock_a + HOLD_LAST && axi_queue.size() == 0 &&
+          (read_tag == 0 || hold_address >= 0)) begin
+        read_tag = axi_submit(AXI_READ, '0, '0, ADDR_ACTIVE, 0);
+      end
+    end
+    axi_wait(read_tag);
+    hold_channel = -1;
+    if (!model.channel_active(idle)) begin
+      model.fail($sformatf("ACTIVE contention trial: channel %0d placed its record's edges before the last read", idle));
+    end
+
+    // the records in their planned clocks
+    if (expected_channel.size() != 0) begin
+      model.fail($sformatf("ACTIVE contention trial: %0d records not accepted in their clocks", expected_channel.size()));
+    end
+    if (accepted_idle != clock_a) begin
+      model.fail($sformatf("ACTIVE contention trial: channel %0d record accepted in clock %0d, not %0d", idle, accepted_idle, clock_a));
+    end
+
+    // one FIFO read a clock: every channel of the half returns its one
+    // credit in 16 consecutive clocks, the idle channel's delayed
+    delay = -1;
+    if (credits[idle].size() == 1) delay = credits[idle][0] - clock_a;
+    if (contended) begin
+      longint earliest;
+      longint latest;
+      bit     taken [longint];
+      earliest = 64'h7FFF_FFFF_FFFF_FFFF;
+      latest   = 0;
+      for (int ch = first; ch < first + 16; ch++) begin
+        if (credits[ch].size() != 1) begin
+          model.fail($sformatf("ACTIVE contention trial: channel %0d returned %0d credits after clock %0d, expected 1",
+                               ch, credits[ch].size(), clock_a));
+        end
+        foreach (credits[ch][i]) begin
+          taken[credits[ch][i]] = 1;
+          if (credits[ch][i] < earliest) earliest = credits[ch][i];
+          if (credits[ch][i] > latest) latest = credits[ch][i];
+        end
+      end
+      if (taken.size() != 16 || latest - earliest != 15) begin
+        model.fail($sformatf("ACTIVE contention trial: credits of the half in %0d clocks from %0d to %0d, not 16 in a row",
+                             taken.size(), earliest, latest));
+      end
+      if (earliest > clock_a + quiet_delay || delay < quiet_delay + HOLD_WAIT_MIN) begin
+        model.fail($sformatf("ACTIVE contention trial: channel %0d credit %0d clocks after acceptance, %0d when its half is idle, refill credits from clock %0d",
+                             idle, delay, quiet_delay, earliest - clock_a));
+      end
+    end else begin
+      for (int ch = first; ch < first + 16; ch++) begin
+        if (credits[ch].size() != (ch == idle ? 1 : 0)) begin
+          model.fail($sformatf("ACTIVE contention trial: channel %0d returned %0d credits with its half idle", ch, credits[ch].size()));
+        end
+      end
+    end
+    $display("  ACTIVE channel %0d, %s: accepted in clock %0d, credit %0d clocks later", idle,
+             contended ? "15 refill reads" : "half idle", accepted_idle, delay);
+    scenario_checks++;
+  endtask
+
+  // The idle half first, then reads over every offset from 2 to 20 clocks
+  // in both clk_cfg phases of the acceptance
+  task automatic hold_case(int idle);
+    longint quiet_delay;
+    longint delay;
+    hold_offsets.delete();
+    hold_trial(idle, 0, 0, 0, 0, quiet_delay);
+    for (int phase = 0; phase < 8; phase++) begin
+      hold_trial(idle, 1, phase % 2, 2 * (phase / 2), quiet_delay, delay);
+    end
+    for (int offset = HOLD_FIRST; offset <= HOLD_LAST; offset++) begin
+      if (!hold_offsets.exists(offset)) model.fail($sformatf("ACTIVE contention reads of channel %0d missed offset %0d", idle, offset));
+    end
+  endtask
+
+  // =========================================================================
   // Test mode
   // =========================================================================
   // With test_mode high every register takes scan_clk, so clk_core and
