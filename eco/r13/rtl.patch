--- a/rtl/ptpm.sv
+++ b/rtl/ptpm.sv
@@ -118,6 +118,7 @@
   logic [3:0]        port_enable;
   logic [3:0]        slot_valid;
   logic [3:0][7:0]   slot_domain;
+  logic [3:0]        slot_clear;
   logic [3:0]        residence_enable;
   logic [3:0][1:0]   upstream;
   logic [3:0][1:0]   partner;
@@ -271,6 +272,7 @@
   ) u_dms_table (
     .clk         (clk_core),
     .reset       (reset_dms),
+    .clear_slot  (slot_clear),
     .write       (dms_write),
     .write_port  (dms_write_port),
     .write_slot  (dms_write_slot),
@@ -359,6 +361,7 @@
     .port_enable      (port_enable),
     .slot_valid       (slot_valid),
     .slot_domain      (slot_domain),
+    .slot_clear       (slot_clear),
     .residence_enable (residence_enable),
     .upstream         (upstream),
     .partner          (partner),
--- a/rtl/ptpm_dms_table.sv
+++ b/rtl/ptpm_dms_table.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic                        clk,
   input  logic                        reset,
+  input  logic [3:0]                  clear_slot,
 
   input  logic [LANES-1:0]            write,
   input  logic [LANES-1:0][1:0]       write_port,
@@ -45,7 +46,7 @@
     end
 
     always_ff @(posedge clk) begin
-      if (reset) begin
+      if (reset | clear_slot[e % 4]) begin
         valid[e] <= 1'b0;
       end else if (|hit) begin
         valid[e] <= 1'b1;
--- a/rtl/ptpm_host.sv
+++ b/rtl/ptpm_host.sv
@@ -26,6 +26,7 @@
   output logic [3:0]                  port_enable,
   output logic [3:0]                  slot_valid,
   output logic [3:0][7:0]             slot_domain,
+  output logic [3:0]                  slot_clear,
   output logic [3:0]                  residence_enable,
   output logic [3:0][1:0]             upstream,
   output logic [3:0][1:0]             partner,
@@ -232,6 +233,7 @@
     .port_enable      (port_enable),
     .slot_valid       (slot_valid),
     .slot_domain      (slot_domain),
+    .slot_clear       (slot_clear),
     .residence_enable (residence_enable),
     .upstream         (upstream),
     .partner          (partner),
--- a/rtl/ptpm_host_receiver.sv
+++ b/rtl/ptpm_host_receiver.sv
@@ -24,6 +24,7 @@
   logic       accept;
   logic       packet_open;
   logic       discard;
+  logic       cut_armed;
   logic [7:0] header_opcode;
   logic [7:0] header_tag;
 
@@ -51,7 +52,7 @@
     if (host_reset) begin
       packet_open <= 1'b0;
       discard     <= 1'b0;
-      cut_pending <= 1'b0;
+      cut_armed   <= 1'b0;
     end
     else begin
       if (accept)
@@ -59,14 +60,18 @@
       if (accept & cfg_tlast)
         discard <= 1'b0;
       if (cut_sent)
-        cut_pending <= 1'b0;
+        cut_armed <= 1'b0;
       if (core_reset & packet_open) begin
-        discard     <= 1'b1;
-        cut_pending <= 1'b1;
+        discard   <= 1'b1;
+        cut_armed <= 1'b1;
       end
     end
   end
 
+  // The cut report waits for the packet's tlast, so that it answers the whole
+  // packet once, whatever further core resets come during the discard
+  assign cut_pending = cut_armed & ~discard;
+
   // Header fields
   always_ff @(posedge clk) begin
     if (accept & ~packet_open) begin
@@ -77,7 +82,7 @@
 
   // Cut report fields
   always_ff @(posedge clk) begin
-    if (core_reset & packet_open & ~cut_pending) begin
+    if (core_reset & packet_open & ~cut_armed) begin
       cut_opcode <= header_opcode;
       cut_tag    <= header_tag;
     end
--- a/rtl/ptpm_host_registers.sv
+++ b/rtl/ptpm_host_registers.sv
@@ -21,6 +21,7 @@
   output logic [3:0]                  port_enable,
   output logic [3:0]                  slot_valid,
   output logic [3:0][7:0]             slot_domain,
+  output logic [3:0]                  slot_clear,
   output logic [3:0]                  residence_enable,
   output logic [3:0][1:0]             upstream,
   output logic [3:0][1:0]             partner,
@@ -106,6 +107,17 @@
     end
   end
 
+  // A slot given another domain, or made valid or invalid, drops the d_ms
+  // entries of its old domain at every port
+  always_ff @(posedge clk) begin
+    if (reset)
+      slot_clear <= 4'd0;
+    else
+      for (int i = 0; i < 4; i++)
+        slot_clear[i] <= write & select_slots &
+                         (write_data[16 * i +: 9] != {slot_valid[i], slot_domain[i]});
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       residence_enable <= 4'd0;
--- a/rtl/ptpm_host_sender.sv
+++ b/rtl/ptpm_host_sender.sv
@@ -26,6 +26,10 @@
   localparam logic [7:0]  STATUS_CUT = 8'h03;
   localparam logic [63:0] ABORT_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
 
+  // Every word of a complete report has all bytes kept, since a read can
+  // return any 64-bit value. The abort word alone keeps none.
+  localparam logic [7:0]  ABORT_KEEP = 8'h00;
+
   logic load;
   logic abort_sent;
   logic packet_open;
@@ -82,7 +86,7 @@
     end
     else if (abort_sent) begin
       rpt_tlast <= 1'b1;
-      rpt_tkeep <= 8'hFF;
+      rpt_tkeep <= ABORT_KEEP;
       rpt_tdata <= ABORT_WORD;
     end
     else if (cut_sent) begin
