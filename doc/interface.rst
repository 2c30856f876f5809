==========================
Spoonbill-PTPM interface
==========================

1. Design
=========

The block ``ptpm`` takes four capture buses from the MAC subsystem, one
configuration stream from the host and returns one report stream to it. The
capture buses run on ``clk_core`` and the host streams on ``clk_host``. Every
command arrives as a configuration packet and every answer leaves as a report
packet. Registers, counters and statistics are reached only through these
packets. Function, clocks and resets are specified in the Spoonbill-PTPM
specification, and the pin order in its section 6.4.

2. Ports
========

The ports are listed below. The four capture groups are alike, with N from 0
to 3.

==================  ====  ======  =========  ================================================================
Port                Dir   Width   Clock      Description
==================  ====  ======  =========  ================================================================
``capN_tdata``      in    256     clk_core   capture data of port N (N = 0 to 3), byte i in [8i+7:8i], byte 0
                                             first on the wire
``capN_tuser``      in    80      clk_core   start-of-frame timestamp, valid on the first beat of a frame
``capN_tkeep``      in    32      clk_core   byte enables, contiguous from bit 0, all ones except on the last
                                             beat
``capN_tvalid``     in    1       clk_core   beat valid. There is no tready
``capN_tlast``      in    1       clk_core   last beat of a frame
``clk_core``        in    1                  1.5625 GHz core clock
``rst_core_n``      in    1       async      core reset, active low
``cfg_tdata``       in    64      clk_host   configuration word
``cfg_tkeep``       in    8       clk_host   must be 8'hFF
``cfg_tvalid``      in    1       clk_host   configuration word valid
``cfg_tlast``       in    1       clk_host   last word of a packet
``cfg_tready``      out   1       clk_host   configuration word accepted, from a register
``rpt_tdata``       out   64      clk_host   report word
``rpt_tkeep``       out   8       clk_host   8'hFF on every word of a complete report, 8'h00 on the abort
                                             word (section 4.3)
``rpt_tvalid``      out   1       clk_host   report word valid
``rpt_tlast``       out   1       clk_host   last word of a report
``rpt_tready``      in    1       clk_host   report word taken
``clk_host``        in    1                  500 MHz host clock, asynchronous to clk_core
``rst_host_n``      in    1       async      host reset, active low
``scan_en``         in    1       tester     scan shift enable, opens every clock gate
``test_mode``       in    1       tester     holds every SRAM enable low
``scan_in``         in    16      tester     chain inputs, chain 15 on clk_host
``scan_out``        out   16      tester     chain outputs, tied low until the chains are stitched
==================  ====  ======  =========  ================================================================

3. Capture buses
================

A beat is transferred in every ``clk_core`` cycle with ``capN_tvalid`` high.
The bus has no backpressure. A frame is a run of beats ending with
``capN_tlast``, and its beats may be separated by cycles with ``capN_tvalid``
low. The timestamp in ``capN_tuser`` is the start of the frame and is read on
its first beat only. Its fields are listed below.

==========  ========================================
Bits        Field
==========  ========================================
[79:32]     seconds (48 bits)
[31:0]      nanoseconds, 0 to 999,999,999
==========  ========================================

Network fields are big-endian, so the first byte of a field on the wire is its
most significant byte.

4. Host streams
===============

4.1 Handshake
-------------

Both streams follow AXI4-Stream on ``clk_host``. A word moves in a cycle with
``tvalid`` and ``tready`` both high, and a sender holds its word until then.
``cfg_tready`` is low while either reset is asserted as seen in the host
domain, while the core is not ready, while the configuration FIFO is full,
and from the ``tlast`` word of a packet cut by a core reset until that
packet's status 3 report is offered on the report stream.
No report word starts while either domain is in reset. Every configuration word
must have ``cfg_tkeep`` = 8'hFF.

4.2 Configuration packets
-------------------------

A configuration packet is a header word followed by the data words of its
opcode, the last with ``cfg_tlast``. The header fields are listed below.

==========  ==================================================
Bits        Field
==========  ==================================================
[63:56]     opcode
[55:48]     tag, echoed in the report
[47:40]     stream (0 to 7), or the stream mask of a clear
[39:30]     rank, 0 to 999 in tenths of a percent
[29:22]     bin
[21:16]     0
[15:0]      register address
==========  ==================================================

Header fields that an opcode does not use are ignored. The opcodes, their
packet lengths and their reports are listed below.

=======  ================  ======================================  ================================
Opcode   Name              Packet                                  Report
=======  ================  ======================================  ================================
0x01     register write    header + 1 data word                    header
0x02     register read     header                                  header + 1 data word
0x03     statistics read   header                                  header + 8 data words
0x04     percentile        header                                  header + 1 data word
0x05     clear             header                                  header, once the clear is done
0x06     bin read          header                                  header + 1 data word
0x07     bin write         header + 1 data word (value in          header, once the write is done
                           [31:0], [63:32] ignored)
