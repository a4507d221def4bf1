# ---------------------------------------------------------------------------
# dlrx_ref_pkg.sv.patch  ERROR_MASK and the masked STATUS bit 2 in the model
# ---------------------------------------------------------------------------
--- model/dlrx_ref_pkg.sv
+++ model/dlrx_ref_pkg.sv
@@ -51,7 +51,8 @@
   localparam logic [7:0]  REG_READ_COMMANDS   = 8'h0A;
   localparam logic [7:0]  REG_WRITE_COMMANDS  = 8'h0B;
   localparam logic [7:0]  REG_ERROR_SUMMARY   = 8'h0C;
-  localparam int          NUM_REGS            = 13;
+  localparam logic [7:0]  REG_ERROR_MASK      = 8'h0D;
+  localparam int          NUM_REGS            = 14;
 
   // counter behind each ERROR_SUMMARY bit
   localparam int          SUMMARY_BITS        = 4;
@@ -80,6 +81,7 @@
       REG_READ_COMMANDS:   return "READ_COMMANDS";
       REG_WRITE_COMMANDS:  return "WRITE_COMMANDS";
       REG_ERROR_SUMMARY:   return "ERROR_SUMMARY";
+      REG_ERROR_MASK:      return "ERROR_MASK";
       default:             return $sformatf("8'h%02h", address);
     endcase
   endfunction
@@ -269,6 +271,11 @@
     // events, so the bit follows a rewind too.
     logic [SUMMARY_BITS-1:0][31:0] clear_tally;
 
+    // ERROR_MASK (release 1.4): bit n keeps ERROR_SUMMARY bit n out of
+    // STATUS bit 2 and changes nothing else. rst_n clears it; PHY and ring
+    // resets keep it.
+    logic [SUMMARY_BITS-1:0]       error_mask;
+
     int        ack_q[$];
     seq_t      replay_q[$];
     seq_t      proto_q[$];
@@ -302,6 +309,7 @@
       timeout     = TIMEOUT_RESET;
       scratch     = '0;
       clear_tally = '0;
+      error_mask  = '0;
       accepted_at = 0;
       guard_end   = '1;
       history.delete();
@@ -657,6 +665,11 @@
       return bits;
     endfunction
 
+    // STATUS bit 2: an ERROR_SUMMARY bit at 1 whose ERROR_MASK bit is 0
+    function logic status_error();
+      return |(error_summary() & ~error_mask);
+    endfunction
+
     function logic [1:0] reg_status(logic [7:0] address);
       return (address < NUM_REGS) ? RING_DONE : RING_NO_REGISTER;
     endfunction
@@ -665,10 +678,11 @@
       case (address)
         REG_ID:             return ID_VALUE;
         REG_REPLAY_TIMEOUT: return {16'h0000, timeout};
-        REG_STATUS:         return {4'h0, s.count, 13'h0000, |error_summary(), s.restart,
+        REG_STATUS:         return {4'h0, s.count, 13'h0000, status_error(), s.restart,
                                     s.mode != RX_FLITS};
         REG_SCRATCH:        return scratch;
         REG_ERROR_SUMMARY:  return 32'(error_summary());
+        REG_ERROR_MASK:     return 32'(error_mask);
         default:            return (address < NUM_REGS) ? regs[address] : '0;
       endcase
     endfunction
@@ -680,6 +694,7 @@
         REG_ERROR_SUMMARY:
           for (int bit_index = 0; bit_index < SUMMARY_BITS; bit_index++)
             if (data[bit_index]) clear_tally[bit_index] = s.tally[SUMMARY_COUNTER[bit_index]];
+        REG_ERROR_MASK:     error_mask = data[SUMMARY_BITS-1:0];
         default: if (address >= REG_CRC_ERRORS && address < NUM_REGS) regs[address] = '0;
       endcase
     endfunction
