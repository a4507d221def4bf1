--- rtl/dlrx_regs.sv
+++ rtl/dlrx_regs.sv
@@ -34,6 +34,7 @@
   localparam logic [7:0]  ADDRESS_STATUS         = 8'h02;
   localparam logic [7:0]  ADDRESS_SCRATCH        = 8'h03;
   localparam logic [7:0]  ADDRESS_FIRST_COUNTER  = 8'h04;
+  localparam logic [7:0]  ADDRESS_ERROR_SUMMARY  = 8'h0C;
 
   localparam logic [31:0] ID_VALUE               = 32'h444C_5258;
   localparam logic [15:0] REPLAY_TIMEOUT_RESET   = 16'h0200;
@@ -49,6 +50,9 @@
   logic [COUNTERS-1:0][2:0]    counter_increment;
   logic [COUNTERS-1:0][31:0]   counter;
   logic [COUNTERS-1:0]         counter_clear;
+  logic [3:0]                  error_event;
+  logic [3:0]                  error_clear;
+  logic [3:0]                  error_summary;
   logic                        register_write;
   logic                        register_found;
   logic                        access_no_register;
@@ -115,6 +119,23 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Error summary
+  // ---------------------------------------------------------------------------
+
+  // The bits take the registered events that the counters add, so a bit is
+  // set at the edge at which its counter takes the event, whatever the count.
+  assign error_event = {counter_increment[4][0], counter_increment[3][0], counter_increment[1][0], counter_increment[0][0]};
+  assign error_clear = (register_write && access_address == ADDRESS_ERROR_SUMMARY) ? access_write_data[3:0] : 4'h0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n) begin
+      error_summary <= '0;
+    end else begin
+      error_summary <= (error_summary & ~error_clear) | error_event;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Access
   // ---------------------------------------------------------------------------
 
@@ -124,7 +145,7 @@
     case (access_address)
       ADDRESS_ID:             register_value = ID_VALUE;
       ADDRESS_REPLAY_TIMEOUT: register_value = {16'h0000, replay_timeout_value};
-      ADDRESS_STATUS:         register_value = {4'h0, status_expected_seq, 14'h0000, status_restart, status_discarding};
+      ADDRESS_STATUS:         register_value = {4'h0, status_expected_seq, 13'h0000, |error_summary, status_restart, status_discarding};
       ADDRESS_SCRATCH:        register_value = scratch;
       8'h04:                  register_value = counter[0];
       8'h05:                  register_value = counter[1];
@@ -134,6 +155,7 @@
       8'h09:                  register_value = counter[5];
       8'h0A:                  register_value = counter[6];
       8'h0B:                  register_value = counter[7];
+      ADDRESS_ERROR_SUMMARY:  register_value = {28'h0000000, error_summary};
       default:                register_found = 1'b0;
     endcase
   end
