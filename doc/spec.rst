=============================
Spoonbill-PTPM specification
=============================

1. Design
=========

Spoonbill-PTPM is the PTP monitoring probe engine of a 400GbE network timing
analyzer. It watches four timestamped 256-bit capture buses from the MAC
subsystem, finds the IEEE 1588 Sync, Follow_Up, Delay_Req and Delay_Resp
messages on them, pairs related messages in hashed match lanes and keeps
statistics of the timing errors that the pairs give, for eight configurable
streams. The host configures the block and reads its reports over two 64-bit
AXI4-Stream interfaces on a slower asynchronous clock.

The block is one flat level with top module ``ptpm`` on ASAP7, clocked at
1.5625 GHz (``clk_core``, 640 ps). The parameter ``LANES`` sets the number of
match lanes. It takes 2 or 4 and is set to 2. Four lanes were planned, with
about 86,000 placed cells and 28 SRAM macros, but the first synthesis gave
124,670 cells at four lanes and 91,694 at two (run record "Trial synthesis and
the lane count"). Two lanes come nearest the planned size and stay within what
the sign-off flow handles in one level, so the block holds 24 SRAM macros.
Ports, registers and packets are specified in the Spoonbill-PTPM interface
document.

Data flows north from the south edge. Each front end parses its port and pushes
records into its own queue. The crossbar hashes each record's key to one lane.
The lanes pair messages and pass results east to the statistics unit, whose
reports leave through the host interface at the south-east corner. The units
are listed below with the plan's estimates and the cell counts that each unit
gave when synthesized alone (slow corner, 640 ps).

==============================  ====================  ======  ============================  ==========  ============
Unit                            Module                Count   Macros                        Planned     Synthesized
==============================  ====================  ======  ============================  ==========  ============
Port front end                  ``ptpm_frontend``     4       none                          4 x 4,500   4 x 3,300
Record queue                    ``ptpm_queue``        4       4 x fakeregfile_64x64 each    4 x 700     4 x 2,000
Crossbar and key hash           ``ptpm_xbar``         1       none                          4,500       5,400
Match lane                      ``ptpm_lane``         LANES   2 x fakeram7_256x256 each     4 x 14,000  2 x 14,800
d_ms table                      ``ptpm_dms_table``    1       none                          in lanes    1,100
Statistics, four banks          ``ptpm_stats``        1       1 x fakeram_256x64 per bank   10,000      36,900
Host interface and registers    ``ptpm_host``         1       none                          2,000       6,800
==============================  ====================  ======  ============================  ==========  ============

The statistics unit is the largest departure from the plan. Its accumulator
widths are fixed by section 2.8, every ASAP7 flip-flop gives only an inverted
output, and eight streams of 384 register bits each with their adders come to
about 2,500 cells a stream.

SRAMs, clock gates, synchronizers and reset synchronizers stand behind the
wrappers ``ptpm_ram_64x64``, ``ptpm_ram_256x256``, ``ptpm_ram_256x64``,
``ptpm_clock_gate``, ``ptpm_sync`` and ``ptpm_reset_sync``. No other module
instantiates a kit cell.

2. Function
===========

2.1 Front end
-------------

A front end takes one beat per cycle with no backpressure. It recognizes the
encapsulations below, each untagged or with exactly one 802.1Q tag (0x8100), in
which case the EtherType follows at byte 16.

================  ===============================================  ================  ============================
Encapsulation     Match                                            PTP start         Counted as unparsed
================  ===============================================  ================  ============================
Ethernet          EtherType 0x88F7                                 byte 14 or 18     never
UDP over IPv4     EtherType 0x0800, version 4, IHL 5, protocol 17  IP start + 28     IHL other than 5
UDP over IPv6     EtherType 0x86DD, Next Header 17                 IP start + 48     Next Header 0, 43, 44, 60,
                                                                                     51 or 50
================  ===============================================  ================  ============================

A UDP frame is PTP when its destination port is 319 or 320. Every other frame is
counted only as a frame. The fields taken from the PTP header are listed below,
as byte offsets from the PTP start.

==========  ============================================================
Offset      Field
==========  ============================================================
0           messageType, low nibble
4           domainNumber
6, bit 1    twoStepFlag
8 to 15     correctionField
20 to 29    sourcePortIdentity
30 to 31    sequenceId
34 to 43    originTimestamp, preciseOriginTimestamp or receiveTimestamp
44 to 53    requestingPortIdentity (Delay_Resp)
==========  ============================================================

Only messageType 0 (Sync), 1 (Delay_Req), 8 (Follow_Up) and 9 (Delay_Resp)
give records. A message is complete when the frame holds every byte its record
needs, which is up to PTP start + 44 for types 0, 1 and 8 and up to PTP start +
54 for type 9. All these fields lie in the first 128 bytes (4 beats). The rules
for counting and dropping are these:

* A frame is counted in ``frames`` when its ``tlast`` beat arrives.
* A PTP frame that ends before its message is complete is counted ``short`` and
  gives no record.
* A frame marked PTP by its EtherType or its UDP destination port that ends
  before its messageType counts ``short``. A frame that ends before its UDP
  destination port, and a PTP message of a type that gives no record, count
  only as frames.
* A record that finds its queue full is dropped and counted ``overflow``.
* A port whose ``port_enable`` bit is 0 drops every frame without counting it.
* After reset, and whenever the core is not ready, the front end ignores beats
  until it has seen a beat with ``tlast``. It parses from the next beat, so a
  frame cut by a reset is never parsed.

One-step Syncs give residence-time error only, because the record has no room
for their originTimestamp.

2.2 Record
----------

A record is 256 bits and fills one queue entry. Its fields are listed below.
Slice k of a queue (macro k of the port) holds record bits [64k+63:64k].

==========  =====================================================================
Bits        Field
==========  =====================================================================
[255:252]   messageType (0, 1, 8 or 9)
[251:250]   capture port
[249]       twoStepFlag (Sync only, otherwise 0)
[248]       0
[247:240]   key: domainNumber
[239:160]   key: port identity (clockIdentity, then portNumber). Delay_Resp
            takes its requestingPortIdentity
[159:144]   key: sequenceId
[143:96]    timestamp seconds (48 bits)
[95:64]     timestamp nanoseconds (32 bits)
[63:0]      correctionField (signed, 2^-16 ns)
==========  =====================================================================

The timestamp is the capture time (``tuser``) for Sync and Delay_Req,
preciseOriginTimestamp for Follow_Up and receiveTimestamp for Delay_Resp.

2.3 Queue
---------

Each port has a queue of 64 records in four two-port 64x64 macros, one 64-bit
slice per macro. The front end pushes at most one record per two cycles. The
head is a register that refills from a small prefetch, so the crossbar can pop
one record per cycle while the queue holds records. ``full`` is a register that
already accounts for a push in flight.

2.4 Crossbar and key hash
-------------------------

The key is the 104-bit field k = record[247:144]. Its hash folds the key into
ten bits, with bits above 103 read as 0:

.. code-block:: text

   h[9:0] = k[9:0] ^ k[19:10] ^ ... ^ k[109:100]
   lane   = h[1:0] (LANES = 4) or h[0] (LANES = 2)
   set    = h[9:2] (LANES = 4) or {h[9] ^ h[1], h[8:2]} (LANES = 2)

All copies of one message therefore meet in one lane and set. At LANES = 2
two keys meet in one lane set only when their hashes are equal or differ in
exactly bits 9 and 1. Because sequenceId[15:10] folds onto h[5:0], the
sequenceIds of one source meet only 451 or more apart, counted with wrap at
65,536. At LANES = 4 they meet 961 or more apart. Each lane takes at most one
event per two cycles.

Release 1.0 took set = h[9:2] at both lane counts, so hash bit 1 was unused at
LANES = 2 and the sequenceIds n and n + 2 of one source met in one lane set
whenever no carry passed bit 1. A Sync takes both ways of its set, so Sync
n + 2 replaced the entry of Sync n. Where a port lagged by more than two Sync
intervals, the leading ports had usually completed entry n, the replacement
was silent (rule 6 of section 2.6), and the residence results of the lagging
port and of the ports downstream of it were lost without a count. Where only
a Follow_Up lagged, the entry was still waiting, so the replacement counted an
eviction and the late Follow_Up counted as unmatched. Release 1.1 folds bit 1
into the top set bit. The lane, the table size and LANES = 4 are unchanged.

The reference model estimates the lane losses of full-load traffic whose
masters count their sequenceIds up by one (``make eco_loss_rate`` at commit
8f1393d, run record "Release 1.1 function", section 5). Every port runs at line
rate in 128-byte frames, one record per slot of 2.96 ns. The masters take turns
by periods of four slots. A period holds one master's Sync and Follow_Up,
copied to all four ports, then at each port a Delay_Req of a slave in that
master's domain and the master's Delay_Resp to that port's previous request,
so a master's Syncs are 4 x sources slots apart. Each port's copies lag by a
random walk of whole slots between 0 and a bound. Each line of the table below
sums eight runs of 50,000 events, each run with its own clock identities and
first sequenceIds, and gives counts per million events.

=======  =========  =========  =========  ==========  ==========  =========  =========
Sources  Lag bound  Evictions  Evictions  Silent      Silent      Unmatched  Unmatched
         (slots)    1.0        1.1        1.0         1.1         1.0        1.1
=======  =========  =========  =========  ==========  ==========  =========  =========
1        16         3,174      485        1,742       27          4,416      507
2        16         1,352      1,495      152         160         1,355      1,502
4        16         1,382      1,938      150         195         1,402      1,942
8        16         4,898      5,012      62          120         4,902      5,025
16       16         9,198      9,802      40          55          9,180      9,782
1        64         17,858     1,042      65,542      777         18,673     1,052
2        64         13,055     3,832      39,176      2,697       13,063     3,844
4        64         5,015      4,560      8,160       3,255       5,122      4,575
8        64         7,790      7,530      2,710       2,888       7,812      7,535
16       64         11,622     12,548     2,855       2,905       11,605     12,520
=======  =========  =========  =========  ==========  ==========  =========  =========

A silent replacement is a wide entry replaced while not waiting although
copies of its key are still to come. Release 1.0 loses most where a port lags
by more than two of a master's Sync intervals, which is 8 x sources slots. With
four sources and a lag bound of 64 slots, release 1.1 replaces 3,255 entries
silently per million events against 8,160 in release 1.0. Where the lag bound
stays within two Sync intervals, both releases lose alike. Those losses come
from keys of different sources that share a lane set, which the table size of
section 2.5 sets and release 1.1 does not change. Which pairs of sources share
sets differs between the set functions and from run to run, so at those lines
either release can come out a little higher.

Each port has one stage register per lane. The port's queue head moves into
the stage of its lane as soon as that stage is empty, so a head that waits
for a busy lane no longer blocks the next record, which may go to another
lane. A record therefore passes an older record of its port only when the two
target different lanes, and order per port and lane is kept. Among the ports
whose stage holds a record for a lane, the crossbar grants round-robin,
starting after the last port granted. Copies that arrive in lockstep at all
four ports are served two cycles apart, after which the ports stay staggered.

Four lanes take 4 x 0.5 x 1.5625 G = 3,125 M events/s. Full load offers
1,351 M events/s (four ports of 400 Gb/s in 128-byte frames, each 148 bytes
with preamble and gap). At LANES = 2 the raw capacity is 1,562.5 M events/s, but
head-of-line blocking at four single-head ports limits it to about
1,367 M events/s. The full-load workload must reach at least 1,350 M events/s
with no event dropped, so LANES = 2 is accepted only with a crossbar that looks
past each port's head and with that goal met. With the stages above the
crossbar saturates at 0.92 records per cycle (1,440 M events/s) in a unit test
with every port full, and the workload run of the testbench measures the goal
(section 11).

2.5 Lane table
--------------

A lane is a two-way table of 256 sets, one 256x256 macro per way. A Delay_Req
takes one way (a narrow entry). A Sync key takes both ways of its set (a wide
entry), because its copies can arrive at all four ports and each copy waits for
its own Follow_Up. The narrow entry format is given below.

==========  ===========================================
Bits        Field
==========  ===========================================
[255]       valid
[254]       wide (0)
[253]       recent
[252:149]   key
[148:147]   capture port
[146:67]    t_req (80-bit timestamp)
[66:3]      cf_req
[2:0]       0
==========  ===========================================

The two words of a wide entry are given below. Port p has the flags
{seen, complete, two_step} at [90+3p+2:90+3p] of way 0.

=========  ===========================================  ===========  ================
Way 0      Field                                        Way 1        Field
=========  ===========================================  ===========  ================
[255]      valid                                        [255]        valid
[254]      wide (1)                                     [254]        wide (1)
[253:150]  key                                          [253:190]    D[1]
[149:102]  base seconds                                 [189:126]    D[2]
[101:90]   per-port flags                               [125:62]     D[3]
[89:26]    D[0]                                         [61:0]       0
[25:0]     0
=========  ===========================================  ===========  ================

D[p] = correction[p] - t[p] in units of 2^-16 ns, where t[p] = ((sec - base) x
10^9 + ns) x 2^16 and correction[p] is the Sync's correctionField plus the
Follow_Up's once it has arrived. The base is the seconds field of the copy that
created the entry. A copy whose seconds differ from the base by more than one is
counted ``out_of_range`` and ignored.

An entry is waiting when it is narrow, or when it is wide and has a seen port
that is not complete. Each waiting entry that is replaced counts one eviction.
A finished wide entry stays in its set until a new key replaces it.

2.6 Pairing rules
-----------------

Each event reads its set, pairs with what it finds and writes the set back. The
rules are listed below.

===============  ========================================  ================================================
Event            Looks for                                 Outcome
===============  ========================================  ================================================
Sync at p        wide entry of the key                     Hit: set seen[p] and two_step[p] and store D[p].
                                                           A one-step copy is complete at once. Miss: new
                                                           wide entry, replacing both ways
Follow_Up at p   wide entry of the key with seen[p],       Hit: add its correctionField to D[p], set
                 two_step[p] and not complete[p]           complete[p], give time error and write d_ms.
                                                           Miss: counted ``unmatched``
Delay_Req at q   a free way (way 0 first), else a wide     New narrow entry keyed by (key, q) with recent =
                 entry to replace, else the narrow entry   1. The other way's narrow entry gets recent = 0
                 with recent = 0
Delay_Resp at q  narrow entry of the key at port           Hit: give path results and free the entry. Miss:
                 partner[q]                                counted ``unmatched``
===============  ========================================  ================================================

A completion of port x, by a one-step Sync or by a Follow_Up, gives the
residence error of x when x is enabled and its upstream port is complete. It
also gives the residence error of every enabled port b whose upstream is x and
which is complete. Each copy gives its residence error once.

Writing and checking the Murphi models of section 11.3 settled the following
rules and assumptions, which the rules above leave open.

1. A port whose ``residence_enable`` bit is set and whose upstream is itself
   gives no residence result. The rule of the previous paragraph would
   otherwise give it two results of zero at its completion.
2. A Delay_Req that replaces a wide entry takes way 0 and writes way 1 free, so
   the wide entry's second word never survives alone.
3. A Sync copy at a port that its entry already marks seen is taken as a
   retransmission. It replaces that port's flags and D[p] and counts nothing.
4. A Delay_Req whose key and port match a narrow entry is allocated like any
   other Delay_Req, so the set can hold both copies. A Delay_Resp pairs with
   the one in the lower way.
5. A Delay_Resp must reach the lane after its Delay_Req. This holds because the
   loop through the master takes far longer than a record waits in a queue.
   A Follow_Up always reaches the lane after the Sync of its own port, because a
   port's records keep their order.
6. A wide entry is replaced silently when every seen port is complete. A copy of
   the same key that arrives later starts a new entry and loses its residence
   result without any count. The lane cannot know that more copies are coming,
   so this loss is accepted.

Rules 3 and 4 cover a key that returns while its old entry is still held. The
sequenceId of a master wraps only after 65,536 messages, and the other keys of
that master pass through every set in between, so these cases need lost
traffic.

2.7 Results
-----------

Results are signed 64-bit values in units of 2^-16 ns and wrap at 64 bits.
Each carries its kind, the domain and a port. The kinds are listed below, with
t1 the Follow_Up's preciseOriginTimestamp relative to the base, t4 the
Delay_Resp's receiveTimestamp and link_delay[p] a configured cable delay.

====  ====================  ================================  ===================================  ===============
Kind  Result                Given at                          Value                                Port
====  ====================  ================================  ===================================  ===============
0     residence error       completion of b or its upstream   D[b] - D[upstream[b]]                b
1     time error            Follow_Up at p                    t1 + link_delay[p] + D[p]            p
2     mean path delay       Delay_Resp at q, d_ms valid       (d_ms + d_sm) >>> 1                  q
3     asymmetry             Delay_Resp at q, d_ms valid       (d_ms - d_sm) >>> 1                  q
====  ====================  ================================  ===================================  ===============

The two path results use these terms:

.. code-block:: text

   d_ms = -(t1 + D[p])                          written by the Follow_Up at p
   d_sm = t4 - t_req - (cf_resp - cf_req)       at the Delay_Resp

The Delay_Resp's correctionField carries the Delay_Req's correction as the
master received it, so only what was added after the probe counts.
A timestamp difference is valid when the seconds differ by at most one, and its
value is (ds x 10^9 + dns) x 2^16. Otherwise it is counted ``out_of_range`` and
its result is not given. A Follow_Up out of range still completes its port and
gives its residence errors, but gives no time error and writes no d_ms. A
Delay_Resp that pairs frees its entry even when out of range, and
``out_of_range`` takes precedence over ``no_path``. The shifts are arithmetic.

The d_ms table holds one entry per port and per domain slot (4 x 4), each a
valid bit and 64 bits. A Follow_Up writes the entry of its port and of its
domain's slot. A Delay_Resp at port q reads the entry of q and of its domain's
slot. A domain in more than one valid slot uses the lowest. A domain with no
slot, or an invalid entry, gives no path result and counts ``no_path``. The
d_ms values are not sent to statistics. A core reset clears the valid bits. A
register write that changes a slot's domainNumber or valid bit clears that
slot's entries at every port, so a Delay_Resp of the slot's new domain counts
``no_path`` until a Follow_Up of that domain at its port writes the entry.

The arithmetic runs in its own pipeline after L3 and never stalls the table.
The arithmetic gives at most four results per event, two in each of two
passes. A completion that would give a fourth residence error beside a time
error arises only in a topology where ports are each other's upstream. That
result is dropped and counted ``result_dropped``. Results enter an 8-entry
lane FIFO, and a result that finds it full is dropped and counted
``result_dropped`` too.

2.8 Statistics
--------------

The lanes' results are granted round-robin, one per cycle, straight into the
statistics pipeline. Nothing behind the grant stalls, so no result queue is
needed, and results wait in their lane's FIFO until granted. A result value is scaled to v = saturate(value >>> 8) as a 32-bit
signed number in units of 2^-8 ns. A shared pipelined squarer gives v x v.

Eight streams each select results by kind (``kind_mask``), by result port
(``port_mask``) and by domain (``domain`` or ``domain_any``). A stream with a
zero kind mask is off. A result may match several streams. Bank b owns streams
2b and 2b+1. The state kept per stream is listed below.

====================  =======  ==========  ========================================
Field                 Bits     Kind        After a clear
====================  =======  ==========  ========================================
count                 48       unsigned    0
sum                   80       signed      0
sum of squares        112      unsigned    0
minimum               32       signed      0x7FFFFFFF
maximum               32       signed      0x80000000
histogram total       48       unsigned    0
lost                  32       unsigned    0
saturation flag       1                    0
histogram bins        256x32   unsigned    0
====================  =======  ==========  ========================================

The widths follow from the sample rate. At full load a stream of time errors
takes 675.7 M samples/s (half of 1,351 M messages/s). The count then lasts 2^48
/ 675.7 M = 416,600 s, about 4.8 days. Since v lies between -2^31 and 2^31 - 1,
the sum stays within 2^79 and the sum of squares within 2^110 for as many
samples as the count holds. A single bin fills in 2^32 / 675.7 M = 6.4 s when
every sample lands in it. The longest interval between clears is therefore 6 s
if no bin may saturate, and 4.8 days for the accumulators. A stream that takes
more kinds fills proportionally faster. At the intake limit of one sample per
cycle these figures become 2.1 days and 2.7 s.

The histogram bin of a sample is clamp((v - base) >>> shift, 0, 255), with the
difference taken in 33 bits, base a 32-bit signed value and shift 0 to 31.
Bank b's macro word at address bin holds stream 2b in [31:0] and stream 2b+1 in
[63:32]. A bin saturates at 0xFFFFFFFF, and a sample that finds it full sets
its stream's saturation flag. Nothing else sets the flag. A bin that reaches
0xFFFFFFFF exactly and a value saturated to 32 bits leave it clear.

An update is a read and a write of one word over two cycles. A merge buffer of
four entries per bank, keyed by bin, adds repeated hits before they are
written. Each entry holds one increment per stream half, and its write adds
both increments (saturating). A sample that finds no matching entry and no free
entry is dropped from the histogram and counted in ``lost``. The histogram
total counts the samples written to the macro.

A percentile request names a stream s and a rank r from 0 to 999 (tenths of a
percent). The bank scans bins 0 to 255 back to back, with priority over
updates, which wait or merge in the buffer. With T the histogram total at the
request and cum(b) the sum of bins 0 to b, the answer is the first bin b with
cum(b) > 0 and 1000 x cum(b) >= r x T. It is reported with a found flag and T.
If T is 0 nothing is found.

A clear takes a stream mask. It zeroes the masked streams' accumulators,
histogram totals, lost counts and flags, and their halves of all 256 words in
256 read-modify-writes with the same priority as a scan. A bin read and a bin
write act on one stream's half of one word. They serve test and dump.

2.9 Host interface
------------------

Two asynchronous FIFOs of 8 entries (64 data, 8 keep and 1 last bit) in
flip-flops carry words between the domains. Their Gray-coded pointers cross
through two-flop synchronizers. The configuration FIFO is written in the
``clk_host`` domain and read in the ``clk_core`` domain, and the report FIFO the
other way. The command parser, the registers and the report builder are in the
core domain. Commands execute one at a time in arrival order.

3. Lane pipeline
================

A lane reads its macros in even cycles and writes them in odd cycles of its own
phase, so the single-port macros never see a read and a write together. An
event taken at cycle c passes the stages listed below.

=====  =======  ================================================================
Stage  Cycle    Work
=====  =======  ================================================================
L0     c        address and read enable to both ways, from the input register
L1     c + 1    macro read, data captured in registers at the macro pins
L2     c + 2    per-way forwarding, key compare on both ways, hit and way
L3     c + 3    pairing decision, new entry, victim, result operands
L4     c + 4    write data moved to registers at the macro pins
L5     c + 5    write of the ways that change (odd cycle)
=====  =======  ================================================================

``event_ready`` is high only in the phase in which a new event may be taken. An
event reads at the end of cycle c and its write lands at the end of c + 5, so
the events taken at c + 2 and c + 4 read the macros before that write. Each
lookup therefore forwards from the two events in front of it. In the L2 stage
of the event taken at c, each way takes the newest write to its own set and way
among these, in the order below:

1. the event taken at c - 2, now in L4, whose decision sits in the L3 output
   registers,
2. the event taken at c - 4, whose write data still sits in the L4 write
   registers for one cycle after the macro took it,
3. otherwise the data read from the macro.

An event writes only the ways whose words change and has a write enable per
way. Forwarding compares the set and uses those enables. Keeping the older
write in the L4 registers for the cycle after L5 is part of the design, and
the lane model of section 11.3 fails without it.

After a reset the lane writes zero to every set of both ways, one set per
cycle, for 256 cycles. ``init_busy`` stays high until the sweep ends and no
event is taken before. The statistics banks sweep their macros in the same way.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The two clocks are listed below. They are asynchronous to each other, and only
the two FIFOs and the reset synchronizers cross between them.

============  ========  ======================  =============================================
Clock         Period    Uncertainty (setup,     Domain
                        hold)
============  ========  ======================  =============================================
clk_core      640 ps    20 ps, 8 ps             front ends, queues, crossbar, lanes,
                                                statistics, registers, command parser
clk_host      2.0 ns    60 ps, 8 ps             host side of both FIFOs, ``cfg_tready``,
                                                packet tracking
============  ========  ======================  =============================================

The block is specified at these periods, for which the reset lengths of
section 4.2 are derived.

4.2 Resets
----------

Each domain has its own active-low reset, ``rst_core_n`` and ``rst_host_n``.
Each is synchronized into both domains by ``ptpm_reset_sync`` (asynchronous
assert, synchronous release, two flip-flops). Flip-flops take a synchronous
reset from the synchronizer output, re-registered per unit. Only control state
is reset. Every root clock gate opens while its unit is in reset, so the reset
reaches all of its flip-flops. Both clocks must run while either reset is
asserted.

The effect of each reset alone is listed below. Asserting both together does
the union of the two. Where the two overlap, a cut packet may get a status 3
report or none, and a begun report may end with the abort word or without it.

=========================  ========================================  ========================================
State                      ``rst_core_n`` alone                      ``rst_host_n`` alone
=========================  ========================================  ========================================
Front ends to lanes        reset, lanes sweep, front ends wait for   kept
                           ``tlast`` after core ready
Configuration registers    reset values                              kept
Port and lane counters     cleared                                   kept
Statistics                 cleared, histograms swept                 kept
d_ms table                 valid bits cleared                        kept
Both FIFOs                 flushed on both sides                     flushed on both sides
Command parser             reset                                     back to start of packet, report under
                                                                     construction abandoned
``cfg_tready``             low until core ready is seen in the host  low during the reset
                           domain
Open configuration packet  rest accepted and discarded through       dropped with the host side
                           ``tlast``, then one status 3 report once
                           the ``tlast`` word is taken, however
                           many core resets come during the discard
Report partly sent         closed by the abort word after the reset  host side returns to idle, no abort word
                           ends
=========================  ========================================  ========================================

No report word is started while either domain is in reset. The minimum
length of each reset is listed below.

==============  ===============  ===============  =====================
Reset           clk_core cycles  clk_host cycles  At nominal clocks
==============  ===============  ===============  =====================
rst_core_n      16               8                16 ns
rst_host_n      16               8                16 ns
==============  ===============  ===============  =====================

Both figures apply to each reset because each is synchronized into both
domains. In its own domain a reset reaches a flip-flop through the unit reset
register and the root gate enable register, so every flip-flop sees it at the
third clock edge. The FIFO flush needs more. The far side's pointers must
return to zero, which takes three cycles of the far clock, and their two-flop
copies must then refill, which takes two more local cycles. In the core domain
this is 3 host cycles (9.4 core cycles) plus 2 + 3 core cycles, or 14.4, and
16 leaves a margin. In the host domain it is 3 core cycles (1 host cycle) plus
2 + 3 host cycles, or 6, and 8 leaves a margin.

After ``rst_core_n`` rises, the core is ready within 260 ``clk_core`` cycles:
two for the synchronizer, one for the unit reset register, 256 for the sweeps
and one for the ready register. Core ready is the registered AND of every
``init_busy`` low. ``cfg_tready`` rises once core ready has passed its two-flop
synchronizer into the host domain and no status 3 report of a cut packet
waits to be offered (Spoonbill-PTPM interface, section 4.1). After
``rst_host_n`` alone the core stays ready and ``cfg_tready`` rises within
five ``clk_host`` cycles of the release.

4.3 Modes
---------

The two modes are listed below.

=======  ==================  ==========  ============  ================================================
Mode     Clocks              scan_en     test_mode     Effect
=======  ==================  ==========  ============  ================================================
func     640 ps and 2.0 ns   0           0             normal operation
shift    10 ns both          1           1             every clock gate open, every SRAM enable low,
                                                       chains shift from ``scan_in`` to ``scan_out``
=======  ==================  ==========  ============  ================================================

4.4 Scan
--------

Every flip-flop but the eight of the reset synchronizers is a scan flip-flop,
which costs about 18 ps per path. There are 16 chains. Chains 0 to 14 hold
``clk_core`` flip-flops and chain 15 holds the ``clk_host`` ones, so no chain
crosses a clock. No chain ends on a synchronizer's first stage. Chains are
stitched in layout by placement order, and ``scan_out`` is tied low in the RTL
until then. The core flip-flops are cut into 15 strips of equal count from
west to east, and each chain runs north through the west half of its strip and
back south through the east half, row band by row band (2.16 um), so that both
its ends lie at the south edge. The core chains hold 1,844 flip-flops each
and the host chain 670. A hop longer than 40 um (a chain's tail, or a crossing
of a macro) gets a repeater every 40 um, 136 in all. The ``SE`` pin of every
scan flip-flop follows ``scan_en`` through non-inverting buffers only, which
the chain check traces.

5. Memories
===========

All 24 macros are the kit's fakeram views. Their Liberty is typical only, so
timing derates them by 10% and every figure in this document that rests on them
is an estimate. Unrotated, each has its pins on its west edge on M4 with clock
and control at the north end. The timing views give clock-to-output 218 ps,
setup 50 ps and hold 50 ps. Their use is listed below.

====================  ===================  ===========  =====  ======================================  ==========================
Use                   Macro                Size (um)    Count  Accesses                                Enable rule
====================  ===================  ===========  =====  ======================================  ==========================
Record queue slice    fakeregfile_64x64    8.36 x 28.0  16     one write per push, one read per pop    ``wen_in`` and ``ren_in``
                      (1W1R)                                                                           on those cycles only
Lane way              fakeram7_256x256     33.25 x 84   4      one read and at most one write per      ``ce_in`` on those cycles
                      (1RW)                                    event                                   only
Histogram bank        fakeram_256x64       16.72 x 42   4      one read and one write per merged       ``ce_in`` on those cycles
                      (1RW)                                    update, one read per scanned bin        only
====================  ===================  ===========  =====  ======================================  ==========================

No enable is asserted in idle after configuration. In shift mode ``test_mode``
holds every enable low. The callers drive enables, addresses and write data
straight from registers. Read data is valid only in the cycle after a read
access and is captured then.

The macros' Liberty charges 1.345 pJ on every clock edge whether or not the
macro is enabled, which is 4.2 mW per clock pin at full speed and 168 mW for
the 40 pins of the two-lane block. Each macro clock pin (``clk``, and ``wclk`` and ``rclk``
separately) therefore has its own clock gate, enabled by the same registered
access that drives its enable pin.

6. Floorplan
============

6.1 Outline
-----------

The outline is 2:1 with the long edge south. The core area is the macro area
plus the synthesized standard-cell area, with each flip-flop counted as the
scan flip-flop that replaces it, divided by 0.62. The derivation for the
freeze netlist (section 12) is listed below. The flow derives the outline from
the netlist, and at freeze it gives the figures below, which are now fixed.

==================================  =========  ===============  ==============
Item                                Count      Size (um)        Area (um2)
==================================  =========  ===============  ==============
fakeregfile_64x64                   16         8.36 x 28.0      3,745
fakeram7_256x256                    4          33.25 x 84.0     11,172
fakeram_256x64                      4          16.72 x 42.0     2,809
Standard cells with scan flops      102,564                     18,240
Core at 62% utilization                                         58,052
Core at 2:1                                    340.74 x 170.37
Die                                            342.90 x 172.53  59,160.5
==================================  =========  ===============  ==============

The core sits on whole rows (0.27 um) and sites (0.054 um), with a 1.08 um
margin to the die edge that keeps the supply straps clear of the pins.

6.2 Regions
-----------

The regions are shown below, south at the bottom. The lane ways fill the north
edge, whose 84 um macro height sets the depth of the lane row.

.. code-block:: text

    170 +--------------------------------------------------------------+
        | W0 | lane 0 | W1 | W0 | lane 1 | W1 |  statistics  | H0 |h| H1 |
        |  S |channel | FS |  S |channel | FS |    logic     | H2 |h| H3 |
     86 |   lane 0 logic  |  lane 1 logic   |                     |
        |          | crossbar |   record buses east-west         |stats |
        | front 0  | front 1  |  front 2  | front 3              | host |
     28 | Q Q Q Q  | Q Q Q Q  |  Q Q Q Q  | Q Q Q Q              | CDC  |
      0 +--------------------------------------------------------------+
          port 0    port 1  clk  port 2    port 3               host, test

The widths follow from the outline and the synthesized units. The histogram
column is two bank widths plus an 18 um channel, 51.4 um. Each lane slot is its
two ways and a 56 um channel between them, 122.5 um, from the west edge. The
statistics logic, nearly four times its planned size, takes the north between
lane 1 and the histogram column as well as the column below the banks. The
queue slices stand on the south edge, where the capture buses cross them on
M5 and M7 to the front ends above, so the horizontal layers between the front
ends and the lanes stay whole for the record buses. After a first placement the
crossbar's registers are moved as a block under lane 0's way 1 and lane 1's
way 0 and held there, because the placer otherwise pulls them into the port-0
corner. Soft blockages 6 um deep keep cells out of the mouth of every macro
channel, and every macro has a 2 um halo. The run record "Routing the
resized floorplan" gives the congestion before and after these choices.

6.3 Macro placement
-------------------

Macros are never rotated by 90 degrees, because their pins are on M4. Each
macro faces a channel with its pins, and the placement of each kind is listed
below.

==================  =======================  =======================  ======================================
Macro               West of its channel      East of its channel      Placement
==================  =======================  =======================  ======================================
Lane way            way 0, S (R180)          way 1, FS (MX)           north edge, at the ends of a lane slot
Histogram bank      banks 0 and 2, S         banks 1 and 3, FS        north-east corner, two rows
Queue slice         slices 0 and 2, S        slices 1 and 3, FS       south edge above each port's pins,
                                                                      pairs centred on the quarters of the
                                                                      span
==================  =======================  =======================  ======================================

In both orientations the clock and control pins are at the south end of the
macro. The two rows of histogram banks stand 1.08 um apart, because the first
data pins of a south bank lie 48 nm below its north edge and an M4 wire on
them breaks spacing to an abutted bank. The read and write data registers of each macro are placed in its
channel beside the pins.

6.4 Pins
--------

Every port is on the south edge. The groups are listed below, west to east.
Buses run from bit 0 upwards. The 1,668 pins are spread evenly over the core
width, alternately on M5 and M7 and snapped to the tracks of their layer, at
about 0.23 um.

=======================  ==============================================================  ======
Group                    Ports                                                           Pins
=======================  ==============================================================  ======
Port 0 capture           ``cap0_tdata``, ``cap0_tuser``, ``cap0_tkeep``,                 370
                         ``cap0_tvalid``, ``cap0_tlast``
Port 1 capture           ``cap1_*``, same order                                          370
Core clock and reset     ``clk_core``, ``rst_core_n``                                    2
Port 2 capture           ``cap2_*``                                                      370
Port 3 capture           ``cap3_*``                                                      370
Configuration in         ``cfg_tdata``, ``cfg_tkeep``, ``cfg_tvalid``, ``cfg_tlast``,    75
                         ``cfg_tready``
Reports out              ``rpt_tdata``, ``rpt_tkeep``, ``rpt_tvalid``, ``rpt_tlast``,    75
                         ``rpt_tready``
Host clock and reset     ``clk_host``, ``rst_host_n``                                    2
Test                     ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``           34
=======================  ==============================================================  ======

The core clock enters between ports 1 and 2, so its tree starts at the middle
of the edge.

6.5 Size after layout
---------------------

Synthesis gives 102,564 standard cells and the routed block holds 123,328,
both without the 24 macros, and the routed count also without well taps and
fillers. The layout adds 20,764 cells net, mainly hold cells (7,203), slew
and load buffers (6,793), clock tree buffers (3,438), setup repair (1,993),
port buffers (1,577) and tie cells (1,068), less 1,407 synthesized cells that
repair removed (run record "Cells added by the layout", section 7). The plan
of section 1 gave about 86,000 placed cells at four lanes, and its unit
estimates come to 65,300 cells for the units as built with two lanes.

Each cell is counted in the unit that most of its loads belong to. Clock tree
buffers count as the clock tree, and scan buffers, repeaters and the hold
cells of the scan shift paths as scan. The synthesized sizes therefore differ
from the unit-alone figures of section 1. The size of each unit at synthesis
and after layout is listed below against the plan, with the area of its
standard cells.

========================  ========  ===========  ==========  ========  ==========  ======
Unit                      Planned   Synthesized  Area (um2)  Routed    Area (um2)  Growth
========================  ========  ===========  ==========  ========  ==========  ======
Port front ends (4)       18,000    11,525       1,841       17,083    2,492       +48%
Record queues (4)         2,800     8,975        1,425       10,907    1,770       +22%
Crossbar and key hash     4,500     5,907        1,123       6,442     1,366       +9%
Match lanes (2)           28,000    33,286       5,124       36,065    5,953       +8%
d_ms table                in lanes  2,395        463         2,577     558         +8%
Statistics                10,000    35,579       5,186       37,898    5,952       +7%
Host interface            2,000     4,860        1,006       5,662     1,250       +17%
Top level and resets      none      21           6           40        8
Clock tree                none      0            0           3,438     370
Scan                      none      16           1           3,216     192
Total                     65,300    102,564      16,175      123,328   19,911      +20%
========================  ========  ===========  ==========  ========  ==========  ======

The record queues are three times their plan at synthesis, because each queue
keeps a head record and two spare records of 256 bits behind its macros to
cover the read latency. After layout they also carry 1,034 tie cells, one
for each write mask bit of the 16 queue macros, and hold cells at the macro
inputs. The host interface is more than twice its plan, because its two
clock-crossing FIFOs are built of 1,172 flip-flops, beside 758 configuration
register bits. The statistics unit is 3.6 times its plan for the reasons
given in section 1.

The front ends grow most in layout. Their capture inputs carry 3,018 hold
cells on 1,415 of the 1,428 input bits, about two a bit, which take 224.2 um2
and 0.359 mW at full load (typical corner). This is the cost of the minimum
input delay of 0 ps on the capture buses. The port delays count from the mean
register arrival, and sign-off holds the capture registers within 32 ps of
it, so their clock can lead by only about 10 ps at the fast corner (section
8), and delay cells hold each input past the registers' hold window. Each
capture input bit also has its own port buffer. The scan shift paths carry
3,110 hold cells, since layout times them with ``scan_en`` free and each hop
is a bare wire. The clock tree draws 18.4 mW at full load, 31% of the power
of the standard cells.

7. Power grid and bumps
=======================

Signals use M1 to M7, and M8 and M9 carry only power. The grid layers are listed
below (dimensions in um, pitch per rail).

=======  ===========================================  =======  =======
Layer    Use                                          Width    Pitch
=======  ===========================================  =======  =======
M1, M2   followpin rails                              0.018    0.54
M5       straps                                       0.12     5.4
M6       straps                                       0.288    5.4
M7       straps to the mesh                           0.544    21.6
M7       straps over the macros                       0.544    4.0
M8       mesh, VDD and VSS alternating every 3 um     2.0      6.0
M9       mesh, VDD and VSS alternating every 3 um     2.0      6.0
=======  ===========================================  =======  =======

Over each macro, M5 straps pick up its horizontal M4 supply bars and M6 and M7
carry them to the M8 mesh, which crosses every macro. The supply comes from
one bump array of 50 um pitch over the block, whose sites VDD and VSS share in
a checkerboard. The array holds 7 columns from x = 19.08 um and 4 rows from
y = 11.27 um of the die, the most whose 16 um landings lie wholly over it,
so each rail has 14 bumps and a bump of its own every 70.7 um along the
diagonals. The south-west site lies midway between two M9 VDD straps. The
50 um pitch is not a multiple of the 6 um strap pitch, so the straps under a
landing shift from site to site, and each landing covers two or three
straps of its own net. Sign-off feeds each rail at five points along
each of these straps, 170 points a rail, which ``scripts/bump_sources.py``
derives from the routed DEF. Integration notes section 7.1 gives the places.
The static IR limit is given in section 10.

The widths and pitches follow from the full-load current. In sign-off's model
the block draws about 150 mW at full load (section 10), 214 mA a rail, or
3.7 uA per um2 of core. With a bump of each rail on every other site of the
50 um array, an interior bump feeds 5,000 um2 with about 18.5 mA, and the
farthest point of its share lies 50 um away, at a site of the other rail.
The M8 and M9 straps spread that current from the landing like a sheet of
rho p / w per square, with rho = 0.40 ohm per square on both layers and
straps of width w every p um. Spreading from a landing of about 8 um radius
to 50 um costs I / (2 pi) ln(50 / 8), or 5.4 mV per ohm per square at
18.5 mA. Straps of 2 um, the widest that the kit's rules allow on M8 and M9,
every 10 um a rail give 2.0 ohm per square and about 10.8 mV of the 16.8 mV
limit. Every 6 um a rail they give 1.2 ohm per square and about 6.5 mV.

Below the mesh the drop is local. A queue slice draws 3.1 mW at full load,
1.97 mW of Liberty power and 1.09 mW of access power, so 4.4 mA flows
through the M7 straps over it between its M4 bars and the M8 straps that
cross it. With M8 every 10 um a rail no point of a 28 um slice is more than
5 um from an M8 strap of each rail, against 12.5 um before, and the M7
straps over the macros are twice as wide as the first 0.288 um ones. The
south edge, under the queue row, holds the densest current of the block and
is 25 um from the nearest row of VDD bumps, so the M8 mesh starts with a VDD
strap along that edge. The M5 to M7 straps of the standard-cell area are
unchanged, because they take signal tracks: M7 straps every 10.8 um cost
26 ps of setup slack in a trial layout.

The drop at full load of the release 1.3 layout is listed below for both
meshes, from sign-off's IR check with the shared array (run record "Release
1.3 sign-off"). The hot spots lie in the queue row along the south edge,
where each rail has a bump only every 100 um.

==============================================  ===========  ===========
Mesh                                            VDD          VSS
==============================================  ===========  ===========
2 um every 10 um a rail (release 1.2 mesh)      2.43%        2.90%
2 um every 6 um a rail (release 1.3)            1.74%        2.00%
==============================================  ===========  ===========

Releases 1.0 to 1.2 were judged with two separate 50 um arrays, one a rail,
offset by half a pitch, with rows partly off the die. That plan fed each rail
from a bump every 35.4 um, more than one array over the block can give, so
their figures (run record "Static IR drop at full load") do not show the
margin. Under the shared array the release 1.2 layout drops 2.38% on VDD and
2.83% on VSS.

8. Clock structure
==================

The ``clk_core`` tree starts at its pin in the middle of the south edge. A
balanced trunk feeds one root clock gate per front end, per lane and per
statistics bank, and synthesis or the RTL adds leaf gates below them on every
register with an enable. Each root enable is the registered OR of the unit's
reset, every valid bit in its pipelines and the work arriving at it, so a gate
never closes on work in flight. The enables come straight from a register with
at most one gate in between, because a root gate's clock arrives earlier than
the clock of its flip-flops.

The ``clk_core`` tree is built of SLVT buffers, and its root, leaf and capture
gates are SLVT ICGx2 cells, except for 192 of the 2,228 leaf gates, which the
tree step sizes back to RVT. At the slow corner's 0.63 V an RVT tree of the
same shape took 468 to 513 ps to the flip-flops over 10 to 12 cells, because
the tree builder chose RVT cells and an RVT ICGx2 needed a buffer below it to
drive its cluster. The SLVT tree takes 292 to 329 ps over 10 to 12 cells in the
routed block. Its first two buffers carry the clock from the pin to the middle
of the die in about 73 ps, over a distance that the pin's place on the south
edge fixes, and the two gates in series on every gated path are part of the
gating scheme above. An SRAM gate behind a root gate hangs on a net of its
unit's tree at most 80 um away, a queue SRAM gate on a trunk net at most 60 um
away, and a capture gate on a net at most 90 um away. The latency is listed
below at the slow corner without OCV derates, as medians over the sinks of each
kind, for the routed RVT tree of the earlier layout and the SLVT tree of the
released one (run record "Clock tree insertion delay").

=====================================  ================  ================
Part of the path                       RVT tree          SLVT tree
=====================================  ================  ================
Trunk buffers, to a flip-flop          273 ps            159 ps
Root gate                              28 ps             18 ps
Buffers between root and leaf gate     136 ps            86 ps
Leaf gate                              27 ps             15 ps
Leaf buffers                           35 ps             25 ps
Flip-flops, min to max                 468 to 513 ps     292 to 329 ps
Capture registers, median              488 ps            297 ps
SRAM clock pins, min to max            426 to 457 ps     216 to 305 ps
SRAM lead on its registers, min        34 ps             12 ps
=====================================  ================  ================

The capture registers of a front end (``tdata``, ``tuser``, ``tkeep``,
``tlast``) sit outside its root gate behind a leaf gate enabled by the raw
``capN_tvalid``. The registered ``tvalid`` is clocked by the ungated clock. The
first beat of a frame on an idle port is therefore captured, and the root gate
opens from the registered ``tvalid`` a cycle later.

The capture inputs have a minimum input delay of 0 at the mean clock arrival,
so a capture register clocked late needs hold cells on every input bit. The
tree step therefore moves each capture leaf gate to an earlier tree net, so
that its registers lead the mean by up to 10 ps at the fast corner, less where
the gate's raw ``tvalid`` enable would lose its setup margin. The lead is
small because sign-off holds every register on a port path within 32 ps of
the mean at each corner, and a lead set at the fast corner grows about 1.6
times at the slow one. With a 35 ps lead the earliest capture register stood
50 ps ahead of the mean at the slow corner. A gate hangs on
a net at most 90 um away, and every tree net that takes a moved gate has its
driver sized up until its loads see at most 60 ps of slew at the slow corner,
which keeps each clock pin under sign-off's 60 ps at the typical corner.

Each SRAM clock pin, after its own gate, is aimed about 60 ps ahead of the
registers at its pins at the slow corner, which lends the read path that time.
In the SLVT tree the pins lead their registers by 12 to 100 ps, 62 ps at the
median. The early clock does not meet the macros' 50 ps hold on every input
by itself. The released layout has 471 hold cells at macro inputs, and the
layout of the RVT tree had 1,327, 1,042 of them at the queue slices, where a
traced write path had its macro clock arrive after the register that writes
it (run record "Cells added by the layout").

Each SRAM clock gate is an SLVT ICGx5, because a macro clock pin is a large
load at the end of a routed wire. With ICGx4 gates 38 macro clock pins saw 70
to 75 ps of slew at the slow corner after routing.

Both trees are built to at most 70 ps of slew at the slow corner. The flow's
clock report reads the slew at every pin of both trees (buffer and gate inputs
and outputs, register and macro clock pins) at each corner, once in each mode,
and ``scripts/check_clocks.py`` fails where a pin is over 70 ps.

The ``clk_host`` tree is small and stays in the south-east corner, where the
host side of the FIFOs sits beside its pins.

9. Timing budget
================

The slow corner is SS, 0.63 V, 100 C, with 5% OCV, the uncertainties of
section 4.1 and the 10% SRAM derate. The paths expected to bind are listed
below. Each must close in placed timing before RTL freeze. The placed timing run
gives the figures.

========================================  ==============  ========================================================
Path                                      Budget          Derivation
========================================  ==============  ========================================================
SRAM read data to registers at its pins   440 ps          640 - 20 - 218 x 1.1 + 60 (early SRAM clock), for wire
                                                          and register setup
Registers at the pins to SRAM inputs      505 ps          640 - 20 - 60 - 50 x 1.1, for register clock-to-output
                                                          and wire
SRAM input hold, fast corner              33 ps needed    50 x 1.1 + 8 - 30 (early SRAM clock), met by register
                                                          clock-to-output plus wire
L2 forwarding, compare, hit and way       one cycle       from registers, 104-bit compare, about 12 cell levels
Crossbar head to lane input register      one cycle       up to 260 um of repeated wire, nothing else on the path
Capture pin to first register             370 ps          640 - 250 input delay - 20
Raw ``capN_tvalid`` to its leaf gate      407 ps needed   250 input + 100 buffering + 57 gate setup, so the gate
                                                          clock may run at most 213 ps ahead of the capture
                                                          flip-flops
Root gate enable                          one cycle       from one register through at most one gate, less the
                                                          time by which the gate clock runs ahead of its
                                                          flip-flops
Statistics accumulate                     one cycle       80-bit add from registers. The sum of squares adds a
                                                          64-bit square, so only a carry enters its upper 48 bits
Host streams                              940 ps          2000 - 1000 external delay - 60, in and out
========================================  ==============  ========================================================

Every timing exception has a written reason, and the exceptions are listed
below.

========================================  =================================  ==================================================
Paths                                     Exception                          Reason
========================================  =================================  ==================================================
From ``rst_core_n`` and ``rst_host_n``    max delay 640 ps, no hold check    asserted asynchronously into synchronizers of both
                                                                             domains. The bound keeps the release within a
                                                                             cycle
Between ``clk_core`` and ``clk_host``     max delay 640 ps, no hold check    asynchronous clocks crossing only through Gray
                                                                             pointers, the words they guard and the reset
                                                                             synchronizers. One core period bounds pointer skew
``scan_en`` and ``test_mode``             held at 0 in func                  scan is off in functional mode
========================================  =================================  ==================================================

10. Power
=========

The power targets are listed below. Standard-cell power is total power less the
macros.

==================================  ==========================================  ==================================
Target                              Limit                                       Measured by
==================================  ==========================================  ==================================
SLVT cells                          at most 32% of cells                        netlist count
Idle standard-cell power            at most 15% of full load                    power run on the idle activity
Partial-load standard-cell power    at most 35% of full load                    power run on the partial activity
Flip-flops behind clock gates       at least 92%                                netlist count
SRAM enables                        access cycles only, none in idle            idle testbench run
Static IR drop                      3% per rail at 1.25 x full load, checked    sign-off
                                    as 2.4% at full load
==================================  ==========================================  ==================================

Static drop scales with current, so 3% at 1.25 times full-load power is 2.4% at
full-load power. The three workloads are listed below. The testbench gives the
activity of each.

=============  ==================================================================  ============================
Workload       Traffic                                                             Use
=============  ==================================================================  ============================
Full load      all four ports at line rate with 128-byte PTP frames, all eight     peak power, IR, throughput
               streams active
Idle           configured, no frames                                               idle power
Partial load   port 0 at line rate with 128-byte frames, 1% of them PTP            partial-load power
=============  ==================================================================  ============================

Every power and IR figure is taken over one window of each run, which the
testbench marks with two FIGURE lines, ``steady_start_ns`` and
``steady_end_ns``. In the full- and partial-load runs the window opens when the
first beat is 400 ``clk_core`` cycles old, after the queues and lanes have
filled, and closes when the first port that played runs out of beats, since
the offered load falls from then on. In the idle run it is the quiet stretch
of 6,000 cycles. Sign-off's power and IR checks, ``make power`` and ``make
sram_rates`` all take this window. In the full-load run it spans 977.6 to
4,275.5 ns (5,153 cycles).

For IR each macro draws 5 mW (256x256), 2.5 mW (64x64) or 2 mW (256x64) at one
access per cycle, scaled by its access rate in the full-load window. The rates
are listed below as reads and writes per ``clk_core`` cycle.

==================  ==========================  =====================  ===============
Macro               Instances                   Access rate            IR power
==================  ==========================  =====================  ===============
Lane way 0          2                           0.874 to 0.876         4.38 mW
Lane way 1          2                           0.647 to 0.648         3.24 mW
Queue slice         16                          0.434 to 0.435         1.09 mW
Histogram bank      4                           0.322 to 0.416         0.83 mW
==================  ==========================  =====================  ===============

Two lanes share the traffic of four ports, so a lane way is read for nearly
every event. The IR run counts each macro at its Liberty power in the window
plus the figure of the busiest instance of its kind (4.381, 1.088 and
0.832 mW). The kit's Liberty power of these macros is a placeholder and not
the specification's figure, so the figure is added rather than substituted,
and no macro is counted below the specification's current. Lane way 1 and
the quieter histogram banks are counted high by the difference in rate, and
every macro by its Liberty power, which is 51.7 mW over all 24 at full load.

11. Verification
================

11.1 Reference model and test cases
-----------------------------------

The specification and a Python reference model came before the RTL. The model
gives the expected statistics, counters and percentiles of each test case in
``tests/cases/``. The case generator chooses keys so that results do not depend
on cycle timing. No two live entries share a lane set under the set function
of either release unless the case is about that. Every case but the two of
the release 1.0 set fault therefore gives the same results on the RTL of both
releases, and for those two the generator requires that the model give other
results under release 1.0. Each d_ms value that a Delay_Resp reads was
written at least 200 cycles earlier and is not rewritten with another value
near it. No merge buffer can overflow unless the case is about that.

11.2 Testbench runs
-------------------

The self-checking testbench is written from this specification and the
interface document, independently of the RTL. Its runs are listed below and
take about 4 s of simulation together.

================  =====================================================================================
Run               Covers
================  =====================================================================================
workload          full load, throughput (``FIGURE event_rate_mps``, ``FIGURE dropped_events``) and the
                  activity for power
idle              configured with no frames, no report and no SRAM enable, then isolated events into
                  idle units
partial_load      port 0 at line rate with 1% PTP frames, activity for power
config            register writes and reads, read-back after every other register is written,
                  unlisted and read-only addresses
percentile        percentiles, clears and bin access, a bank loaded with two clustered streams
parse             every encapsulation, tags, IPv4 options, IPv6 extension headers, other types,
                  IPv6 Next Header values one bit from UDP
pairing           cases four_port_sync, residence_clocks, path_delay, same_set, pairing_rules
                  (the Murphi counterexamples), large_errors (results up to 2 ms), and
                  from release 1.1 lagging_port and lagging_follow_up (one master at line
                  rate with consecutive sequenceIds, port 1 five Sync intervals late, whole or
                  only its Follow_Ups)
drops             disabled port, short frames, queue overflow, a burst of Syncs ahead of their
                  Follow_Ups that makes both lanes drop results
reset_core        core reset alone in mid-traffic and at every word of a packet, access in the first
                  cycle after it
reset_host        host reset alone in the same way
reset_both        both resets at the minimum length from a random start, and in each cycle of a
                  transfer between clocks
================  =====================================================================================

Every run also checks that ``cfg_tready`` stays low for at least 256
``clk_core`` cycles after ``rst_core_n`` rises, the length of the reset sweep.
The own checks of section 11.4 run the idle and reset runs in the four-state
simulator, and bind an SRAM enable check into every macro wrapper for the idle
and workload runs.

================  =====================================================================================
Run               Results at commit ea78ad6
================  =====================================================================================
all eleven        pass under sign-off's bench check; workload 1,350.4 M events/s, 0 dropped
================  =====================================================================================

11.3 Murphi models
------------------

The lane's pairing protocol was model-checked before its RTL. Two small Murphi
models in ``model/murphi/`` are run by ``make model``, which compiles them with
rumur and fails when either finds an error. The models are listed below.

========  ==============================================================  ============================================
Model     Holds                                                           Checks
========  ==============================================================  ============================================
pairing   one lane set, one Sync key with copies at four ports (one-step  ownership (head and tail together, one narrow
          or two-step per copy), a second Sync key at port 0, a           entry per port, one recent entry), data
          Delay_Req key at ports 0 to 2 with its Delay_Resp at the        (every entry and result against the messages
          partner port, the d_ms table, two topologies                    sent, residence once per copy), order (the
                                                                          latest d_ms), every owed result given, a
                                                                          message that a state does not expect,
                                                                          deadlock and liveness
lane      the pipeline cycle by cycle, L0 to L5 and the write register,   every lookup sees the latest write to its set
          two ways, two sets, wide and narrow entries, two ports, reads   and way, no write lost, reads in even and
          in even and writes in odd cycles, the reset sweep, any event    writes in odd cycles only, no read before the
          sequence                                                        sweep, entries well formed, the pipeline
                                                                          drains
========  ==============================================================  ============================================

The pairing model treats a message that its state does not expect as an error.
A Follow_Up or Delay_Resp that finds no entry is an error unless the entry was
evicted, and the eviction must have been counted if the entry was waiting. The
lane model compares the view of each lookup in L2 with a reference table that
the decisions update in event order, and the macro contents with that table
when the pipeline is empty. Both models passed. Their size and run time with
two threads are listed below.

========  ==============  ==============  =========
Model     States          Rules fired     Run time
========  ==============  ==============  =========
pairing   4,758,920       19,022,154      172 s
lane      1,586,719       3,621,619       39 s
========  ==============  ==============  =========

The first pairing model, with both Sync keys at four ports, requests at four
ports and four topologies, ran past five minutes and was cut down. It leaves
out the following:

* copies of the second Sync key at ports 1 to 3, and Delay_Reqs at port 3,
* topologies other than the star (ports 1 to 3 behind port 0, partners equal
  to themselves) and the mixed one (ports 0 and 1 each other's upstream, port 2
  behind port 1, port 3 its own upstream, partners crossed),
* the seconds fields and the ``out_of_range`` rule, since timestamps are small
  values relative to the base,
* more than one domain slot, and domains with no slot,
* the result FIFO and the statistics, since results are checked as the lane
  gives them,
* duplicate messages and a Delay_Resp ahead of its Delay_Req (rules 3 to 5 of
  section 2.6).

The lane model leaves out one-step Syncs, ports 2 and 3, the arithmetic
pipeline and the d_ms table. It holds two sets instead of 256, so its sweep
takes two cycles after a two-cycle reset delay.

Each invariant but two, the assertions on result values, on eviction counts,
on misses, on reads in odd cycles and on a read meeting a write, and the
deadlock check were seen to
fail on a faulty variant of their model. The two invariants are one narrow
entry per port, which needs repeated Delay_Reqs that the pairing traffic never
sends, and the lane check that a key stays in its own set. Neither liveness
property was seen to fail. The model traffic sends no repeated Sync copy and
no repeated Delay_Req, so rules 3 and 4 of section 2.6 rest on the testbench
and the reference model alone. The
findings that led to the rules of sections 2.6 and 3, and the testbench case
that each counterexample became, are listed below.

=====  =============================================  =========================================  ===========================================
No.    Counterexample                                 Outcome                                    Testbench case
=====  =============================================  =========================================  ===========================================
M1     port 3 enabled with itself as upstream, a      two residence results of zero              residence enabled at a port whose upstream
       one-step Sync copy at port 3                                                              is itself: no residence result
M2     a one-step Sync at port 0, then a Delay_Req    the wide entry's second word survives      a one-step Sync, then two Delay_Reqs in
       in the same set                                alone unless way 1 is written free         its set: both Delay_Resps pair
M3     two Delay_Reqs in one set without the recent   two recent narrow entries, no single       three Delay_Reqs in one set, the third
       bit cleared                                    victim                                     evicting the first (same_set)
M4     a Delay_Resp looked up at its own port with    unmatched while its Delay_Req is held      crossed partners, Delay_Req at port 1,
       crossed partners                                                                          Delay_Resp at port 0 (path_delay)
M5     a waiting wide entry replaced by a new key     eviction not counted                       a two-step Sync whose Follow_Up never
                                                                                                 comes, then a new key: one eviction
M6     a one-step Sync at port 0, a one-step Sync     residence of port 1 lost with no count     documented as accepted (rule 6), no test
       of another key in the set, then the first
       key's copy at port 1
L1     Sync K at port 0, its Follow_Up, and a third   per-event forwarding takes way 0 from the  Sync copies at ports 1, 0 and 2 in
       event of K, taken at cycles 0, 2 and 4         Follow_Up and a stale way 1 from the       consecutive lane slots, Follow_Ups later:
                                                      macro                                      both residence errors exact
L2     a new wide entry at cycle 0, an event that     the lookup at cycle 4 misses the first     Sync K at port 0, an event of another set
       writes nothing at 2, a lookup at 4             write unless the write register keeps it   at 2, Sync K at port 2 at 4
L3     Sync K at ports 0, 1 and 0 at cycles 0, 2, 4   forwarding the older write first loses     Sync copies at ports 0, 1, 2 in lockstep
                                                      the join of port 1                         (four_port_sync)
L4     set s, set t, set s at cycles 0, 2, 4          forwarding without a set compare takes     alternating sets in one lane
                                                      the other set's word                       (same_set)
=====  =============================================  =========================================  ===========================================

11.4 Sign-off and project checks
--------------------------------

Sign-off checks the testbench on RTL and netlists with coverage and mutants,
equivalence, clock-domain crossings, timing in both modes at the slow and fast
corners with extracted parasitics and 5% OCV, port budgets, slew, capacitance
and fanout, placement, routing, antennas, the power grid, static IR drop, DRC
and LVS. The project's own scripts cover the rest, listed below.

=========================================  ===============================================  ==========================
Check                                      Pass condition                                   Command
=========================================  ===============================================  ==========================
Scan shift simulation                      every chain shifts a pattern from ``scan_in``    ``make scan_shift``
                                           to ``scan_out``
Four-state simulation after reset          no control output unknown                        ``make four_state``
SRAM enables                               no enable in idle, known address on access       ``make sram_enables``
Clock-gating share                         at least 92% of flip-flops behind a gate         ``scripts/gating_share.py``
SLVT share                                 at most 32% of cells                             ``scripts/slvt_share.py``
Workload power                             idle and partial load within section 10          ``make power``
Floorplan and chains                       outline, utilization, keep-outs, pin side and    ``scripts/check_floorplan.py``
                                           order, macro orientation, layers, chains, scan
                                           enables
Flow slack and router violations           nothing negative or left that the pending list   ``scripts/check_slack.py``,
                                           lacks                                            ``scripts/check_route.py``
Clock tree slew                            every tree pin at most 70 ps at each corner, in  ``scripts/check_clocks.py``
                                           both modes
Bump feed points                           every bump covers a strap of its net, and the    ``scripts/bump_sources.py``
                                           configuration's points equal the DEF's
Hand-off views                             every port in each view, fast < typical < slow   ``make check_views``
Equivalence of the routed netlist          the routed netlist equals the synthesized one    ``make equiv``
                                           and the RTL, with ``scan_en`` at 0
Release 1.1 function                       model self-test, case freshness and sign-off's   ``make eco_function``
                                           function checks pass on the patched copy
Release 1.1 equivalence                    the ECO netlist before placement and the routed  ``make eco_equiv``,
                                           one equal the reference synthesis and the        ``make eco_equiv_final``
                                           patched RTL
Release 1.1 layout                         slack, router violations and clock tree slew of  ``make eco_layout``,
                                           the ECO layout as for release 1.0                ``make eco_clocks``
=========================================  ===============================================  ==========================

CI runs every check above on each commit, and the README gives their results.
``make signoff`` runs the same checks from a clean checkout and then the whole
sign-off run, and passes only on its ``SIGNOFF PASS`` line. Each check was seen
to fail once on a bad input: the clock slew check on the layout with ICGx4
SRAM gates, the four-state runs on a report
sender without the reset of ``rpt_tlast``, the scan enable trace on a DEF
with one ``SE`` pin cut, the bump check on the earlier M9 grid, the view check
on a slow model copied over the fast one, the power check on a mislabelled
report, the equivalence proof on a netlist with one gate changed, the SRAM check with its idle flag
held high in the workload run, the shares and the slack check on doctored
summaries, the floorplan check on a layout with a rotated lane macro, a pin
on M6 and a chain ending on a synchronizer, and the scan shift simulation on a
netlist with a chain cut open, with a bypassed flop and with a wrong length in
the chain list. Of the release 1.1 checks, the model self-test failed with
the release 1.0 set function in place of the new one, sign-off's bench
check failed on one changed expected word of the patched copy, and the ECO
equivalence proof failed on a fold cell changed from XNOR to XOR.

12. RTL freeze
==============

RTL freeze is declared at commit c9866ec, the last RTL change, which the
first whole sign-off run called for (run record "First whole sign-off run").
From freeze on, the RTL, ``LANES`` = 2 and the outline are fixed, and a later
RTL change needs a reason from a report, a review finding or a failing test.
The freeze synthesis gives 102,588 cells, 24 of them macros, and 28,338
registers. The fixed outline is listed below.

===========================  =====================  ===============
Item                         Size (um)              Area (um2)
===========================  =====================  ===============
Core, 631 rows, 6,310 sites  340.74 x 170.37        58,051.9
Die, 1.08 um margin          342.90 x 172.53        59,160.5
===========================  =====================  ===============

The starting utilization, the macros and the standard cells with scan flops
over the core, is 62.0%.

At freeze every testbench run, both Murphi models, sign-off's RTL and
equivalence checks and the placed timing of section 9 pass.

13. Release 1.1
===============

13.1 Change
-----------

Release 1.1 changes one function, the lane set at two lanes, which takes
{h[9] ^ h[1], h[8:2]} in place of h[9:2] (section 2.4). Everything else,
including the register map, the ports and the timing budgets, is that of
release 1.0. Release 1.0 stays buildable as signed off, so its RTL, model,
cases, testbench and scripts are left as they are. Every change to them is a
patch in ``eco/`` that make applies to a copy in ``build/eco/src``. The
patches are listed below.

=====================  ============================================================
Patch                  Contents
=====================  ============================================================
``eco/rtl.patch``      set function of the crossbar, ``fetch_set`` loads it
``eco/model.patch``    one set function with the release as a parameter, the case
                       planner and order checks under both releases, the self-test,
                       the loss-rate estimate
``eco/tb.patch``       the testbench's set of a key and burst key choice at release
                       1.1, the case folder as a plusarg
``eco/tests.patch``    the cases generated again, with lagging_port and
                       lagging_follow_up
=====================  ============================================================

13.2 Layout ECO
---------------

Release 1.1 is built on the routed release 1.0 database, not by a new
layout. Synthesis at two lanes removed the XOR tree of h[1], 11 key bits per
port. The ECO adds that tree beside each port's queue head register and an
XNOR fold in front of bit 7 of the port's set register in the crossbar, which
sits under the lane macros. The head registers drive only QN, so the tree
gives the complement of h[1] and the fold is an XNOR. The stages are listed
below. Each is a script in ``flow/`` that finds its cells and pins by query
and saves its own database in ``build/eco/layout``.

============  ================================================================
Stage         Work
============  ================================================================
eco_start     the routed release 1.0 database before fillers, rebuilt by make
              from the frozen files, written as the frozen start DEF
eco_netlist   tree and fold of each port, proved equal to the reference
              synthesis of the patched RTL and to that RTL before placement
eco_place     new cells legalized near their fan-in, every start cell locked
eco_route     incremental global and detailed routing of the touched nets
eco_repair    repair on extracted wires with the start cells held
13_final      fill, final DEF and netlist, extracted timing, GDS and picture
============  ================================================================

The ECO adds 44 cells (36 XOR2x1, 4 XOR2x2 and 4 XNOR2x1, all LVT) and moves,
removes or resizes none. No flip-flop is added, and the scan chains, clock
tree, grid, pins and outline are unchanged. The longest new wire carries port
0's h[1] over 105 um. The new paths have at least 54.6 ps of setup slack at
SS and 66.5 ps of hold slack at FF, so the repair stage found nothing to
mend (run record "Release 1.1 layout ECO").

13.3 Sign-off of release 1.1
----------------------------

Release 1.1 has a sign-off configuration of its own (``ptpm-eco``) with the
same locked limits, the patched copy as its design, the reference synthesis
as the netlist that the equivalence check compares with, and a frozen table.
That table holds pins, pin order, outline, clock tree and placement to the
start database and keeps the M8 and M9 layers, so that the grid is shown
unchanged. At commit f82cbfd ``make signoff_1.1`` builds both releases from
a clean checkout and judges release 1.1 with this configuration, and
``make signoff_1.0`` judges release 1.0 with its own. Release 1.1 passed with the release bars at commit
fc5cb34 (run record "Release 1.1 sign-off"), with the setup and hold slack
of release 1.0 and its IR drop within 0.01 percentage points.

14. Release 1.2
===============

14.1 Scope
----------

Release 1.2 keeps the function and the abstract of release 1.1 and spends
less power in the standard cells. It is a new layout of the reference
synthesis of release 1.1, not an ECO, since most of the power that a layout
can save lies in the clock tree, which an ECO cannot rebuild. The RTL, the
testbench, the cases and the release 1.1 patches are unchanged. The outline,
pins and pin order, macro origins and orientations, the M8 and M9 grid and the
bump plan are those of release 1.1.

Release 1.2 is built in ``build/r12`` by the stage scripts in ``flow/r12``
and the settings in ``tools/hooks_r12.tcl``, which the stages of releases 1.0
and 1.1 never read. A change for release 1.2 therefore cannot rebuild the
earlier releases differently. The reports, power runs and views share the
release 1.0 scripts, so that the releases are measured alike. ``make check``
and ``make signoff`` compare the final DEFs of releases 1.0 and 1.2 with the
checksums of their release runs and fail on a difference.

14.2 Clock tree and arrival
---------------------------

The parent clocks the MAC and the host registers at the block's mean register
clock arrival, and every port budget of the hand-off constraints counts from
it. The mean arrival of ``clk_core`` and ``clk_host`` at SS, TT and FF must
therefore stay within 5 ps of release 1.1, which is given below (integration
notes, section 8).

=========  ======  ======  ======
Clock      SS      TT      FF
=========  ======  ======  ======
clk_core   301.5   230.1   191.6
clk_host   150.4   116.7   99.1
=========  ======  ======  ======

The tree is built with a skew bound of 40 ps and a slew aim of 66 ps at the
registers at SS (about 52 ps at TT), where release 1.1 used 25 ps and 60 ps.
The tree then needs 1,892 buffers for ``clk_core`` in place of 3,243, and
arrives about 31 ps early at SS. After the repair on extracted wires, the
arrival stage measures each mean arrival at the three corners and puts one
or two buffers in front of the tree's first cell, chosen from the BUFx2 to
BUFx5 cells of the three threshold voltages, so that the largest distance
from the table above is least. Every register of a clock moves alike, so
skew and the paths between registers do not change. A tree that is early at
one corner and late at another cannot be mended there, so the lower levels
of the tree stay in SLVT, whose delay changes least between corners.

14.3 Targets
------------

The targets of release 1.2, which release 1.4 takes as well (section 16.3),
are listed below. Power is measured as for release 1.1: the patched workload, the steady window, the typical corner and the
activity of a gate-level run of the routed netlist, with release 1.1 measured
again in the same build. Glitch power is not modeled, in either release.

=================================================  =========================================
Figure                                             Release 1.2 target
=================================================  =========================================
Standard-cell power at full load                   at most 52.9 mW, 10% under release 1.1
Idle and partial load                              at most 15% and 35% of full load, and no
                                                   more mW than release 1.1 (7.18, 10.43 mW)
Mean register arrival, both clocks, each corner    within 5 ps of release 1.1
Setup at SS in sign-off, functional mode           at least +10 ps
Hold at FF in sign-off, both modes                 at least +5 ps
Routed standard cells and cell area                no more than release 1.1 (123,372;
                                                   19,918.9 um2)
Static IR drop per rail                            at most 2.4%
Other targets of this specification                as for release 1.1
=================================================  =========================================

The floorplan check holds the freeze netlist, which fixed the outline, to
62% starting utilization or more. Release 1.2 keeps that outline exactly, so
its placed utilization is reported and bounded only from above (72%), and the
outline is held by the check and by sign-off's die area goal.

14.4 Sign-off of release 1.2
----------------------------

Release 1.2 has a sign-off configuration of its own (``ptpm-r12``) with the
locked limits, the patched copy as its design and the reference synthesis of
release 1.1 as its netlist. Its frozen table holds pins, pin order and
outline to the final layout of release 1.1 and keeps the M8 and M9 layers.
``make signoff_1.2`` builds releases 1.0 and 1.2 and judges release 1.2. The
scan chains keep the order that the placement stitch gives them, and the
routed netlist is shifted through the chain list traced on the routed DEF
(``make r12_scan_shift``). Release 1.2 passed with the release bars at commit
8a96bbd (run record "Release 1.2 sign-off", run 45), with the setup and hold
slack that its recording run gave.

15. Release 1.3
===============

15.1 Scope
----------

Release 1.3 mends three faults at the ports and is laid out again. The rules
that change are those of the abort word (interface section 4.3), of the
report of a packet cut by a core reset (section 4.2) and of the d_ms entries
of a domain slot that a register write changes (section 2.7). No feature is
added. The frozen RTL, testbench and cases and the release 1.1 patches stay
as they are. The release 1.3 patches of RTL and testbench lie in
``eco/r13``, and ``make r13_source`` applies them to a copy of the patched
release 1.1 sources.

The RTL changes are listed below.

================================  =============================================================
Module                            Change
================================  =============================================================
``ptpm_host_sender``              the abort word is sent with ``rpt_tkeep`` = 8'h00
``ptpm_host_receiver``            the cut report is offered to the sender only once the
                                  discard has ended, and its opcode and tag are taken at the
                                  first core reset of the packet
``ptpm_host_registers``           a write of 0x0002 gives a pulse for each slot whose
                                  domainNumber or valid bit it changes, one cycle later
``ptpm_host``, ``ptpm``           the pulses pass to the d_ms table
``ptpm_dms_table``                a pulse clears the valid bits of its slot at the four ports
================================  =============================================================

15.2 Layout
-----------

Release 1.3 is a new layout of the reference synthesis of its RTL, in
``build/r13``, by the stage scripts of release 1.2 with the grid of
``flow/r13/grid.tcl``. Pins, pin order, outline, macro places and the target
arrival of the clock trees are those of release 1.2. The M8 and M9 straps lie
every 6 um a rail in place of 10 um, for the one shared bump array of
section 7. The mesh carries no signal, so the signal layers are unchanged.

15.3 Sign-off of release 1.3
----------------------------

Release 1.3 has a sign-off configuration of its own (``ptpm-r13``) with the
locked limits, the release 1.3 copy as its design and the reference synthesis
of its RTL as its netlist. Its frozen table holds pins, pin order and outline
to the final layout of release 1.2, and its IR check takes the feed points of
the shared array. Release 1.3 passed with the release bars at commit
1b9d39e (run record "Release 1.3 sign-off", run 50). ``make r13`` still
builds its layout, outside ``make check`` and ``make signoff``.

16. Release 1.4
===============

16.1 Scope
----------

Release 1.4 gives every configuration packet cut by a core reset a status 3
report of its own, in packet order, also while an earlier report waits behind
a low ``rpt_tready`` (interface sections 4.1, 4.2 and 7), and is laid out
again. No feature is added. The frozen RTL, testbench and cases and the
patches of releases 1.1 and 1.3 stay as they are. The release 1.4 patches of
RTL and testbench lie in ``eco/r14``, and ``make r14_source`` applies them to
a copy of the release 1.3 sources.

The RTL change is listed below.

================================  =============================================================
Module                            Change
================================  =============================================================
``ptpm_host_receiver``            ``cfg_tready`` is low from the ``tlast`` word of a packet cut
                                  by a core reset until the sender takes that packet's status 3
                                  report, so the one cut report that the receiver holds is
                                  never needed twice
================================  =============================================================

With the report stream free, the sender takes the report in the cycle after
the ``tlast`` word, and ``cfg_tready`` is low for that one ``clk_host`` cycle.

16.2 Layout
-----------

Release 1.4 is a new layout of the reference synthesis of its RTL, in
``build/r14``, by the stage scripts of release 1.3 (those of release 1.2 with
the grid of ``flow/r13/grid.tcl``) and two of its own in ``flow/r14``. After
global routing, setup is repaired on the cells of failing paths alone. On
the routed design, the SRAM clock gates of a tree net on which one of them
sees more than 60 ps of clock slew at SS go behind a buffer of their own at
their centre, before the repair on extracted wires; the tree limit of 70 ps
at every corner and the 60 ps at the clock pins at TT of section 8 then hold.
Pins, pin order, outline, macro places, the mesh and the target arrival of
the clock trees are those of release 1.3.

16.3 Targets
------------

Release 1.4 is the delivered release and has the targets of section 14.3,
with the release 1.1 figures that the section names: at most 52.9 mW of
standard-cell power at full load, no more than 7.18 mW idle and 10.43 mW at
partial load, at most 15% and 35% of full load, setup of +10 ps at SS and
hold of +5 ps at FF, no more than 123,372 routed standard cells and
19,918.9 um2 of cell area, the mean register arrival of release 1.1 within
5 ps at each corner, and a static IR drop of at most 2.4% per rail. Power is
measured as for release 1.2, on the release 1.4 workload of its copy.
``scripts/release_targets.py --release 1.4 build/r14`` judges the power,
slack, cell and area figures of the layout's own reports against these
bounds, ``make r14_arrival`` the arrival against the final clock report of
release 1.1, and sign-off the IR drop. A target that the layout misses
stands in the pending list as ``release-1.4:FIGURE`` with its figure and
its cause, and the check counts it open only while that row stands.

16.4 Sign-off of release 1.4
----------------------------

Release 1.4 has a sign-off configuration of its own (``ptpm-r14``) with the
locked limits, the release 1.4 copy as its design and the reference synthesis
of its RTL as its netlist. Its frozen table holds pins, pin order and outline
to the final layout of release 1.2, and its IR check takes the feed points of
the shared array. ``make signoff`` builds releases 1.0, 1.2 and 1.4 and
judges release 1.4. Neither the release 1.1 ECO stages nor the release 1.3
layout are built there, since no later layout starts from them.