=======  ================  ======================================  ================================

Packets execute one at a time in arrival order. A packet with more or fewer
words than its opcode needs executes nothing. Its rest is discarded through
``tlast`` and its report carries status 2. A packet cut by a core reset
executes nothing either. Its rest is accepted and discarded through ``tlast``,
and it gets one status 3 report, sent after its ``tlast`` word has been taken,
however many core resets come during the discard.

4.3 Report packets
------------------

A report is a header word followed by its data words, the last with
``rpt_tlast``. The report header is listed below.

==========  ==============================
Bits        Field
==========  ==============================
[63:56]     opcode of the request
[55:48]     tag of the request
[47:40]     status
[39:0]      0
==========  ==============================

The status codes are listed below.

=======  ======================================  ==================================================
Status   Meaning                                 Report
=======  ======================================  ==================================================
0        ok                                      as in the opcode table
1        unknown opcode                          header only, rest of the packet discarded through
                                                 ``tlast``
2        wrong length (more or fewer words than  header only, nothing executed
         the opcode needs)
3        cut packet (configuration packet cut    header only, opcode and tag of the cut packet
         by a core reset)
4        bad address (unlisted, or a write to a  register read: header + one word of 0. Register
         read-only register)                     write: header only
=======  ======================================  ==================================================

Every word of a complete report has ``rpt_tkeep`` = 8'hFF. A report that a
core reset cuts after some words were sent is closed by one word, the abort
word, with ``rpt_tdata`` = 64'hFFFF_FFFF_FFFF_FFFF, ``rpt_tkeep`` = 8'h00 and
``rpt_tlast``, so the host never sees an open packet. A report whose last word
has ``rpt_tkeep`` = 8'h00 was cut by a reset and must be discarded.

The eight data words of a statistics read are listed below, in order.

=====  ==================================================
Word   Content
=====  ==================================================
1      count[47:0], zero-extended
2      sum[63:0]
3      sum[79:64], sign-extended
4      sum of squares[63:0]
5      sum of squares[111:64], zero-extended
6      {maximum[31:0], minimum[31:0]}
7      histogram total[47:0], zero-extended
8      {flags[31:0], lost[31:0]}, flag bit 0 is
       saturation
=====  ==================================================

The single data word of the other reports is listed below.

