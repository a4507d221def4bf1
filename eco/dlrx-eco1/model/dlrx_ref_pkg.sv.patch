# ---------------------------------------------------------------------------
# dlrx_ref_pkg.sv.patch  ERROR_SUMMARY and STATUS bit 2 in the model
# ---------------------------------------------------------------------------
--- model/dlrx_ref_pkg.sv
+++ model/dlrx_ref_pkg.sv
@@ -50,7 +50,13 @@
   localparam logic [7:0]  REG_GOOD_FLITS      = 8'h09;
   localparam logic [7:0]  REG_READ_COMMANDS   = 8'h0A;
   localparam logic [7:0]  REG_WRITE_COMMANDS  = 8'h0B;
-  localparam int          NUM_REGS            = 12;
+  localparam logic [7:0]  REG_ERROR_SUMMARY   = 8'h0C;
+  localparam int          NUM_REGS            = 13;
+
+  // counter behind each ERROR_SUMMARY bit
+  localparam int          SUMMARY_BITS        = 4;
+  localparam logic [7:0]  SUMMARY_COUNTER [SUMMARY_BITS] =
+    '{REG_CRC_ERRORS, REG_SEQ_GAPS, REG_PROTOCOL_ERRORS, REG_OVERRUNS};
 
   localparam logic [31:0] ID_VALUE            = 32'h444C_5258;
   localparam logic [15:0] TIMEOUT_RESET       = 16'h0200;
@@ -73,6 +79,7 @@
       REG_GOOD_FLITS:      return "GOOD_FLITS";
       REG_READ_COMMANDS:   return "READ_COMMANDS";
       REG_WRITE_COMMANDS:  return "WRITE_COMMANDS";
+      REG_ERROR_SUMMARY:   return "ERROR_SUMMARY";
       default:             return $sformatf("8'h%02h", address);
     endcase
   endfunction
@@ -257,6 +264,11 @@
     logic [15:0]                timeout;
     logic [31:0]                scratch;
 
+    // An ERROR_SUMMARY bit is 1 while its counter's tally has passed the
+    // tally at the bit's last clear. Tallies are rewound with withdrawn
+    // events, so the bit follows a rewind too.
+    logic [SUMMARY_BITS-1:0][31:0] clear_tally;
+
     int        ack_q[$];
     seq_t      replay_q[$];
     seq_t      proto_q[$];
@@ -289,6 +301,7 @@
       regs        = '0;
       timeout     = TIMEOUT_RESET;
       scratch     = '0;
+      clear_tally = '0;
       accepted_at = 0;
       guard_end   = '1;
       history.delete();
@@ -628,10 +641,22 @@
         s.beats--;
       end
       s = target;
+
+      // A clear after the target state still holds once its events are gone.
+      for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
+        if (clear_tally[bit_index] > s.tally[SUMMARY_COUNTER[bit_index]])
+          clear_tally[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]];
       return ok;
     endfunction
 
     // -- registers -----------------------------------------------------------
+    function logic [SUMMARY_BITS-1:0] error_summary();
+      logic [SUMMARY_BITS-1:0] bits;
+      for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
+        bits[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]] > clear_tally[bit_index];
+      return bits;
+    endfunction
+
     function logic [1:0] reg_status(logic [7:0] address);
       return (address < NUM_REGS) ? RING_DONE : RING_NO_REGISTER;
     endfunction
@@ -640,8 +665,10 @@
       case (address)
         REG_ID:             return ID_VALUE;
         REG_REPLAY_TIMEOUT: return {16'h0000, timeout};
-        REG_STATUS:         return {4'h0, s.count, 14'h0000, s.restart, s.mode != RX_FLITS};
+        REG_STATUS:         return {4'h0, s.count, 13'h0000, |error_summary(), s.restart,
+                                    s.mode != RX_FLITS};
         REG_SCRATCH:        return scratch;
+        REG_ERROR_SUMMARY:  return 32'(error_summary());
         default:            return (address < NUM_REGS) ? regs[address] : '0;
       endcase
     endfunction
@@ -650,6 +677,9 @@
       case (address)
         REG_REPLAY_TIMEOUT: timeout = data[15:0];
         REG_SCRATCH:        scratch = data;
+        REG_ERROR_SUMMARY:
+          for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
+            if (data[bit_index]) clear_tally[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]];
         default: if (address >= REG_CRC_ERRORS && address < NUM_REGS) regs[address] = '0;
       endcase
     endfunction
