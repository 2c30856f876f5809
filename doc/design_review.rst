======================================
Spoonbill-PTPM design review record
======================================

1. Findings
===========

The plan was reviewed before any design work by working concrete cases through
it. Findings DR-1 to DR-12 came from that review, and a second review of the
corrected plan gave SR-1 to SR-6. Every fix below is part of the
specification. The findings, with the test or run that covers each, are listed
below. Section 2 says which of those tests and runs have been carried out.

=====  ==============================================  ========  ============================================  ==============================
ID     Failing case                                    Severity  Fix                                           Covered by
=====  ==============================================  ========  ============================================  ==============================
DR-1   An idle lane keeps its root gate closed         critical  Every root enable is the registered OR of     four-state simulation after
       through reset, so its synchronous reset never             the unit's reset, all its pipeline valid      reset, reset_both from a
       reaches it and a gate-level start from all                bits and the work arriving at it.             random start, idle run (one
       ones emits a false result and writes set 255.                                                           event into an idle lane)
       A lone Follow_Up into an idle lane stops at L1
       when the gate closes.
DR-2   The front end's root enable is registered, so   critical  The capture registers sit outside the root    idle and parse runs (isolated
       the first beat after idle, with its timestamp,            gate behind a leaf gate enabled by raw        frames after long gaps on each
       arrives while the gate is still closed and is             ``capN_tvalid``.                              port)
       lost.
DR-3   Copies of one Sync at four ports need four      critical  A Sync key takes a wide entry across both     pairing model, pairing run
       waiting entries, but a set holds two, so half             ways with D[p] and flags per port. A          (four_port_sync)
       the time errors are lost and residence errors             Delay_Req takes one way. Evictions of
       can pair the wrong ports.                                 waiting entries are counted.
DR-4   A, B and C reach one set at cycles 0, 2 and 4.  critical  Forwarding per way from the newest unwritten  lane model (L1 to L4), pairing
       A writes way 0 and B way 1, and C, forwarding             write to that set and way, among the two      run (same_set)
       only from B, misses A and overwrites it.                  older events.
DR-5   A two-step transparent clock with 1,200 ns      major     Residence error is D[b] - D[a] once both      pairing run (residence_clocks)
       residence adds it to the Follow_Up, so the                copies are complete. One-step copies are
       Sync corrections alone report -1,200 ns.                  complete at once.
DR-6   A one-step clock with 3,000 ns residence        major     d_sm = t4 - t_req - (cf_resp - cf_req), and   pairing run (path_delay)
       between slave and probe makes the mean path               d_ms is held per port and domain slot.
       delay -1,000 ns for a true 500 ns, and one
       d_ms per port lets domain 1 overwrite domain
       0.
DR-7   At LANES = 2, head-of-line blocking at four     major     LANES = 2 only with a crossbar that looks     workload run
       single-head ports saturates at 1,367 M                    past each head and with the throughput goal   (``event_rate_mps``,
       events/s against 1,351 M offered, so queues               met.                                          ``dropped_events``) at the
       overflow.                                                                                               chosen LANES
DR-8   Two time-error streams in one bank need 1.73    major     Merge buffer per bank, histogram total, lost  percentile run (two clustered
       macro cycles per cycle, and a percentile scan             count per stream, and a back-to-back scan     streams in one bank, spread
       in free cycles takes about 1,900 cycles while             with priority whose rank uses the total at    values for ``lost``)
       new samples move the answer.                              the request.
DR-9   ``cfg_tready`` stays high for a host cycle or   major     The host side discards a cut packet through   reset_core run (reset at every
       two after a core reset, so words enter a                  ``tlast`` and reports status 3.               word of a three-word packet)
       flushed FIFO and the held tail of a packet is             ``cfg_tready`` became a host register under
       read as a header.                                         SR-4.
DR-10  A time-error stream at 675 M samples/s fills a  major     Count 48, sum 80 and sum of squares 112       percentile run (bin preloaded
       32-bit count in 6.4 s, after which mean and               bits. Bins saturate with a flag. The          near saturation by a bin
       percentile ranks are wrong.                               specification states the longest interval     write)
                                                                 between clears.
DR-11  The macro Liberty charges 1.345 pJ on every     major     Each macro clock pin has its own gate         sign-off power and IR on the
       clock edge, so 44 ungated macro clock pins                enabled by the registered access. The early   full-load activity, macro
       draw about 185 mW and raise the static drop to            SRAM clock is budgeted after that gate.       power per instance in the run
       about 3%, over the 2.4% limit.                                                                          record
