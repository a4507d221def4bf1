# ---------------------------------------------------------------------------
# dlrx_tb.sv.patch  testbench checks of ERROR_SUMMARY and STATUS bit 2
# ---------------------------------------------------------------------------
--- tb/dlrx_tb.sv
+++ tb/dlrx_tb.sv
@@ -1130,6 +1130,53 @@
                        host_cmd_credit));
     endtask
 
+    // error summary
+    task write_summary(logic [31:0] data);
+      logic [1:0]  status;
+      logic [31:0] rdata;
+      bit          replied;
+      ring_access(1'b1, REG_ERROR_SUMMARY, data, status, rdata, replied);
+      if (!replied || status !== RING_DONE || rdata !== data)
+        fail($sformatf("write of %h to ERROR_SUMMARY answered with status %0d and data %h",
+                       data, status, rdata));
+      model.reg_write(REG_ERROR_SUMMARY, data);
+    endtask
+
+    task expect_summary(logic [3:0] bits, string when);
+      logic [31:0] data;
+      logic [31:0] expected;
+      reg_read(REG_ERROR_SUMMARY, data);
+      expected = model.reg_read(REG_ERROR_SUMMARY);
+      if (data !== 32'(bits) || expected !== 32'(bits))
+        fail($sformatf("ERROR_SUMMARY reads %h %s, expected %h (model %h)", data, when, 32'(bits),
+                       expected));
+      reg_read(REG_STATUS, data);
+      expected = model.reg_read(REG_STATUS);
+      if (data[2] !== (|bits) || expected[2] !== (|bits))
+        fail($sformatf("STATUS bit 2 reads %b %s, expected %b (model %b)", data[2], when, |bits,
+                       expected[2]));
+    endtask
+
+    // A write of 0 and one of bits 31:4, then one bit cleared at a time.
+    task clear_summary_bits(logic [3:0] bits, string when);
+      write_summary(32'h0000_0000);
+      expect_summary(bits, {when, ", then a write of 0"});
+      write_summary(32'hFFFF_FFF0);
+      expect_summary(bits, {when, ", then a write of bits 31:4"});
+      for (int bit_index = 0; bit_index < 4; bit_index++) begin
+        write_summary(32'h1 << bit_index);
+        bits[bit_index] = 1'b0;
+        expect_summary(bits, $sformatf("%s, then a clear of bit %0d", when, bit_index));
+      end
+      write_summary(32'h0000_000F);
+      expect_summary(4'b0000, {when, ", then a second clear of every bit"});
+    endtask
+
+    task malformed_flit();
+      void'(build_run(make_cmd(OP_UNKNOWN, 1'b0, 8'($urandom()), random_address()), '0, 0));
+      quiesce();
+    endtask
+
     task power_up(bit from_unknown = 1'b0, bit link = 1'b1);
       // Resets fall before the first clock edge, or after 5 ns of clocks on an
       // unknown state for the four-state run.
@@ -1400,6 +1447,22 @@
       traffic(40);
       quiesce();
 
+      // ERROR_SUMMARY bits of runs failed by CRC and by a sequence gap
+      expect_summary(4'b0000, "after power-up");
+      error_case(2, 2, FAULT_FLIP);
+      expect_summary(4'b0001, "after a run failed by CRC");
+      error_case(1, 1, FAULT_SEQ);
+      expect_summary(4'b0011, "after a run failed by a sequence gap");
+      write_summary(32'h0000_0001);
+      expect_summary(4'b0010, "after bit 0 was cleared");
+      error_case(3, 3, FAULT_FLIP);
+      expect_summary(4'b0011, "after a second run failed by CRC");
+      write_summary(32'h0000_0002);
+      expect_summary(4'b0001, "after bit 1 was cleared");
+      error_case(0, 0, FAULT_SEQ);
+      expect_summary(4'b0011, "after a second run failed by a sequence gap");
+      clear_summary_bits(4'b0011, "after runs failed by CRC and by a gap");
+
       // CRC errors and losses at every position of runs of each length
       for (int runlen = 0; runlen <= MAX_RUNLEN; runlen++) begin
         for (int position = 0; position <= runlen; position++) begin
@@ -1470,6 +1533,27 @@
         if (replay_flits == prior) fail("replay flit with another number was not sent");
       end
 
+      // The same after runs of one to four data flits, each case 1/16 of a
+      // clk period later against phy_clk. The flit is dropped, fails no run
+      // and sets no ERROR_SUMMARY bit.
+      write_summary(32'h0000_000F);
+      prior_stray    = model.stray_replays;
+      prior_requests = requests_seen;
+      for (int n = 0; n < 16; n++) begin
+        phy_shift = ps(clk_period / 16.0 + 0.003);
+        void'(build_write_run(1 + n % 4));
+        host_bogus_at = build_random_run();
+        void'(build_random_run());
+        quiesce();
+      end
+      if (model.stray_replays != prior_stray + 16)
+        fail($sformatf("%0d replay flits with another number dropped at control positions, expected 16",
+                       model.stray_replays - prior_stray));
+      if (requests_seen != prior_requests)
+        fail($sformatf("%0d replay requests after replay flits with another number at control positions",
+                       requests_seen - prior_requests));
+      expect_summary(4'b0000, "after replay flits with another number at control positions");
+
       // Replay flit with another number in place of the second data flit of
       // a two-write run, then a control flit for one write that closes the
       // run over the first. Each case moves on by 32 slots, so the eight
@@ -1517,6 +1601,12 @@
       void'(build_write_run(2));
       add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
       wait_requests(prior + 1);
+      // The failed run sets ERROR_SUMMARY bit 0. It is cleared so that STATUS
+      // bit 2 reads 0 again below.
+      reg_read(REG_STATUS, status);
+      if (status[2] !== 1'b1)
+        fail($sformatf("STATUS %h while discarding after a run failed by CRC, bit 2 low", status));
+      write_summary(32'h0000_000F);
       reg_read(REG_STATUS, status);
       if (status !== {4'h0, 12'(host_acked), 14'h0000, 2'b01})
         fail($sformatf("STATUS %h while discarding, expected %h", status,
@@ -1595,6 +1685,17 @@
       traffic(40);
       quiesce();
 
+      // ERROR_SUMMARY bit 2 of a malformed control flit
+      malformed_flit();
+      expect_summary(4'b0100, "after a malformed control flit");
+      error_case(1, 1, FAULT_FLIP);
+      error_case(2, 2, FAULT_SEQ);
+      write_summary(32'h0000_0004);
+      expect_summary(4'b0011, "after bit 2 was cleared");
+      malformed_flit();
+      expect_summary(4'b0111, "after a second malformed control flit");
+      clear_summary_bits(4'b0111, "after malformed control flits");
+
       // each kind of malformed control flit, each followed by ordinary runs
       for (int round = 0; round < 3; round++) begin
         read_cmd  = make_cmd(OP_READ,    1'b0, 8'($urandom()), random_address());
@@ -1667,14 +1768,25 @@
         reg_write(8'(address), $urandom());
         reg_expect(8'(address));
       end
+
+      // ERROR_SUMMARY at 8'h0C answers with status 0, and bits 31:4 read 0
+      malformed_flit();
+      reg_read(REG_ERROR_SUMMARY, data);
+      if (data !== model.reg_read(REG_ERROR_SUMMARY) || data[31:4] !== 28'h0)
+        fail($sformatf("ERROR_SUMMARY reads %h, expected %h", data, model.reg_read(REG_ERROR_SUMMARY)));
+      write_summary(32'hFFFF_FFFB);
+      expect_summary(4'b0100, "after a write of every bit but bit 2");
+      write_summary(32'hFFFF_FFFF);
+      expect_summary(4'b0000, "after a write of every bit");
+
       for (int n = 0; n < 12; n++) begin
         case (n)
-          0: address = 8'h0C;
+          0: address = 8'h0D;
           1: address = 8'h0F;
           2: address = 8'h10;
           3: address = 8'h80;
           4: address = 8'hFF;
-          default: address = 8'($urandom_range(12, 255));
+          default: address = 8'($urandom_range(NUM_REGS, 255));
         endcase
         reg_read(address, data, RING_NO_REGISTER);
         reg_write(address, $urandom(), RING_NO_REGISTER);
@@ -1829,6 +1941,9 @@
       set_ready(100, 100, 100);
       quiesce();
       check_credits();
+      expect_summary(4'b1000, "after a staging overrun");
+      write_summary(32'h0000_0008);
+      expect_summary(4'b0000, "after bit 3 was cleared");
 
       // full write queue and 256 slots
       set_ready(100, 0, 0);
@@ -1859,6 +1974,7 @@
       set_ready(100, 30, 100);
       quiesce();
       check_credits();
+      expect_summary(4'b1000, "after a slot overrun");
 
       // write queue near full and popped once every few cycles, two writes a
       // flit, so the second write of an entry waits while later entries queue
@@ -1910,9 +2026,21 @@
       end
 
       // an overrun in runs that fail by CRC, by a gap, or are cut by a replay flit
+      expect_summary(4'b1000, "after replay flits at data positions with every slot in use");
+      write_summary(32'h0000_0008);
       overrun_run(END_CRC);
+      expect_summary(4'b1001, "after an overrun in a run failed by CRC");
+      write_summary(32'h0000_0008);
       overrun_run(END_GAP);
+      expect_summary(4'b1011, "after an overrun in a run failed by a gap");
+      write_summary(32'h0000_0008);
       overrun_run(END_REPLAY);
+      expect_summary(4'b1011, "after an overrun in a run cut by a replay flit");
+
+      // every bit set, then cleared one at a time
+      malformed_flit();
+      expect_summary(4'b1111, "after a malformed control flit");
+      clear_summary_bits(4'b1111, "after each kind of event");
 
       // long stalls with the host keeping to its credits
       set_profile(50, 40, 50);
@@ -2022,6 +2150,17 @@
       set_ready(100, 100, 100);
       quiesce();
 
+      // a core reset clears ERROR_SUMMARY
+      write_summary(32'h0000_000F);
+      overrun_run(END_CRC);
+      error_case(1, 1, FAULT_SEQ);
+      malformed_flit();
+      expect_summary(4'b1111, "before a core reset");
+      pulse_core_reset(3.0);
+      wait_cycles(100);
+      expect_summary(4'b0000, "during the link restart after a core reset");
+      wait_link();
+
       // ring accesses during a core reset, then one in the first ring cycle
       // after the reset ends, at several phases of the release
       reg_write(REG_SCRATCH, 32'hC0DE_0001);
@@ -2034,6 +2173,8 @@
           reg_write(REG_SCRATCH, 32'h5555_AAAA, RING_IN_RESET);
           reg_read(REG_SCRATCH, data, RING_IN_RESET);
           reg_write(REG_REPLAY_TIMEOUT, 32'h0000_0010, RING_IN_RESET);
+          reg_read(REG_ERROR_SUMMARY, data, RING_IN_RESET);
+          reg_write(REG_ERROR_SUMMARY, 32'h0000_000F, RING_IN_RESET);
         end
         @(posedge ring_clk);
         ring_post(ring_packet(1'b0, 1'b0, NODE_ID, REG_STATUS, '0));
@@ -2251,6 +2392,7 @@
 
     task run_reset_phy();
       int  prior;
+      int  prior_gaps;
       real width;
 
       watchdog_ns = 40000.0;
@@ -2260,6 +2402,40 @@
       reg_write(REG_SCRATCH, $urandom());
       set_timeout(384);
 
+      // A PHY reset in a run sets ERROR_SUMMARY bit 1 and keeps the others.
+      overrun_run(END_CRC);
+      malformed_flit();
+      expect_summary(4'b1101, "before a PHY reset");
+      prior_gaps = int'(model.regs[REG_SEQ_GAPS]);
+      prior      = requests_seen;
+      traffic(100000);
+      #(60.0 + $urandom_range(100));
+      pulse_phy_reset(2.0);
+      wait_requests(prior + 1);
+      gen_flits = 0;
+      quiesce();
+      if (int'(model.regs[REG_SEQ_GAPS]) != prior_gaps + 1)
+        fail("PHY reset in traffic was not predicted as one sequence gap");
+      expect_summary(4'b1111, "after a PHY reset in a run");
+
+      // A PHY reset while a replay is awaited counts no gap.
+      write_summary(32'h0000_0002);
+      prior_gaps  = int'(model.regs[REG_SEQ_GAPS]);
+      prior       = requests_seen;
+      host_ignore = 1;
+      void'(build_write_run(2));
+      add_fault(build_random_run(), FAULT_FLIP, $urandom_range(511));
+      wait_requests(prior + 1);
+      wait_cycles(20);
+      pulse_phy_reset(2.0);
+      wait_requests(prior + 2);
+      host_ignore = 0;
+      quiesce();
+      if (int'(model.regs[REG_SEQ_GAPS]) != prior_gaps)
+        fail("PHY reset while a replay was awaited was predicted as a sequence gap");
+      expect_summary(4'b1101, "after a PHY reset while a replay was awaited");
+      set_ready(90, 90, 90);
+
       // PHY resets in mid-traffic
       for (int n = 0; n < 16; n++) begin
         traffic(100000);
@@ -2317,12 +2493,20 @@
       traffic(200);
       quiesce();
 
+      // every ERROR_SUMMARY bit set ahead of the ring resets
+      overrun_run(END_GAP);
+      error_case(1, 1, FAULT_FLIP);
+      malformed_flit();
+      expect_summary(4'b1111, "before a ring reset");
+      set_ready(90, 90, 90);
+
       // ring reset with no access
       drive_ring_rst_n(1'b0);
       #25.0 drive_ring_rst_n(1'b1);
       ring_access(1'b0, REG_SCRATCH, '0, status, data, replied, 2);
       if (!replied || status != RING_DONE || data !== model.reg_read(REG_SCRATCH))
         fail("read in the first ring cycle after a ring reset failed");
+      expect_summary(4'b1111, "after a ring reset");
 
       // ring reset aborting an access in flight
       for (int n = 0; n < 6; n++) begin
