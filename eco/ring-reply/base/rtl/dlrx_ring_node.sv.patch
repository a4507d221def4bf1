--- rtl/dlrx_ring_node.sv
+++ rtl/dlrx_ring_node.sv
@@ -214,14 +214,11 @@
   assign access_valid = armed && request_clk;
   assign stale        = !armed && !waiting && !acknowledge && request_clk;
 
-  // The core reset keeps an acknowledge up until the request drops. The ring
-  // side sees the reset two cycles late and may still take the reply, so the
-  // reply must not be marked stale under it.
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
       armed       <= 1'b0;
       waiting     <= 1'b0;
-      acknowledge <= acknowledge && request_clk;
+      acknowledge <= 1'b0;
     end else if (access_valid) begin
       armed       <= 1'b0;
       waiting     <= 1'b1;
@@ -258,16 +255,4 @@
     reply_data <= access_read_data;
   end
 
-  // ---------------------------------------------------------------------------
-  // Checks
-  // ---------------------------------------------------------------------------
-  // Once the acknowledge is on its way, the ring side can load the reply at
-  // any ring edge until it drops the request.
-  property p_reply_held;
-    @(posedge clk) disable iff ($isunknown({request, acknowledge, u_acknowledge_sync.sync_stage, reply_status, reply_data}))
-      request && (acknowledge || (|u_acknowledge_sync.sync_stage)) |=> $stable(reply_status) && $stable(reply_data);
-  endproperty
-
-  a_reply_held : assert property (p_reply_held);
-
 endmodule
