# ---------------------------------------------------------------------------
# dlrx_tb.sv.patch  testbench checks of ERROR_MASK and the masked STATUS bit 2
# ---------------------------------------------------------------------------
--- tb/dlrx_tb.sv
+++ tb/dlrx_tb.sv
@@ -1185,16 +1185,19 @@
     task expect_summary(logic [3:0] bits, string when);
       logic [31:0] data;
       logic [31:0] expected;
+      logic [31:0] mask;
       reg_read(REG_ERROR_SUMMARY, data);
       expected = model.reg_read(REG_ERROR_SUMMARY);
       if (data !== 32'(bits) || expected !== 32'(bits))
         fail($sformatf("ERROR_SUMMARY reads %h %s, expected %h (model %h)", data, when, 32'(bits),
                        expected));
+      // STATUS bit 2 against the model, which holds ERROR_MASK (release 1.4)
       reg_read(REG_STATUS, data);
       expected = model.reg_read(REG_STATUS);
-      if (data[2] !== (|bits) || expected[2] !== (|bits))
-        fail($sformatf("STATUS bit 2 reads %b %s, expected %b (model %b)", data[2], when, |bits,
-                       expected[2]));
+      mask     = model.reg_read(REG_ERROR_MASK);
+      if (data[2] !== expected[2] || expected[2] !== |(bits & ~mask[3:0]))
+        fail($sformatf("STATUS bit 2 reads %b %s, expected %b (model %b, ERROR_MASK %b)", data[2], when,
+                       |(bits & ~mask[3:0]), expected[2], mask[3:0]));
     endtask
 
     // A write of 0 and one of bits 31:4, then one bit cleared at a time.
@@ -1217,6 +1220,62 @@
       quiesce();
     endtask
 
