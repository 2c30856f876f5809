--- a/tb/ptpm_tb.sv
+++ b/tb/ptpm_tb.sv
@@ -60,6 +60,7 @@
   localparam int EVENTS         = 0;
   localparam int EVICTIONS      = 1;
   localparam int UNMATCHED      = 2;
+  localparam int NO_PATH        = 4;
   localparam int RESULT_DROPPED = 5;
 
   // Core ready after rst_core_n rises
@@ -71,7 +72,9 @@
   localparam logic [7:0] TAG_TRAP_A = 8'hEE;
   localparam logic [7:0] TAG_TRAP_B = 8'hEF;
 
+  // A report cut by a reset ends with the abort word, which alone keeps no byte
   localparam logic [63:0] ABORT_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
+  localparam logic [7:0]  ABORT_KEEP = 8'h00;
 
   // ===========================================================================
   // Clocks, resets and control
@@ -360,6 +363,7 @@
   // ===========================================================================
 
   typedef struct packed {
+    logic              cut;
     logic [4:0]        length;
     logic [11:0][63:0] word;
   } report_t;
@@ -457,12 +461,18 @@
       report_open        = '0;
     end else if (rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
       if (reset_edges > 0 && report_open_length == 0) fail("report packet started during reset");
-      if (rpt_tkeep !== 8'hFF) fail($sformatf("rpt_tkeep is %02h", rpt_tkeep));
+      if (rpt_tkeep === ABORT_KEEP) begin
+        if (rpt_tlast !== 1'b1 || rpt_tdata !== ABORT_WORD)
+          fail($sformatf("rpt_tkeep is %02h on %016h, tlast %b, not on the abort word", rpt_tkeep, rpt_tdata, rpt_tlast));
+      end else if (rpt_tkeep !== 8'hFF) begin
+        fail($sformatf("rpt_tkeep is %02h", rpt_tkeep));
+      end
       if (report_open_length < 12) report_open.word[report_open_length] = rpt_tdata;
       if (report_open_length < 31) report_open_length = report_open_length + 1;
       report_words = report_words + 1;
       if (rpt_tlast === 1'b1) begin
         report_open.length = 5'(report_open_length);
+        report_open.cut    = rpt_tkeep === ABORT_KEEP;
         report_queue.push_back(report_open);
         report_open_length = 0;
         report_open        = '0;
@@ -599,15 +609,17 @@
     else       report = '0;
   endtask
 
-  // A stray is a complete report of a command issued before a reset, or a lone abort word
+  // A stray is a complete report of a command issued before a reset, or a lone abort word.
+  // A report cut after its header can match a complete one word for word, so only the
+  // abort word's keep tells them apart.
   function automatic bit stray_ok(report_t report);
     logic [7:0] opcode;
     logic [7:0] tag;
     opcode = report.word[0][63:56];
     tag    = report.word[0][55:48];
     if (!strays_allowed) return 1'b0;
-    if (report.length == 1 && report.word[0] == ABORT_WORD) return 1'b1;
-    if (stale_valid[tag] && stale_opcode[tag] == opcode && int'(report.length) == report_length(opcode, int'(report.word[0][47:40]))) begin
+    if (report.cut && report.length == 1) return 1'b1;
+    if (!report.cut && stale_valid[tag] && stale_opcode[tag] == opcode && int'(report.length) == report_length(opcode, int'(report.word[0][47:40]))) begin
       stale_valid[tag] = 1'b0;
       return 1'b1;
     end
@@ -615,7 +627,7 @@
   endfunction
 
   function automatic string describe(report_t report);
-    return $sformatf("%0d words, header %016h", report.length, report.word[0]);
+    return $sformatf("%0d words%s, header %016h", report.length, report.cut ? " cut by a reset" : "", report.word[0]);
   endfunction
 
   // Every exchange runs in this one process, which keeps the checking code in one place
@@ -669,6 +681,7 @@
           end
           if (!stray_ok(report)) fail($sformatf("unexpected report waiting for tag %02h: %s", tag, describe(report)));
         end
+        if (report.cut) fail($sformatf("opcode %02h tag %02h: report cut by a reset", request.opcode, tag));
         length = report_length(request.opcode, status);
         if (int'(report.word[0][47:40]) != status)
           fail($sformatf("opcode %02h tag %02h: status %0d, expected %0d", request.opcode, tag, report.word[0][47:40], status));
@@ -1554,6 +1567,91 @@
       end
       run_case(names[i], duration);
     end
+    slot_reuse();
+  endtask
+
+  // ===========================================================================
+  // Domain slot given to another domain
+  // ===========================================================================
+
+  localparam logic [7:0] OLD_DOMAIN = 8'd7;
+  localparam logic [7:0] NEW_DOMAIN = 8'd121;
+
+  // One port at a time, so each Follow_Up writes the d_ms entry of its own port
+  task automatic domain_pairs(input logic [7:0] domain, input logic [15:0] sequence_id);
+    message_t message;
+    for (int p = 0; p < 4; p++) begin
+      message = make_message(SYNC, domain, 64'h0051_0700_0000_0000 + 64'(p), 16'd1, sequence_id, 64'd0, 48'd800, 32'd0);
+      queue_frame(p, ptp_frame(message, ETHERNET, 64, filler_of(random32())), 20, {48'd800, 32'd20_000});
+      message = make_message(FOLLOW_UP, domain, 64'h0051_0700_0000_0000 + 64'(p), 16'd1, sequence_id, 64'd0, 48'd800, 32'd19_000);
+      queue_frame(p, ptp_frame(message, ETHERNET, 64, filler_of(random32())), 20, {48'd800, 32'd20_900});
+      wait_ports_idle();
+    end
+    repeat (DRAIN_CYCLES / 4) @(posedge clk_core);
+  endtask
+
+  // Delay_Req at partner[r] = r ^ 1 and its Delay_Resp at r
+  task automatic domain_delays(input logic [7:0] domain, input logic [15:0] sequence_id);
+    message_t message;
+    for (int r = 0; r < 4; r++) begin
+      message = make_message(DELAY_REQ, domain, 64'h0051_0D00_0000_0000 + 64'(r), 16'd1, sequence_id, 64'd0, 48'd800, 32'd0);
+      queue_frame(r ^ 1, ptp_frame(message, ETHERNET, 64, filler_of(random32())), 20, {48'd800, 32'd30_000});
+    end
+    wait_ports_idle();
+    repeat (200) @(posedge clk_core);
+    for (int r = 0; r < 4; r++) begin
+      message = make_message(DELAY_RESP, domain, 64'h0051_0A00_0000_0000, 16'd1, sequence_id, 64'd0, 48'd800, 32'd30_700);
+      message.requesting_clock = 64'h0051_0D00_0000_0000 + 64'(r);
+      message.requesting_port  = 16'd1;
+      queue_frame(r, ptp_frame(message, ETHERNET, 80, filler_of(random32())), 20, {48'd800, 32'd31_000});
+    end
+    wait_ports_idle();
+    repeat (DRAIN_CYCLES / 4) @(posedge clk_core);
+  endtask
+
+  task automatic slot_reuse();
+    logic [7:0][63:0] words;
+    logic [63:0]      no_path;
+    pulse_reset(1'b1, 1'b0);
+    wait_ready();
+    lead_in();
+    register_write(REG_TOPOLOGY, 64'h0000_0000_3223_1001);
+    filter_stream(0, 4'b1100, 4'b1111, 32'sd0, 8);
+    register_write(REG_FILTER + 16'd1, {47'd0, 1'b0, OLD_DOMAIN, 4'b1111, 4'b0010});
+
+    // Domain 7 in slot 0 and 200 in slot 1, the Follow_Ups of domain 7 fill slot 0 at every port
+    register_write(REG_SLOTS, 64'h0000_0000_01C8_0107);
+    domain_pairs(OLD_DOMAIN, 16'd1);
+    statistics_read(1, words);
+    check_word("slot_reuse time errors of domain 7", words[0], 64'd4);
+
+    // Slot 0 given to domain 121, whose Delay_Resps must find no d_ms
+    register_write(REG_SLOTS, 64'h0000_0000_01C8_0179);
+    domain_delays(NEW_DOMAIN, 16'd2);
+    statistics_read(0, words);
+    check_word("slot_reuse path results from the d_ms of domain 7", words[0], 64'd0);
+    lane_counter_sum(NO_PATH, no_path);
+    check_word("slot_reuse no_path of domain 121", no_path, 64'd4);
+
+    // Follow_Ups of domain 121 fill the slot again, and a write that changes no slot keeps it
+    domain_pairs(NEW_DOMAIN, 16'd3);
+    register_write(REG_SLOTS, 64'h0000_0000_01C8_0179);
+    domain_delays(NEW_DOMAIN, 16'd4);
+    statistics_read(0, words);
+    check_word("slot_reuse path results of domain 121", words[0], 64'd8);
+    lane_counter_sum(NO_PATH, no_path);
+    check_word("slot_reuse no_path after the Follow_Ups of domain 121", no_path, 64'd4);
+
+    // Slot 0 made invalid and valid again loses its d_ms, slot 1 keeps that of domain 200
+    domain_pairs(8'd200, 16'd5);
+    register_write(REG_SLOTS, 64'h0000_0000_01C8_0079);
+    register_write(REG_SLOTS, 64'h0000_0000_01C8_0179);
+    domain_delays(NEW_DOMAIN, 16'd6);
+    domain_delays(8'd200, 16'd7);
+    statistics_read(0, words);
+    check_word("slot_reuse path results of domain 200", words[0], 64'd16);
+    lane_counter_sum(NO_PATH, no_path);
+    check_word("slot_reuse no_path after slot 0 turned invalid and back", no_path, 64'd8);
   endtask
 
   // ===========================================================================
@@ -2042,7 +2140,7 @@
     if (!found) fail("report cut by core reset was never closed");
     else begin
       if (report.word[0][55:48] != tag || report.word[0][63:56] != OP_STATISTICS) fail($sformatf("cut report: %s", describe(report)));
-      if (report.length > 9 || report.word[report.length - 1] != ABORT_WORD)
+      if (report.length > 9 || !report.cut || report.word[report.length - 1] != ABORT_WORD)
         fail($sformatf("cut report not closed by the abort word: %s, last %016h", describe(report), report.word[report.length - 1]));
     end
     wait_ready();
@@ -2059,6 +2157,109 @@
     collect(OP_READ, tag, STATUS_OK);
     check_word("topology read in the first ready cycle", last_report.word[1], 64'h0000_0000_3322_1100);
     expect_no_report(50, "idle core reset");
+
+    minus_one_read();
+    cut_packet_report();
+  endtask
+
+  // ===========================================================================
+  // Register read of -1, whole and cut after its header
+  // ===========================================================================
+
+  task automatic minus_one_read();
+    localparam logic [7:0] TAG = 8'h42;
+    report_t whole;
+    report_t report;
+    bit      found;
+    int      waited;
+
+    // Whole read, no reset
+    register_write(REG_LINK_DELAY + 16'd1, 64'hFFFF_FFFF_FFFF_FFFF);
+    issue(header(OP_READ, TAG, 8'd0, 10'd0, 8'd0, REG_LINK_DELAY + 16'd1), 64'd0, 0);
+    collect(OP_READ, TAG, STATUS_OK);
+    whole = last_report;
+    check_word("minus_one_read header", whole.word[0], 64'h0242_0000_0000_0000);
+    check_word("minus_one_read data", whole.word[1], 64'hFFFF_FFFF_FFFF_FFFF);
+    if (whole.cut) fail("minus_one_read: the complete read of -1 ends like a cut report");
+
+    // The same read, its header held on the bus through a core reset
+    ready_limit = report_words;
+    issue(header(OP_READ, TAG, 8'd0, 10'd0, 8'd0, REG_LINK_DELAY + 16'd1), 64'd0, 0);
+    waited = 0;
+    while (rpt_tvalid !== 1'b1 && waited < REPORT_TIMEOUT) begin
+      @(posedge clk_host);
+      waited++;
+    end
+    repeat (4) @(posedge clk_host);
+    #(0.3);
+    assert_resets(1'b1, 1'b0);
+    release_after_minimum();
+    ready_limit = -1;
+    next_report(report, found, REPORT_TIMEOUT);
+    if (!found) begin
+      fail("minus_one_read: the read cut after its header was never closed");
+    end else begin
+      check_word("minus_one_read cut header", report.word[0], 64'h0242_0000_0000_0000);
+      if (report.length != 2 || !report.cut)
+        fail($sformatf("minus_one_read: the read cut after its header is not marked as cut: %s", describe(report)));
+      if (report == whole) fail("minus_one_read: the complete read of -1 and the read cut after its header are alike");
+    end
+    wait_ready();
+  endtask
+
+  // ===========================================================================
+  // Configuration packet cut by two core resets
+  // ===========================================================================
+
+  localparam logic [7:0] OP_UNKNOWN = 8'h32;
+
+  task automatic send_spaced(input logic [63:0] word, input bit last);
+    push_word(word, last);
+    wait_sent();
+    @(posedge clk_host);
+  endtask
+
+  // The data words are read headers, so a word that reached the parser would bring a report of its own
+  task automatic cut_packet_report();
+    localparam logic [7:0] TAG = 8'h41;
+    logic [63:0] trap;
+    report_t     report;
+    bit          found;
+    int          words_before;
+    trap         = header(OP_READ, TAG_TRAP_A, 8'd0, 10'd0, 8'd0, REG_IDENTITY);
+    words_before = report_words;
+
+    // Words 0 to 2, then a core reset
+    send_spaced(header(OP_UNKNOWN, TAG, 8'd0, 10'd0, 8'd0, 16'd0), 1'b0);
+    send_spaced(trap, 1'b0);
+    send_spaced(trap, 1'b0);
+    pulse_reset(1'b1, 1'b0);
+
+    // Words 3 to 6 as ready rises, a second core reset four host cycles later
+    for (int w = 3; w < 7; w++) push_word(trap, 1'b0);
+    wait_ready();
+    repeat (4) @(posedge clk_host);
+    if (cfg_queue.size() != 0)
+      fail($sformatf("cut_packet_report: %0d of words 3 to 6 not taken before the second reset", cfg_queue.size()));
+    pulse_reset(1'b1, 1'b0);
+
+    // Words 7 to 40 after core ready
+    wait_ready();
+    for (int w = 7; w < 40; w++) send_spaced(trap, 1'b0);
+    push_word(trap, 1'b1);
+    wait_sent();
+    if (report_words != words_before)
+      fail($sformatf("cut_packet_report: %0d report words before the packet's tlast", report_words - words_before));
+
+    // One status 3 report, then nothing
+    next_report(report, found, REPORT_TIMEOUT);
+    if (!found) begin
+      fail("cut_packet_report: no status 3 report after the packet's tlast");
+    end else begin
+      check_word("cut_packet_report header", report.word[0], {OP_UNKNOWN, TAG, 8'(STATUS_CUT), 40'd0});
+      if (report.length != 1 || report.cut) fail($sformatf("cut_packet_report: %s", describe(report)));
+    end
+    expect_no_report(100, "cut_packet_report");
   endtask
 
   // ===========================================================================