DR-12  Statistics need about 10,000 cells rather than  minor     Statistics estimated at 10,000 cells and      cell count per unit in the run
       5,000, and an SRAM clock 40 ps early at the               sized from the first synthesis. The SRAM      table, fast-corner hold at
       slow corner is only about 20 ps early at the              clock is about 60 ps early at the slow        every macro input in sign-off
       fast corner, short of the 50 ps hold.                     corner.
SR-1   After power-up the lane and histogram macros    critical  After a core reset each lane and each         lane model (no read before the
       hold arbitrary words, so a stale wide entry               statistics bank writes zero to all 256        sweep), four-state simulation
       can pair with a new Follow_Up and bins start              words. ``init_busy`` holds the core not       after reset, reset_core and
       from garbage.                                             ready, and nothing is taken before.           reset_both runs
SR-2   A probe on both sides of a link sees the        major     Each port has a configured partner. A         pairing model (M4), pairing
       Delay_Req at the slave-side port and the                  Delay_Resp at q looks up the Delay_Req at     run (path_delay)
       Delay_Resp at the master-side port, so a                  partner[q] and uses the d_ms of q.
       lookup at the Delay_Resp's own port never
       pairs.
SR-3   A host reset in mid-packet leaves the           major     A host reset, seen in the core domain,        reset_host run (reset at each
       core-side parser waiting for data, so the next            returns the parser to the start of a packet   word of a packet, access in
       header is taken as the data word of the cut               and abandons a report being built.            the first cycle after)
       packet.                                                   Configuration and statistics are kept.
SR-4   ANDing ``cfg_tready`` after its register with   major     ``cfg_tready`` is a ``clk_host`` register     reset_core and reset_host
       asynchronously asserted reset outputs makes an            output only, low while either reset is seen,  runs, sign-off port budgets
       output that no clock times and that can glitch            while the core is not ready and while the
       as a reset asserts.                                       FIFO is full.
SR-5   With the registered ``tvalid`` behind the leaf  critical  The registered ``tvalid`` is clocked by the   idle and parse runs,
       gate enabled by raw ``tvalid``, the flop never            ungated core clock. Only ``tdata``,           four-state simulation after
       loads the low that ends a frame, so it stays              ``tuser``, ``tkeep`` and ``tlast`` sit        reset
       high and the front end repeats the last beat.             behind the leaf gate.
SR-6   Pairing every two copies of a Sync gives six    major     Each port has a residence enable and an       pairing model (M1, residence
       results for four ports, in an order set by                upstream port. When the later of b and        once per copy), pairing run
       arrival, and cannot separate the hops of a                upstream[b] completes, the lane gives D[b] -  (residence_clocks,
       chain of clocks.                                          D[upstream[b]], once per copy b. A port that  four_port_sync)
                                                                 is its own upstream gives nothing.
=====  ==============================================  ========  ============================================  ==============================

Later work found the cases below, which are kept in the same form.

=====  ==============================================  ========  ============================================  ==============================
ID     Failing case                                    Severity  Fix                                           Covered by
=====  ==============================================  ========  ============================================  ==============================
LW-1   Four lanes synthesize to 124,670 cells, beyond  major     LANES = 2, with a crossbar stage per port     trial synthesis record,
       what the sign-off flow runs in one level on               and lane so that a head waiting for one lane  workload run (1,350.4 M
       this machine, and far from the planned 86,000.            lets the next record go to the other.         events/s, none dropped)
LW-2   The statistics unit synthesizes to about        major     None yet. The statistics column and lane      global route record
       37,000 cells, nearly four times its estimate,             slots of the floorplan must be resized from
       and spills into lane 1's channel, which                   the synthesized units, with the crossbar
       helps make global routing overflow.                       held in the middle of its band.
LW-3   At LANES = 2 hash bit 1 is unused, so           minor     None in the RTL. The specification states     case generator (keys n and
       sequenceIds n and n + 2 of one source share               it, and the case generator keeps such keys    n + 2 kept apart), pairing run
       a lane and set. A lagging port's copy of Sync             apart.
       n can then be evicted by Sync n + 2.
LW-4   ``rpt_tvalid`` stayed offered for one more      major     The sender also takes the synchronizer        reset_host run, four-state
       host edge than ``cfg_tready`` after a host                output directly, and ``rpt_tlast`` and        simulation of the reset runs
       reset, and ``rpt_tlast`` was unknown after                ``rpt_tkeep`` are reset.
       reset until the first report.
LW-5   A completion in a looped topology can give a    minor     The result is dropped and counted             drops run (result_dropped)
       fourth residence error beside a time error,               ``result_dropped``, as section 2.7 of the
       more than the arithmetic's two passes carry.              specification states.
