--- a/rtl/syndrome_store.sv
+++ b/rtl/syndrome_store.sv
@@ -158,12 +158,14 @@
     end
   end
 
-  // words of group n-1 written so far
+  // words of group n-1 that its updates may reach: none while the transfer runs and all 256 once it has
+  // written word 255, so that updates never take the memory's port from the transfer and hold it past
+  // its period
   always_ff @(posedge clk) begin
     if (clear || phase == PHASE_BOUNDARY) begin
       transfer_count <= 9'd0;
-    end else if (transfer_pop) begin
-      transfer_count <= transfer_count + 9'd1;
+    end else if (transfer_pop && transfer_addr[transfer_head] == 8'd255) begin
+      transfer_count <= 9'd256;
     end
   end
 
@@ -356,8 +358,8 @@
     (running && $past(running) && period_group != $past(period_group)) |->
       ($past(phase) == PHASE_DECODE && !transfer_valid[0] && !transfer_valid[1]));
 
-  // transfer words arrive in address order
+  // no transfer word follows word 255
   assert property (@(posedge clk) disable iff ((clear) !== 1'b0)
-    transfer_pop |-> (transfer_count < 9'd256 && {1'b0, transfer_addr[transfer_head]} == transfer_count));
+    transfer_pop |-> transfer_count == 9'd0);
 
 endmodule
--- a/rtl/synstore_sequencer.sv
+++ b/rtl/synstore_sequencer.sv
@@ -100,7 +100,8 @@
     end
   end
 
-  // destination of an update, the newest group waits for its transfer word
+  // destination of an update. The newest group waits for its transfer, which opens no word until it has
+  // written all 256.
   function automatic logic [1:0] route(input logic [1:0] group_class, input logic [7:0] addr, input logic [8:0] written);
     if (group_class == ROUTE_NEWEST && {1'b0, addr} >= written) begin
       return ROUTE_WAIT;
--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -185,6 +185,11 @@
     fill_we && output_active |-> fill_slot != output_slot)
     else $error("block filled before its payload was sent");
 
+  // the output of block n-6 ends inside its period, which bounds the boundary phase at full rate
+  assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
+    period_slot != $past(period_slot) |-> !$past(output_active))
+    else $error("payload still being sent when the next period began");
+
   assert property (@(posedge clk) disable iff ((rst || restart) !== 1'b0)
     flip_valid |-> flip_slot != period_slot && (phase == PHASE_BOUNDARY || flip_slot != drain_slot))
     else $error("flip outside the window");
