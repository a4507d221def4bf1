--- rtl/dlrx_regs.sv
+++ rtl/dlrx_regs.sv
@@ -36,6 +36,7 @@
   localparam logic [7:0]  ADDRESS_SCRATCH        = 8'h03;
   localparam logic [7:0]  ADDRESS_FIRST_COUNTER  = 8'h04;
   localparam logic [7:0]  ADDRESS_ERROR_SUMMARY  = 8'h0C;
+  localparam logic [7:0]  ADDRESS_ERROR_MASK     = 8'h0D;
 
   localparam logic [31:0] ID_VALUE               = 32'h444C_5258;
   localparam logic [15:0] REPLAY_TIMEOUT_RESET   = 16'h0200;
@@ -54,6 +55,7 @@
   logic [3:0]                  error_event;
   logic [3:0]                  error_clear;
   logic [3:0]                  error_summary;
+  logic [3:0]                  error_mask;
   logic                        register_write;
   logic                        register_found;
   logic                        access_no_register;
@@ -206,6 +208,25 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Error mask
+  // ---------------------------------------------------------------------------
+
+  // The mask stays on the free clock. Release 1.4 adds it on spare flops of
+  // release 1.3's layout, and no clock gate there opens for both the reset
+  // and a write of this address.
+  logic error_mask_write;
+
+  assign error_mask_write = register_write && access_address == ADDRESS_ERROR_MASK;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      error_mask <= '0;
+    end else if (error_mask_write) begin
+      error_mask <= access_write_data[3:0];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Access
   // ---------------------------------------------------------------------------
 
@@ -215,7 +236,7 @@
     case (access_address)
       ADDRESS_ID:             register_value = ID_VALUE;
       ADDRESS_REPLAY_TIMEOUT: register_value = {16'h0000, replay_timeout_value};
-      ADDRESS_STATUS:         register_value = {4'h0, status_expected_seq, 13'h0000, |error_summary, status_restart, status_discarding};
+      ADDRESS_STATUS:         register_value = {4'h0, status_expected_seq, 13'h0000, |(error_summary & ~error_mask), status_restart, status_discarding};
       ADDRESS_SCRATCH:        register_value = scratch;
       8'h04:                  register_value = counter[0];
       8'h05:                  register_value = counter[1];
@@ -226,6 +247,7 @@
       8'h0A:                  register_value = counter[6];
       8'h0B:                  register_value = counter[7];
       ADDRESS_ERROR_SUMMARY:  register_value = {28'h0000000, error_summary};
+      ADDRESS_ERROR_MASK:     register_value = {28'h0000000, error_mask};
       default:                register_found = 1'b0;
     endcase
   end