===============  =============================================
Request          Data word
===============  =============================================
register read    register value
percentile       {found[63], 7'b0, bin[55:48], T[47:0]}, bin is 0
                 when found is 0
bin read         {32'b0, count[31:0]}
===============  =============================================

5. Registers
============

The registers are 64 bits wide and live in the core domain. The register map
is listed below. An unlisted address reads 0 with status 4, and a write to a
read-only register or an unlisted address gives status 4 and changes nothing.
Bits not listed read 0 and ignore writes.

================  ================================================  ======  ==========
Address           Name                                              Access  Reset
================  ================================================  ======  ==========
0x0000            identity, 0x5054504D_0001_00LL with LL = LANES    RO
0x0001            port_enable [3:0]                                 RW      0xF
0x0002            domain slots                                      RW      0
0x0003            topology                                          RW      0x33221100
0x0010 + p        link_delay[p], signed, 2^-16 ns                   RW      0
0x0020 + s        stream s filter                                   RW      0
0x0030 + s        stream s histogram                                RW      0
0x0100 + 16p + i  port p counter i                                  RO      0
0x0200 + 16l + i  lane l counter i                                  RO      0
0x0300            status, [0] core ready                            RO
================  ================================================  ======  ==========

The fields of the registers that hold more than one field are listed below.
The topology reset value makes every port its own partner and its own upstream,
with residence disabled.

=================  =============  ==========================================================
Register           Bits           Field
=================  =============  ==========================================================
domain slots       [16i+8]        slot i valid (i = 0 to 3)
domain slots       [16i+7:16i]    slot i domainNumber
topology           [8p+7]         residence_enable of port p
topology           [8p+5:8p+4]    upstream[p]
topology           [8p+1:8p]      partner[p]
stream filter      [3:0]          kind_mask, one bit per result kind, 0 turns the stream off
stream filter      [7:4]          port_mask, one bit per result port
stream filter      [15:8]         domain
stream filter      [16]           domain_any
stream histogram   [31:0]         base, signed, 2^-8 ns
stream histogram   [36:32]        shift, 0 to 31
=================  =============  ==========================================================

A domain with no valid slot gives no path results. A port whose upstream is
itself gives no residence result, whatever its ``residence_enable`` bit.

6. Counters
===========

Counters are 32 bits wide and wrap. A core reset clears them, and nothing else
does. The five counters of each port are listed below.

===  ==========  ==================================================================
i    Counter     Counts
===  ==========  ==================================================================
0    frames      frames whose ``tlast`` beat arrived while the parser was in step
1    records     records pushed into the queue
2    unparsed    IPv4 frames with options and IPv6 frames with extension headers
3    short       PTP frames that end before their message is complete
4    overflow    records dropped at a full queue
===  ==========  ==================================================================

The six counters of each lane are listed below.

===  ===============  ==================================================================
i    Counter          Counts
===  ===============  ==================================================================
0    events           records taken by the lane
1    evictions        waiting entries replaced
2    unmatched        Follow_Ups and Delay_Resps that find no entry
3    out_of_range     copies and timestamp differences more than one second apart
4    no_path          paired Delay_Resps with no domain slot or no valid d_ms
5    result_dropped   results that found the lane FIFO full
===  ===============  ==================================================================

7. Requests that meet
=====================

The outcome wherever two requests meet on one address or resource is listed
below. Where the order is free, a testbench must accept either outcome.

==============================================  ================================================================================
Requests that meet                              Outcome
==============================================  ================================================================================
Register write and read of one address          Executed in arrival order. A read after a write returns the written value, and
                                                of two writes the later stays.
Configuration write and traffic in flight       The new value applies to every record that enters a front end after the write's
                                                report. Records and results already inside may use either value.
Counter read and counter update                 The read returns the value before or after the update. The order is free.
Statistics read and result updates              Each word reflects the stream before or after any update that meets it, so words
                                                may come from different updates. The order is free. With no results arriving the
                                                words agree.
Clear and result updates                        The clear has priority over updates of its bank. Results that reach the bank
                                                between the clear packet and its report may or may not be counted. The order is
                                                free. Results after the report are counted.
Percentile scan and histogram updates           The scan has priority. Updates wait or merge in the buffer, and a sample that
                                                finds it full is counted in ``lost``. The answer covers exactly the T samples of
                                                the histogram total at the request.
Bin write and an update of that bin             Either may land first. The order is free.
Two lanes writing one d_ms entry in one cycle   The lower lane index wins. A read in the cycle of a write returns the old value.
                                                Follow_Ups of one port and domain that reach different lanes may write it in
                                                either order, and the later write stays.
Domain slot write and d_ms entries              A write that changes a slot's domainNumber or valid bit clears that slot's d_ms
                                                at every port. A Delay_Resp of the new domain then counts ``no_path`` until a
                                                Follow_Up of that domain at its port writes the entry. Records inside the block
                                                at the write may use either mapping.
Heads of several ports for one lane             Granted round-robin, starting after the last port granted.
Two keys in one lane set                        At two lanes a key goes to lane h[0] and set {h[9] ^ h[1], h[8:2]} in release
                                                1.1, and set h[9:2] in release 1.0, with h the key hash of the specification,
                                                section 2.4. A Sync's entry takes both ways of its set, so it replaces the
                                                set's entries. A waiting entry that is replaced is counted ``evictions``. A
                                                complete one is replaced silently, and later copies of its key start a new
                                                entry.
Record and a full queue                         Record dropped and counted ``overflow``.
Result and a full statistics queue              The lane holds the result in its FIFO until the queue has room.
Result and a full lane FIFO                     Result dropped and counted ``result_dropped``.
Sample and a full merge buffer                  The accumulators count it. The histogram drops it and ``lost`` counts it.
Configuration packet and a core reset           The host side discards the rest of the packet through ``tlast``. Once the
                                                ``tlast`` word is taken and the core is ready, it sends one status 3 report,
                                                however many core resets come during the discard. Nothing of the packet
                                                executes. ``cfg_tready`` stays low from the ``tlast`` word until that report
                                                is offered, so a report held behind a low ``rpt_tready`` holds the next
                                                packet too, and every cut packet gets its own report in packet order.
Configuration packet and a host reset           The parser returns to the start of a packet. Words after the reset start a new
                                                packet.
Report packet and a core reset                  A report that had begun ends with the abort word after the reset. A report not
                                                begun is lost. A report has begun once its first word is offered. The word
                                                offered at the reset stays offered until taken, and the abort word follows it
                                                unless it was the last.
Report packet and a host reset                  The host side returns to idle. No abort word follows.
Complete packet and a reset before its report   The command may or may not have executed. The order is free.
``cfg_tvalid`` while ``cfg_tready`` is low      The word is not taken and must be held.
``rpt_tready`` low                              The report is held. The parser stops when the report FIFO is full, and
                                                ``cfg_tready`` falls when the configuration FIFO fills.
==============================================  ================================================================================
