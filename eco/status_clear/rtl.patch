--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -355,6 +355,7 @@
 
   access_t     access_state;
   logic        clear_request;
+  logic        snapshot_fresh;
   logic [4:0]  clear_bits;
   logic        trace_request_reg;
   logic [31:0] trace_hold;
@@ -392,7 +393,7 @@
             access_state <= ACCESS_IDLE;
           end else if (!clear_request && !clear_ack_sync) begin
             clear_request <= 1'b1;
-          end else if (clear_request && clear_ack_sync) begin
+          end else if (clear_request && clear_ack_sync && status_take && snapshot_fresh) begin
             clear_request <= 1'b0;
             apb_pready <= 1'b1;
             apb_pslverr <= 1'b0;
@@ -423,6 +424,15 @@
     end
   end
 
+  // a clear waits for a snapshot requested after its acknowledge
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      snapshot_fresh <= 1'b0;
+    end else begin
+      snapshot_fresh <= clear_request && clear_ack_sync && (snapshot_fresh || !status_request);
+    end
+  end
+
   // the mask is loaded with the request and holds until the next one
   always_ff @(posedge pclk) begin
     if (access_state == ACCESS_CLEAR && !clear_request && !clear_ack_sync) begin