LW-6   The crossbar arbiter set one bit of its choice  major     Each port's round-robin place is computed     sign-off RTL check, all bench
       at a computed index, so a reader that needs               with fixed indices, so every bit is written   runs (run record "First whole
       every bit written on every path inferred a                on every path.                                sign-off run")
       latch and stopped.
LW-7   Scan inputs at the end of long chain hops       major     A repair stage on the extracted routed        sign-off electrical check,
       reached 830 ps of slew against the 320 ps                 wires fixes slew and setup and routes the     ``reports/12_eco.txt``
       limit, which placement estimates had missed.              changed nets again.
LW-8   The M4 wire on the first data pin of a south    minor     The two rows of banks stand 1.08 um apart.    router check after the repair
       histogram bank, 48 nm below its edge, broke                                                             stage, sign-off routing check
       spacing to the abutted north bank.
LW-9   With each rail's M9 straps 12.5 um from the     major     Each bump lands midway between two M9 straps  ``scripts/bump_sources.py``,
       other's, a VSS bump half a bump pitch from a              of its own net, 5 um either side, and its     sign-off IR check fed at the
       VDD bump covers no VSS strap, so the rail                 16 um landing covers both.                    bumps
       cannot be fed where its bump stands.
LW-10  Sign-off's power check averaged the whole       critical  The testbench marks the steady full-load      sign-off power and IR with the
       workload run (reset, sweep, drain, read-out),             window with FIGURE lines and sign-off's       window (runs 25 and 30), make
       82.4 mW, against 59.2 mW of standard cells                power, make power and make sram_rates take    power, IR record
       alone at full load, so its IR result held at              it.
       about 40% of full load.
LW-11  At full load the first grid drops 4.02% on      critical  M8 and M9 straps of 2 um with the rails       sign-off IR check (runs 26,
       VDD and 4.20% on VSS, at the queue row and in             alternating every 5 um, a VDD strap along     28 and 30), drop maps in the
       the lane logic, against 2.4%.                             the south edge, 0.544 um M7 over macros.      IR record
LW-12  The README and integration notes gave the       minor     Every power and IR figure takes the one       README, integration notes and
       whole-run average, 82.43 mW, as power at full             window and names its run.                     power record brought to runs
       load.                                                                                                   30 and 31
LW-13  The clk_core tree reaches flip-flops in 468 to  major     SLVT tree buffers and SLVT clock gates, with  clock tree report of the routed
       513 ps at SS, about 80% of the period, over               the SRAM and capture gates' reach widened     layout, sign-off slack, clocks
       10 to 12 RVT cells, and takes 23.4 mW.                    to keep their early clock.                    and port checks (run 30)
LW-14  The layout adds 25,005 cells to synthesis,      minor     None in the design. The added cells are       make layout_cells, cells record
       2,811 of them hold cells on the capture                   broken down by kind and unit, and the cost
       inputs, with no account of their kind.                    of the 0 ps minimum input delay is stated.
LW-15  The hand-off SDC sources the sign-off           major     make views writes plain SDC with every delay  make check_views, views record
       command's Tcl file and calls its procedure,               and reference resolved, and a fresh timer
       so a chip's timing tool cannot read it.                   reads it against the block's own timing.
LW-16  The timing models were never compared with      minor     The views check probes setup, hold and        make check_views, views record
       the block's own timing at any port.                       clock-to-output of nine ports per corner.
=====  ==============================================  ========  ============================================  ==============================

The plan of release 1.1 (specification section 13) was reviewed in the same
way before the change was made. Its findings are listed below.

=====  ==============================================  ========  ============================================  ==============================
ID     Failing case                                    Severity  Fix                                           Covered by
=====  ==============================================  ========  ============================================  ==============================
ECO-1  The case generator and testbench keep their     critical  One set function in the model with the        patched workload on both RTLs,
       own copy of the 1.0 set. In the committed                 release as a parameter. The planner and the   case freshness check and
       workload a Delay_Req (domain 1, sequenceId                order checks take it for both releases, the   model self-test on the copy
       17, hash 0x25F) and a one-step Sync of                    testbench mirrors it, and the patched         (make eco_function)
       another source (sequenceId 42, hash 0x05D)                planner keeps apart keys that meet under
       lie in sets 0x97 and 0x17 under 1.0 but both              either release.
       in 0x17 under 1.1, so the Sync evicts the
       waiting request.
ECO-2  The n + 2 replacement is mostly silent on       major     Directed cases check the residence results    lagging_port and
       1.0, so a test that expects an eviction                   of the lagging port and of a port downstream  lagging_follow_up in the
       count passes on 1.0. An unplanned full-load               of it, and a variant in which only a          pairing run, failing on the
       run cannot be generated, because the                      Follow_Up lags. The model estimates the loss  1.0 RTL (make
       generator rejects order-dependent cases.                  rate of unplanned traffic for both releases.  eco_bench_release10), loss
                                                                                                               table of section 2.4
ECO-3  Two new bench runs make thirteen against        major     The directed traffic joins the pairing run,   sign-off's design and bench
       sign-off's twelve, and a second full-load case            and no second full-load case is added.        checks on the ECO
       takes the cases from 3.0 to 4.9 MB, over the                                                            configuration, case freshness
       generator's 4 MiB.                                                                                      on the copy
ECO-4  With the 1.1 model in place, the model          major     Every RTL, model and test change is a patch   make check on release 1.0,
       self-test, the case freshness check and the               in eco/ applied to a copy. The ECO has its    make eco_function on the copy
       1.0 bench fail, and 1.0 no longer rebuilds as             own sign-off configuration and design file,
       signed off.                                               and its reference synthesis its own folder.
ECO-5  The final database has fillers in every free    major     The frozen start is the routed database       sign-off's frozen check and
       site, so new cells break a frozen placement               before fillers, and the final stage runs      figures in the release 1.1
       check. An ECO route can stop on untouched                 again after the ECO. Rerouted nets beyond     run, layout ECO record
       nets (DRT-1231), and a repair limited to                  the touched ones are listed, every failing
       touched paths misses a neighbour that moved.              endpoint is repaired with the start cells
                                                                 fixed, and M8 and M9 are frozen layers.
PR-1   A new tree moves the clock arrival that the     critical  The arrival stage delays each tree at its     compare_clocks on the flow's
       parent is balanced to. A change of buffer                 clock pin so that the mean register arrival   clock report, the hand-off
       threshold voltage alone moved it by about                 of clk_core and clk_host stays within 5 ps    constraints and the models
       90 ps, and a tree 15 ps late at FF gives a                of release 1.1 at SS, TT and FF. The port     against release 1.1; make
       parent balanced to 1.1 -1.2 ps of hold on                 budgets of the hand-off constraints are       r12_check_views on the 1.2
       the capture buses.                                        unchanged.                                    database (run 42)
PR-2   The levers sit in scripts that rebuild          major     Release 1.2 has its own build folder, stage   make release_defs and its
       releases 1.0 and 1.1, so an edit for 1.2                  scripts (flow/r12) and hooks                  self-test, which fails on a
       moves 1.0, the 1.1 start and the baseline.                (tools/hooks_r12.tcl), which the earlier      DEF with one character
                                                                 stages never read.                            changed (run 42)
PR-3   Chains reordered after the tree would ship      major     The chains keep the placement stitch, and     make r12_scan_shift on the
       unshifted, since the shift simulation runs                the routed netlist is shifted through the     routed netlist, routed chain
       the placed netlist.                                       chains traced on the routed DEF.              check: 16 chains (run 42)
PR-4   Zero-delay power cannot credit logic changes,   major     No lever of the release changes the logic by  the caveat beside each power
       so a slower recipe can meet 10% on paper                  itself. The repairs after the new tree size   figure of release 1.2 in the
       while glitch power rises unseen.                          the logic anew, and glitch power is modeled   levers record and README
                                                                 in neither release's figure.
PR-5   The 62% floor of the floorplan check rejects    moderate  The floor stays for the freeze netlist. For   check_floorplan.py
       recovered area.                                           release 1.2 the utilization is bounded from   --above-only on the 1.2
                                                                 above only, and the outline is held by the    placed and routed DEFs, seen
                                                                 check and sign-off's die area goal.           to fail under a 60% ceiling;
                                                                                                               sign-off goals (run 42)
=====  ==============================================  ========  ============================================  ==============================

2. Coverage so far
==================

The tests and runs named above stand as follows. Every testbench run passes
under sign-off's bench check, both Murphi models pass (``make model``, run
again after the RTL freeze), the four-state simulation of the idle and reset
runs passes, and the SRAM enable check binds into every wrapper and passes in
the idle and workload runs. The whole sign-off run on the frozen layout of
commit de909f6 (run record "Whole sign-off run on the frozen layout") passed
every design check. Its gate-level simulation passed every run on the
synthesized and routed netlists from three random starts and from all ones
(DR-1, SR-1), its power and IR checks ran on the workload's activity with each
macro's access-rate power (DR-11), averaged over the whole run rather than the
full-load window (LW-10), and hold at the fast corner, macro inputs
included, met by +5.7 ps (DR-12). The later findings LW-6 to LW-9 are covered
by the RTL, electrical, routing and IR checks of that run and by
``scripts/bump_sources.py`` in CI. The two later whole runs on the same layout
(run record "Recorded and passing sign-off runs") repeated these results;
the second of them ended in ``SIGNOFF PASS``, with its mutation check
catching 30 of 30 mutants and 20 of 20 control mutants on the current
bench.
The layout with ICGx5 SRAM clock gates then passed ``make signoff`` with the
release bars (run record "Release sign-off run"), with hold at the fast
corner, macro inputs included, met by +6.5 ps (DR-12) and the same IR
figures (DR-11).

