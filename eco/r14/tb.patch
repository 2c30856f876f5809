--- a/tb/ptpm_tb.sv
+++ b/tb/ptpm_tb.sv
@@ -2160,6 +2160,99 @@
 
     minus_one_read();
     cut_packet_report();
+    held_cut_reports(1'b0, 3, "held_cut_reports");
+    held_cut_reports(1'b1, 2, "held_cut_reports behind a read");
+  endtask
+
+  // ===========================================================================
+  // Packets cut by core resets while reports wait behind a held rpt_tready
+  // ===========================================================================
+
+  localparam int HELD_STALL_CYCLES = 1000;
+
+  bit held_cut_sent = 1'b0;
+
+  // Words 0 to 2 one by one, a core reset, then after core ready the rest
+  // through tlast; the data words are read headers, as in cut_packet_report
+  task automatic send_cut(input logic [7:0] opcode, input logic [7:0] tag, input int words);
+    logic [63:0] trap;
+    trap = header(OP_READ, TAG_TRAP_A, 8'd0, 10'd0, 8'd0, REG_IDENTITY);
+    send_spaced(header(opcode, tag, 8'd0, 10'd0, 8'd0, 16'd0), 1'b0);
+    send_spaced(trap, 1'b0);
+    send_spaced(trap, 1'b0);
+    pulse_reset(1'b1, 1'b0);
+    wait_ready();
+    for (int w = 3; w < words - 1; w++) send_spaced(trap, 1'b0);
+    send_spaced(trap, 1'b1);
+  endtask
+
+  // rpt_tready stays low while the packets go, each cut by a core reset, and
+  // rises once they are all taken or the stream has held a word untaken for
+  // HELD_STALL_CYCLES. Each cut packet must then get its status 3 report, in
+  // packet order. With read_first a register read's header waits on the bus
+  // first, so the reset closes that read with the abort word.
+  task automatic held_cut_reports(input bit read_first, input int packets, input string name);
+    localparam logic [7:0] READ_TAG = 8'h43;
+    logic [7:0] opcodes [3];
+    logic [7:0] tags    [3];
+    report_t    report;
+    bit         found;
+    int         idle;
+    int         waited;
+    opcodes = '{8'h72, 8'h48, 8'h16};
+    if (read_first) tags = '{8'hE2, 8'hE3, 8'hE4};
+    else            tags = '{8'hDF, 8'hE0, 8'hE1};
+
+    ready_limit = report_words;
+    if (read_first) begin
+      issue(header(OP_READ, READ_TAG, 8'd0, 10'd0, 8'd0, REG_IDENTITY), 64'd0, 0);
+      waited = 0;
+      while (rpt_tvalid !== 1'b1 && waited < REPORT_TIMEOUT) begin
+        @(posedge clk_host);
+        waited++;
+      end
+      if (rpt_tvalid !== 1'b1) fail($sformatf("%s: the read's header never reached the bus", name));
+    end
+
+    held_cut_sent = 1'b0;
+    fork
+      begin
+        for (int k = 0; k < packets; k++) send_cut(opcodes[k], tags[k], 7 + random_below(14));
+        held_cut_sent = 1'b1;
+      end
+    join_none
+    idle = 0;
+    while (!held_cut_sent && idle < HELD_STALL_CYCLES) begin
+      @(posedge clk_host);
+      if (cfg_queue.size() != 0 && !(cfg_tvalid === 1'b1 && cfg_tready === 1'b1)) idle++;
+      else idle = 0;
+    end
+    ready_limit = -1;
+    waited = 0;
+    while (!held_cut_sent && waited < 20 * REPORT_TIMEOUT) begin
+      @(posedge clk_host);
+      waited++;
+    end
+    if (!held_cut_sent) abort_run($sformatf("%s: the cut packets were not taken after rpt_tready rose", name));
+
+    if (read_first) begin
+      next_report(report, found, REPORT_TIMEOUT);
+      if (!found) fail($sformatf("%s: no report of the read", name));
+      else if (report.word[0][63:48] != {OP_READ, READ_TAG} || !report.cut)
+        fail($sformatf("%s: the read's report is %s, not its header closed by the abort word", name, describe(report)));
+    end
+    for (int k = 0; k < packets; k++) begin
+      next_report(report, found, REPORT_TIMEOUT);
+      if (!found) begin
+        fail($sformatf("%s: no status 3 report for cut packet %0d of %0d (opcode %02h tag %02h)",
+                       name, k + 1, packets, opcodes[k], tags[k]));
+        break;
+      end
+      check_word($sformatf("%s: report of cut packet %0d", name, k + 1), report.word[0],
+                 {opcodes[k], tags[k], 8'(STATUS_CUT), 40'd0});
+      if (report.length != 1 || report.cut) fail($sformatf("%s: cut packet %0d: %s", name, k + 1, describe(report)));
+    end
+    expect_no_report(100, name);
   endtask
 
   // ===========================================================================
