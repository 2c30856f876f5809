--- a/rtl/ptpm_host_receiver.sv
+++ b/rtl/ptpm_host_receiver.sv
@@ -25,6 +25,7 @@
   logic       packet_open;
   logic       discard;
   logic       cut_armed;
+  logic       cut_waits;
   logic [7:0] header_opcode;
   logic [7:0] header_tag;
 
@@ -34,8 +35,13 @@
 
   // reset_asserted comes straight from the synchronizers, whose outputs fall
   // as soon as a reset pin does, so ready drops at the first host edge after.
+  // A cut packet's report waits here alone, so ready is low from the cut
+  // packet's tlast until the sender takes the report; with the report bus free
+  // it is taken in the cycle after tlast, and ready is low for that one cycle.
+  assign cut_waits = cut_armed & ~cut_sent & (~discard | (accept & cfg_tlast));
+
   always_ff @(posedge clk) begin
-    cfg_tready <= ~reset_asserted & ~host_reset & ~core_reset & core_ready & ~fifo_full_next;
+    cfg_tready <= ~reset_asserted & ~host_reset & ~core_reset & core_ready & ~fifo_full_next & ~cut_waits;
   end
 
   assign accept     = cfg_tvalid & cfg_tready;