On the released layout (run record "Release sign-off at full load") the
power and IR checks take the steady full-load window (LW-10) and pass at
2.05% on VDD and 1.84% on VSS with the new grid in run 33 (LW-11), whose drop maps before and after are in the
IR record. The README, the integration notes and the power record give the
power of every workload from that window (LW-12). The clock tree report of
the routed layout gives 292 to 329 ps to the flip-flops at the slow corner,
and sign-off's slack, clocks and port checks pass on the SLVT tree (LW-13).
``make layout_cells`` breaks down the 20,764 cells that the layout adds
(LW-14), and ``make check_views`` reads the plain hand-off constraints in a
fresh timer and probes the timing models (LW-15, LW-16); both run on the
released build, and the views check runs in CI.

For release 1.1, ``make eco_function`` on the patched copy (run 35, run
record "Release 1.1 function") passed the model self-test, which checks the
known-key sets of both releases and that one source's sequenceIds meet only
451 or more apart under 1.1, the case freshness check, and sign-off's lock,
design, bench, coverage and mutation checks on the ECO configuration, with
the patched workload passing on the release 1.1 RTL (ECO-1, ECO-3, ECO-4).
The same workload passes on the release 1.0 RTL, where the directed cases
lagging_port and lagging_follow_up fail as the fault predicts (run 36,
ECO-2), and the loss-rate table of specification section 2.4 comes from the
model (ECO-2). ``make check`` on release 1.0 passes unchanged beside the
release 1.1 steps (ECO-4). The layout ECO (run 37, run record "Release 1.1
layout ECO") started from the routed database before fillers, listed the 18
nets rerouted beyond the touched ones, found no failing endpoint to repair,
and passed sign-off's frozen, equiv, slack, routing and placement checks
(ECO-5), which run 39 repeated with every other check (run record "Release
1.1 sign-off").

For release 1.2, run 41 (run record "Release 1.2 power levers") tried the
levers in the order of the breakdown of run 40, and run 42 built the layout
that the release takes. Its clock arrival stays within 3.5 ps of release 1.1
in the flow's clock report (PR-1), the release 1.0 and 1.1 DEFs keep the
checksums of run 39 and the check rejects a changed copy (PR-2), the routed
netlist shifts through its 16 chains (PR-3), the power figures carry the
caveat on glitch power (PR-4), and the floorplan check bounds the utilization
from above only (PR-5). Run 45, the release run of release 1.2 from a clean
checkout of commit 8a96bbd, ran the checks named for PR-1, PR-2, PR-3 and
PR-5 again beside the whole sign-off with the release bars, which passed (run
record "Release 1.2 sign-off").

Release 1.3 changes no part of the architecture, so its plan had no review
of its own. Its layout reuses the stage scripts of release 1.2, so the
checks named for PR-1, PR-3 and PR-5 run on it as well: its clock arrival
stays within 1.5 ps of release 1.2 (``make compare_clocks``), its routed
netlist shifts through its 16 chains, and its floorplan check is bounded from
above. For PR-2, ``make release_defs`` now holds the final DEFs of releases
1.0 and 1.2, since the release 1.1 ECO layout is no longer built; its self-test
still rejects a changed copy.


Release 1.4 changes no part of the architecture either. Its layout runs the
stage scripts of release 1.3 with a setup repair of failing paths alone after
global routing, so the checks named for PR-1, PR-3 and PR-5 run on it: its
clock arrival stays within 4.2 ps of release 1.2 and within 3.0 ps of
release 1.1 (``make compare_clocks``, ``make r14_arrival``), its routed
netlist shifts through its 16 chains, and its floorplan check is bounded from
above. For PR-2, ``make release_defs`` holds the final DEFs of releases 1.0
and 1.2; the release 1.3 layout is no longer built there.