+    // error mask (release 1.4)
+    task write_mask(logic [31:0] data);
+      logic [1:0]  status;
+      logic [31:0] rdata;
+      bit          replied;
+      ring_access(1'b1, REG_ERROR_MASK, data, status, rdata, replied);
+      if (!replied || status !== RING_DONE || rdata !== data)
+        fail($sformatf("write of %h to ERROR_MASK answered with status %0d and data %h",
+                       data, status, rdata));
+      model.reg_write(REG_ERROR_MASK, data);
+    endtask
+
+    // ERROR_MASK reads the bits given, with bits 31:4 at 0, as in the model.
+    task expect_mask(logic [3:0] bits, string when);
+      logic [31:0] data;
+      logic [31:0] expected;
+      reg_read(REG_ERROR_MASK, data);
+      expected = model.reg_read(REG_ERROR_MASK);
+      if (data !== 32'(bits) || expected !== 32'(bits))
+        fail($sformatf("ERROR_MASK reads %h %s, expected %h (model %h)", data, when, 32'(bits),
+                       expected));
+    endtask
+
+    // STATUS read whole against the model.
+    task expect_status(string when);
+      logic [31:0] data;
+      logic [31:0] expected;
+      reg_read(REG_STATUS, data);
+      expected = model.reg_read(REG_STATUS);
+      if (data !== expected)
+        fail($sformatf("STATUS reads %h %s, expected %h (model ERROR_SUMMARY %h, ERROR_MASK %h)", data,
+                       when, expected, model.reg_read(REG_ERROR_SUMMARY),
+                       model.reg_read(REG_ERROR_MASK)));
+    endtask
+
+    // Over the ERROR_SUMMARY bits given: each ERROR_MASK bit alone, each
+    // bit left out, every bit and the summary's own bits, each written with
+    // random bits 31:4, then 0 again. STATUS is read before and after each
+    // write, and ERROR_SUMMARY reads the same bits throughout.
+    task mask_sweep(logic [3:0] bits, string when);
+      logic [3:0] mask;
+      for (int pattern = 0; pattern < 11; pattern++) begin
+        case (pattern)
+          0, 1, 2, 3: mask = 4'b0001 << pattern;
+          4, 5, 6, 7: mask = ~(4'b0001 << (pattern - 4));
+          8:          mask = 4'b1111;
+          9:          mask = bits;
+          default:    mask = 4'b0000;
+        endcase
+        expect_status($sformatf("%s, before ERROR_MASK %b was written", when, mask));
+        write_mask({(pattern == 10) ? 28'h0 : 28'($urandom()), mask});
+        expect_mask(mask, $sformatf("%s, after a write of %b", when, mask));
+        expect_summary(bits, $sformatf("%s, ERROR_MASK %b", when, mask));
+      end
+    endtask
+
     task power_up(bit from_unknown = 1'b0, bit link = 1'b1);
       // Resets fall before the first clock edge, or after 5 ns of clocks on an
       // unknown state for the four-state run.
@@ -1306,6 +1365,9 @@
       set_ready(90, 90, 90);
       pt_activity = 50;
 
+      // ERROR_MASK at a random value through the traffic, read at the end
+      reg_write(REG_ERROR_MASK, $urandom());
+
       // status polling over the ring while traffic runs
       ring_poll = 1'b1;
       fork
@@ -1614,6 +1676,7 @@
       expect_summary(4'b0000, "after power-up");
       error_case(2, 2, FAULT_FLIP);
       expect_summary(4'b0001, "after a run failed by CRC");
+      mask_sweep(4'b0001, "after a run failed by CRC");
       error_case(1, 1, FAULT_SEQ);
       expect_summary(4'b0011, "after a run failed by a sequence gap");
       write_summary(32'h0000_0001);
@@ -1626,6 +1689,34 @@
       expect_summary(4'b0011, "after a second run failed by a sequence gap");
       clear_summary_bits(4'b0011, "after runs failed by CRC and by a gap");
 
+      // With ERROR_MASK set, events still set their ERROR_SUMMARY bits,
+      // writes still clear them and the counters count and clear as before.
+      // STATUS bit 2 follows the unmasked bits alone.
+      write_mask(32'h0000_000F);
+      expect_mask(4'b1111, "after a write of 4'hF");
+      expect_summary(4'b0000, "with every bit masked");
+      error_case(2, 2, FAULT_FLIP);
+      expect_summary(4'b0001, "after a run failed by CRC, every bit masked");
+      error_case(1, 1, FAULT_SEQ);
+      expect_summary(4'b0011, "after a run failed by a sequence gap, every bit masked");
+      malformed_flit();
+      expect_summary(4'b0111, "after a malformed control flit, every bit masked");
+      for (int address = REG_CRC_ERRORS; address <= REG_WRITE_COMMANDS; address++)
+        reg_expect(8'(address));
+      write_mask(32'hFFFF_FFF5);
+      expect_mask(4'b0101, "after a write of 32'hFFFF_FFF5");
+      expect_summary(4'b0111, "with bits 2 and 0 masked");
+      reg_write(REG_CRC_ERRORS, $urandom());
+      reg_write(REG_SEQ_GAPS, $urandom());
+      reg_write(REG_PROTOCOL_ERRORS, $urandom());
+      for (int address = REG_CRC_ERRORS; address <= REG_WRITE_COMMANDS; address++)
+        reg_expect(8'(address));
+      expect_summary(4'b0111, "after its counters were cleared, bits 2 and 0 masked");
+      clear_summary_bits(4'b0111, "with bits 2 and 0 masked");
+      expect_mask(4'b0101, "after the clears of ERROR_SUMMARY");
+      write_mask(32'h0000_0000);
+      expect_mask(4'b0000, "after a write of 0");
+
       // CRC errors and losses at every position of runs of each length
       for (int runlen = 0; runlen <= MAX_RUNLEN; runlen++) begin
         for (int position = 0; position <= runlen; position++) begin
@@ -1757,6 +1848,20 @@
       error_case(1, 1, FAULT_FLIP);
       if (repeats_seen == prior) fail("replay flit with a wrong number was taken");
 
+      // The same two replay flits in turn over 16 phases of phy_clk against
+      // clk, each case 1/16 of a clk period later, after runs of one to four
+      // data flits. Each is dropped, and the request repeats only after the
+      // timeout (checked to the cycle by check_request).
+      for (int n = 0; n < 16; n++) begin
+        phy_shift = ps(clk_period / 16.0 + 0.003);
+        add_replay_fault((n % 2 == 0) ? REPLAY_LONG_RUN : REPLAY_WRONG_SEQ, 1'b0);
+        prior = repeats_seen;
+        error_case(1 + n % 4, 1 + n % 4, FAULT_FLIP);
+        if (repeats_seen == prior)
+          fail($sformatf("replay flit with %s was taken, phase step %0d",
+                         (n % 2 == 0) ? "runlen over 4" : "a wrong number", n));
+      end
+
       // replay timeout, with the status read while discarding
       set_timeout(100);
       host_ignore = 1000;
@@ -1851,6 +1956,7 @@
       // ERROR_SUMMARY bit 2 of a malformed control flit
       malformed_flit();
       expect_summary(4'b0100, "after a malformed control flit");
+      mask_sweep(4'b0100, "after a malformed control flit");
       error_case(1, 1, FAULT_FLIP);
       error_case(2, 2, FAULT_SEQ);
       write_summary(32'h0000_0004);
@@ -1932,6 +2038,28 @@
         reg_expect(8'(address));
       end
 
+      // ERROR_MASK at 8'h0D, which the loop above wrote with a random value,
+      // answers a read and a write with status 0. Each bit written alone,
+      // then values with bits 31:4 set: bits 31:4 read 0 and the reply
+      // carries the written data. The mask ends at 0 for the checks below.
+      reg_read(REG_ERROR_MASK, data);
+      if (data !== model.reg_read(REG_ERROR_MASK) || data[31:4] !== 28'h0)
+        fail($sformatf("ERROR_MASK reads %h after a random write, expected %h", data,
+                       model.reg_read(REG_ERROR_MASK)));
+      for (int bit_index = 0; bit_index < 32; bit_index++) begin
+        write_mask(32'h1 << bit_index);
+        expect_mask((bit_index < 4) ? 4'(1 << bit_index) : 4'b0000,
+                    $sformatf("after a write of bit %0d alone", bit_index));
+      end
+      write_mask(32'hFFFF_FFFF);
+      expect_mask(4'b1111, "after a write of 32'hFFFF_FFFF");
+      write_mask(32'hA5A5_5A5A);
+      expect_mask(4'b1010, "after a write of 32'hA5A5_5A5A");
+      write_mask(32'h5A5A_A5A5);
+      expect_mask(4'b0101, "after a write of 32'h5A5A_A5A5");
+      write_mask(32'hFFFF_FFF0);
+      expect_mask(4'b0000, "after a write of 32'hFFFF_FFF0");
+
       // ERROR_SUMMARY at 8'h0C answers with status 0, and bits 31:4 read 0
       malformed_flit();
       reg_read(REG_ERROR_SUMMARY, data);
@@ -1944,7 +2072,7 @@
 
       for (int n = 0; n < 12; n++) begin
         case (n)
-          0: address = 8'h0D;
+          0: address = 8'h0E;
           1: address = 8'h0F;
           2: address = 8'h10;
           3: address = 8'h80;
@@ -2235,6 +2363,7 @@
       quiesce();
       check_credits();
       expect_summary(4'b1000, "after a staging overrun");
+      mask_sweep(4'b1000, "after a staging overrun");
       write_summary(32'h0000_0008);
       expect_summary(4'b0000, "after bit 3 was cleared");
 
@@ -2333,6 +2462,7 @@
       // every bit set, then cleared one at a time
       malformed_flit();
       expect_summary(4'b1111, "after a malformed control flit");
+      mask_sweep(4'b1111, "with every bit set");
       clear_summary_bits(4'b1111, "after each kind of event");
 
       // long stalls with the host keeping to its credits
@@ -2450,11 +2580,20 @@
       error_case(1, 1, FAULT_SEQ);
       malformed_flit();
       expect_summary(4'b1111, "before a core reset");
+      write_mask(32'h0000_000F);
+      expect_mask(4'b1111, "before a core reset");
+      expect_summary(4'b1111, "before a core reset, every bit masked");
       pulse_core_reset(3.0);
       wait_cycles(100);
       expect_summary(4'b0000, "during the link restart after a core reset");
+      expect_mask(4'b0000, "during the link restart after a core reset");
       wait_link();
 
+      // A core reset clears ERROR_MASK, so an event shows in STATUS bit 2.
+      malformed_flit();
+      expect_summary(4'b0100, "after a malformed control flit, after a core reset cleared ERROR_MASK");
+      write_summary(32'h0000_0004);
+
       // ring accesses during a core reset, then one in the first ring cycle
       // after the reset ends, at several phases of the release
       reg_write(REG_SCRATCH, 32'hC0DE_0001);
@@ -2469,6 +2608,8 @@
           reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0010, RING_IN_RESET);
           reg_read(REG_ERROR_SUMMARY, data, RING_IN_RESET);
           reg_write(REG_ERROR_SUMMARY, 32'h0000_000F, RING_IN_RESET);
+          reg_read(REG_ERROR_MASK, data, RING_IN_RESET);
+          reg_write(REG_ERROR_MASK, 32'h0000_000F, RING_IN_RESET);
         end
         @(posedge ring_clk);
         ring_post(ring_packet(1'b0, 1'b0, NODE_ID, REG_STATUS, '0));
@@ -2496,6 +2637,45 @@
       traffic(100);
       quiesce();
 
+      // ERROR_MASK at 4'hF before each of four core resets, a write during
+      // the reset (status 1, nothing done), then an access in the first ring
+      // cycle after the reset ends: a read finds the mask cleared, and a
+      // write is taken with status 0 or does nothing with status 1. The
+      // host holds its restart replay flit back meanwhile.
+      host_restart_delay = 4000;
+      for (int n = 0; n < 4; n++) begin
+        logic [31:0] written;
+        written = (n % 2 == 1) ? {28'($urandom()), 4'(4'b0110 + n)} : '0;
+        write_mask(32'h0000_000F);
+        expect_mask(4'b1111, "before a core reset");
+        drive_rst_n(1'b0);
+        #30.0;
+        reg_write(REG_ERROR_MASK, 32'h0000_0005, RING_IN_RESET);
+        @(posedge ring_clk);
+        ring_post(ring_packet(1'b0, n % 2 == 1, NODE_ID, REG_ERROR_MASK, written));
+        #(2.0 + 1.5 * real'(n)) drive_rst_n(1'b1);
+        @(posedge ring_clk);
+        while (ring_await) @(posedge ring_clk);
+        if (n % 2 == 0) begin
+          if (!ring_got || ring_reply[51:50] != RING_DONE || ring_reply[31:0] !== 32'h0000_0000)
+            fail($sformatf("ERROR_MASK read arriving %0.1f ns after rst_n rose: reply %h, expected status 0 and 0",
+                           8.0 - 1.5 * real'(n), ring_reply));
+        end else begin
+          if (!ring_got || (ring_reply[51:50] != RING_DONE && ring_reply[51:50] != RING_IN_RESET)
+              || ring_reply[31:0] !== written)
+            fail($sformatf("ERROR_MASK write of %h arriving %0.1f ns after rst_n rose: reply %h",
+                           written, 8.0 - 1.5 * real'(n), ring_reply));
+          else if (ring_reply[51:50] == RING_DONE)
+            model.reg_write(REG_ERROR_MASK, written);
+        end
+        expect_mask(4'(model.reg_read(REG_ERROR_MASK)),
+                    $sformatf("after an access arriving %0.1f ns after rst_n rose", 8.0 - 1.5 * real'(n)));
+      end
+      host_restart_delay = 8;
+      wait_link();
+      traffic(20);
+      quiesce();
+
       // Replay flit 0 and a control flit with a read, sent before a core reset
       // and arriving after it, across the reset and then up to 60 cycles
       // before the guard time ends. Neither may be taken, and the restart
@@ -2576,6 +2756,28 @@
         wait_link();
       end
 
+      // ERROR_MASK writes crossing when a core reset begins: done before it
+      // (status 0) or not at all (status 1), and the mask reads 0 after it.
+      for (int n = 0; n < 4; n++) begin
+        fork
+          begin
+            ring_access(1'b1, REG_ERROR_MASK, 32'hFFFF_FFF0 + 32'(n + 1), status, data, replied);
+            if (!replied)
+              fail("ERROR_MASK write meeting a core reset was not answered");
+            else if (status != RING_DONE && status != RING_IN_RESET)
+              fail($sformatf("ERROR_MASK write meeting a core reset answered with status %0d", status));
+          end
+          begin
+            wait (ring_await);
+            @(posedge ring_clk);
+            #(0.5 + 4.0 * n);
+            pulse_core_reset(1.0 + 3.0 * n);
+          end
+        join
+        wait_link();
+        expect_mask(4'b0000, $sformatf("after a write of %0d met a core reset", n + 1));
+      end
+
       // core reset while a replay is awaited
       host_ignore = 1000;
       prior = requests_seen;
@@ -2732,6 +2934,37 @@
       expect_summary(4'b1101, "after a PHY reset while a replay was awaited");
       set_ready(90, 90, 90);
 
+      // A PHY reset alone keeps ERROR_MASK. The mask hides bits 3, 2 and 0;
+      // a PHY reset in traffic sets bit 1, which STATUS bit 2 then shows.
+      // ERROR_MASK is read in the first ring cycle after phy_rst_n rises.
+      write_mask(32'h0000_000D);
+      expect_mask(4'b1101, "before a PHY reset");
+      expect_summary(4'b1101, "before a PHY reset, bits 3, 2 and 0 masked");
+      prior_gaps = int'(model.regs[REG_SEQ_GAPS]);
+      prior      = requests_seen;
+      traffic(100000);
+      #(60.0 + $urandom_range(100));
+      @(posedge ring_clk);
+      #0.3 drive_phy_rst_n(1'b0);
+      @(posedge ring_clk);
+      ring_post(ring_packet(1'b0, 1'b0, NODE_ID, REG_ERROR_MASK, '0));
+      #2.0 drive_phy_rst_n(1'b1);
+      @(posedge ring_clk);
+      while (ring_await) @(posedge ring_clk);
+      if (!ring_got || ring_reply[51:50] != RING_DONE || ring_reply[31:0] !== 32'h0000_000D)
+        fail($sformatf("ERROR_MASK read arriving 8.0 ns after phy_rst_n rose: reply %h", ring_reply));
+      wait_requests(prior + 1);
+      gen_flits = 0;
+      quiesce();
+      if (int'(model.regs[REG_SEQ_GAPS]) != prior_gaps + 1)
+        fail("PHY reset in traffic with ERROR_MASK set was not predicted as one sequence gap");
+      expect_mask(4'b1101, "after a PHY reset in a run");
+      expect_summary(4'b1111, "after a PHY reset in a run, bits 3, 2 and 0 masked");
+      write_summary(32'h0000_000D);
+      expect_summary(4'b0010, "after bits 3, 2 and 0 were cleared, bits 3, 2 and 0 masked");
+      mask_sweep(4'b0010, "after a PHY reset in a run set bit 1");
+      set_ready(90, 90, 90);
+
       // PHY resets in mid-traffic
       for (int n = 0; n < 16; n++) begin
         traffic(100000);
@@ -3046,6 +3279,8 @@
       error_case(1, 1, FAULT_FLIP);
       malformed_flit();
       expect_summary(4'b1111, "before a ring reset");
+      write_mask(32'h0000_000A);
+      expect_mask(4'b1010, "before a ring reset");
       set_ready(90, 90, 90);
 
       // ring reset with no access
@@ -3056,6 +3291,50 @@
         fail("read in the first ring cycle after a ring reset failed");
       expect_summary(4'b1111, "after a ring reset");
 
+      // A ring reset alone keeps ERROR_MASK: read, then written, in the
+      // first ring cycle after a ring reset.
+      drive_ring_rst_n(1'b0);
+      #25.0 drive_ring_rst_n(1'b1);
+      ring_access(1'b0, REG_ERROR_MASK, '0, status, data, replied, 2);
+      if (!replied || status != RING_DONE || data !== 32'h0000_000A)
+        fail($sformatf("ERROR_MASK read in the first ring cycle after a ring reset: status %0d, data %h, expected 0 and %h",
+                       status, data, 32'h0000_000A));
+      drive_ring_rst_n(1'b0);
+      #25.0 drive_ring_rst_n(1'b1);
+      ring_access(1'b1, REG_ERROR_MASK, 32'h5555_5555, status, data, replied, 2);
+      if (!replied || status != RING_DONE || data !== 32'h5555_5555)
+        fail($sformatf("ERROR_MASK write in the first ring cycle after a ring reset: status %0d, data %h",
+                       status, data));
+      if (replied && status == RING_DONE) model.reg_write(REG_ERROR_MASK, 32'h5555_5555);
+      expect_mask(4'b0101, "after a write in the first ring cycle after a ring reset");
+      expect_summary(4'b1111, "after ring resets, bits 2 and 0 masked");
+
+      // ring resets aborting writes of ERROR_MASK; a write that had reached
+      // the core may have been done, so the mask holds its old or new bits
+      for (int n = 0; n < 4; n++) begin
+        logic [3:0]  old_mask;
+        logic [31:0] written;
+        old_mask = 4'(model.reg_read(REG_ERROR_MASK));
+        written  = {28'($urandom()), ~old_mask};
+        fork
+          ring_access(1'b1, REG_ERROR_MASK, written, status, data, replied);
+          begin
+            wait (ring_await);
+            repeat (1 + n) @(posedge ring_clk);
+            #0.1 drive_ring_rst_n(1'b0);
+            #(15.0 + 3.0 * n) drive_ring_rst_n(1'b1);
+          end
+        join
+        repeat (24) @(posedge ring_clk);
+        reg_read(REG_ERROR_MASK, data);
+        if ((data !== 32'(old_mask) && data !== 32'(written[3:0])) ||
+            (replied && status == RING_DONE && data !== 32'(written[3:0])))
+          fail($sformatf("ERROR_MASK %h after an aborted write of %h over %h", data, written, old_mask));
+        model.reg_write(REG_ERROR_MASK, data);
+        expect_summary(4'b1111, "after a ring reset aborted a write of ERROR_MASK");
+      end
+      write_mask(32'h0000_0006);
+
       // ring reset aborting an access in flight
       for (int n = 0; n < 6; n++) begin
         fork
@@ -3292,6 +3571,9 @@
       wait_cycles(100);
       pulse_core_reset(3.0);
       wait_link();
+      // ERROR_MASK kept by the PHY and ring resets below, cleared by the
+      // core reset in capture mode
+      write_mask(32'h0000_0005);
       traffic(100);
       wait_cycles(60);
       pulse_phy_reset(4.0);
