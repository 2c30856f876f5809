=====================
Release 1.4 sign-off
=====================

1. Cut-packet reports
=====================

On release 1.3 a packet cut by a core reset could lose its status 3 report
while another report waited. The receiver keeps one cut report (opcode, tag
and an armed flag) and went on taking packets while that report waited. With
``rpt_tready`` held low, the first cut packet's report was loaded onto the
held bus, which cleared the flag; the second cut packet armed it again and
its report waited behind the first one's word; the third packet's core reset
found the flag set, took no opcode or tag and armed nothing, so that packet
got no report. With a register read's header waiting on the bus, the first
cut packet's report stayed in the receiver and the second cut packet met it
there in the same way.

Release 1.4 holds ``cfg_tready`` low from the ``tlast`` word of a cut packet
until the sender takes that packet's status 3 report
(``eco/r14/rtl.patch``, commit a9e5a45), so the one report place is never
needed twice. With the report stream free the sender takes the report in the
cycle after the ``tlast`` word, and ``cfg_tready`` is low for that one
``clk_host`` cycle.

The directed test ``held_cut_reports`` (``eco/r14/tb.patch``, reset_core run)
plays the input twice. It holds ``rpt_tready`` low, sends packets with the
opcodes 0x72, 0x48 and 0x16 (unknown), 6 to 19 data words each with a host
cycle between words, and holds ``rst_core_n`` low for 16 ns once words 0 to 2
of each are taken. ``rpt_tready`` rises once every packet is taken or once a
word has waited 1,000 host cycles untaken. The first form has three packets
(tags 0xDF, 0xE0, 0xE1) and no report waiting before; the second has two
(tags 0xE2, 0xE3) behind the waiting header of a register read, which the
first reset closes with the abort word. Each cut packet must then get one
status 3 report of one word, in packet order, and nothing more may follow.
The data words are register reads, so that a word that reached the parser
would bring a report of its own.

``make r14_bench_release13`` plays the release 1.4 bench on the release 1.3
RTL. The reset_core run fails there with the lines below, and the other ten
runs pass::

  release 1.3 reset_core: FAIL
  ERROR at 14157.370 ns: held_cut_reports: no status 3 report for cut packet 3 of 3 (opcode 16 tag e1)
  ERROR at 22941.370 ns: held_cut_reports behind a read: no status 3 report for cut packet 2 of 2 (opcode 48 tag e3)

On release 1.4 all eleven runs pass in the four-state simulator and in
sign-off's bench (section 3).

2. Layout
=========

Release 1.4 is a new layout of the reference synthesis of its RTL in
``build/r14`` (102,422 cells and 28,342 registers against 103,454 and 28,342
in release 1.3), by the stage scripts of release 1.3. Runs 51 to 53 built it
from the same netlist. Run 51 took the release 1.3 scripts unchanged; runs
52 and 53 each changed one call, as below. Figures are the flow's own: setup
at SS and hold at FF on extracted wires, cells without fill, taps and decaps.

=====  ==============================================  =======  ======  =======  ========  =====  =======
Run    Scripts                                         Setup    Hold    Cells    Area      SLVT   Power
                                                       ps       ps               um2              mW
=====  ==============================================  =======  ======  =======  ========  =====  =======
51     release 1.3 stage scripts                       +10.6    +5.2    122,425  19,696.4  12.4%  55.23
52     setup repair of failing paths alone after       +12.1    +5.3    122,216  19,682.2  11.5%  55.25
       global routing (``flow/r14/global_route.tcl``)
53     the same after the clock tree as well           -37.7    +8.5    122,195  19,661.1  10.0%  not run
=====  ==============================================  =======  ======  =======  ========  =====  =======

Power is standard-cell power at full load, TT, from ``make r14_power`` (the
release 1.4 workload of its copy, gate-level activity of the routed netlist
over the steady window from 977.6 to 4,275.5 ns).

In run 51 the global routes cost 33 ps of setup against the tree stage (from
+11.2 to -21.9 ps, TNS -69.5 ps), and the router's setup repair then sized
all cells together, as it does before detailed routing: 18,861 cells
changed, 14,233 of them to another threshold voltage, 2,705 up and 1,923
down, most on paths that met. With ``-few_cells`` (``tools/hooks_r14.tcl``)
the same repair in run 52 changed 52 cells (13 up, 6 down, 33 to another
threshold voltage) and cured the same miss; the tree stage before it was the
same. Run 52 ended 1.5 ps ahead in setup, with 209 cells and 1,206 SLVT cells
fewer and a standard-cell power 0.02 mW apart. Run 53 repaired setup after the clock tree in the
same way, where the tree stage had sized 34,258 cells in run 51 for the skew
that the tree adds; one cell at a time it left -75.6 ps after the tree and
-37.7 ps at the end, so it was not taken.

The views check (``make r14_check_views``) failed on run 51 with 18 failures,
all setup figures of the inputs at SS, in both modes: the hand-off constraints put
1,435 port figures up to 2.09 ps from the block's own timing in the router,
and 1,787 up to 2.38 ps in the plain timer, against the 2 ps tolerance. The
hand-off constraints of a mode are written with the three corners loaded, and
``at_mean_arrival`` then takes the one register pin whose arrival midway
between early and late lies nearest the mean at every corner, while the
block's timing at SS takes the pin nearest the SS mean alone. In run 51 both
pins lie within 0.05 ps of the SS mean (304.73 ps), but their early and late
arrivals differ: 281.16 and 328.21 ps against 279.16 and 330.29 ps, so an
input's setup, which counts from the late arrival of the reference pin, read
2.08 ps apart. In run 52 the largest gap is 0.63 ps in the router and 0.96 ps
in the plain timer, and the check passes with 1,668 ports and no failure;
in run 55 the gaps are 0.57 and 0.68 ps, and it passes the same way.

Run 52 was built with 4 threads in a scratch folder; ``make r14`` with 8
threads at commit 1dc8791 wrote the same final DEF byte for byte (SHA-256
8f883666...).

Run 52 met setup and hold, and its views check passed, but ``make
r14_clocks`` failed on it: four clock pins of SRAM clock gates in port 1's
queue saw 72.9 ps of clock slew at SS and two 70.8 ps at FF, over the tree's
70 ps (68.9 ps at TT).
The tree stage had hung the six SRAM gates of port 1's queue slices 1 to 3
and port 1's capture gate on one trunk net, ``clknet_4_2_0_clk_core``,
driven by a BUFx12 at (119.7, 42.4) um, with the SRAM gates 40 um south of it
between x = 100 and 138 um, on 104 um of wire. The release 1.4 repair stage
(``flow/r14/eco.tcl``) therefore measures the clock slew at the clock pin of
every SRAM gate at SS on the extracted wires, before its repair, and puts the
SRAM gates of each net where one pin sees more than 60 ps behind a buffer of
their own (BUFx6f, SLVT) at their centre, so that the long wire carries one
load. Run 55 is run 52 with that stage (``reports/12_sram_clocks.txt`` lists
every SRAM gate's slew): it buffered that one net, the repair after it
resized 5 cells and added none, and the router left no violation. The worst
tree pin then sees 65.4 ps at SS, 51.5 ps at TT and 50.4 ps at FF, setup
stays at +12.1 ps and hold rises to +6.4 ps in the flow's report, with
122,217 cells and 19,682.3 um2. Run 55 is the release 1.4 layout, and
``layout_r14.png`` shows it.

3. Targets
==========

Release 1.4 is judged against the targets of specification section 14.3,
with the release 1.1 figures that the section names, by
``scripts/release_targets.py --release 1.4 build/r14`` (a step of ``make
check``) on the layout's own reports of run 55. It printed::

  figure                      1.1        1.4          bound  verdict
  full_load_mw              58.73     55.254       max 52.9  OPEN
  idle_mw                    7.18    6.07885       max 7.18  pass
  partial_load_mw           10.43     9.1657      max 10.43  pass
  idle_share             0.122254   0.110016       max 0.15  pass
  partial_load_share     0.177592   0.165883       max 0.35  pass
  flow_setup_ps                 -       12.1         min 10  pass
  flow_hold_ps                  -        6.4          min 5  pass
  routed_cells             123372     122217     max 123372  pass
  cell_area_um2           19918.9    19682.3    max 19918.9  pass
  release 1.4 targets: 8 of 9 met, 1 open, 0 failed

The same check on the reports of the release 1.3 layout (run 48) failed on
three targets, the full-load power (56.71 mW), the routed cells (124,550)
and the cell area (19,953.2 um2). ``make release_targets_selftest`` gives the
check three bad copies of the release 1.4 reports, one routed cell over the
bound, a met target listed as open and a power report cut before its total
line, and each is rejected with its own message. ``make r14_arrival`` puts
the mean register arrival within 3.0 ps of the final clock report of release
1.1 at every corner and for both clocks.

Run 56 (``make power_breakdown BREAKDOWN_LAYOUT=build/r14 THREADS=3``)
splits the full-load power of the release 1.4 layout as the run record
"Power breakdown of release 1.1" describes; its parts add up to the layout's
own report (55.254 mW). The parts are listed below beside release 1.1
(run 40), in mW at TT.

========================  ============  ============
Part                      Release 1.1   Release 1.4
========================  ============  ============
Sequential                21.511        21.470
Combinational             14.184        13.641
Clock                     23.030        20.143
Trunk buffers             4.053         3.117
Branch buffers            7.848         6.795
Leaf gates                4.097         4.342
Leaf buffers              3.492         2.346
Flip-flop clock pins      2.523         2.523
Other clock parts         1.016         1.020
Standard cells            58.725        55.254
========================  ============  ============

The target of 52.9 mW is missed by 2.35 mW. The registers draw as much as
in release 1.1, since the netlist keeps its 28,342 scan flip-flops and their
gating, and most of their power is internal power at the clock pin. The
clock group draws 2.89 mW less than in release 1.1, from the tree bounds of
release 1.2; tree cells of a higher threshold voltage would take more, but
they slow the tree far more at SS than at FF, so that the arrival of release
1.1 can no longer be held at every corner (run 41, "Release 1.2 power
levers"). The logic draws 0.54 mW less. The layout's changes of the logic
and the tree in release 1.4 (runs 51 and 52) moved the full-load power by
0.02 mW. The miss stands in ``signoff/pending`` as
``release-1.4:full_load_mw``.

4. Sign-off
===========

Release 1.4 has its own configuration, ``signoff/ptpm_r14.toml`` (name
``ptpm-r14``), with the locked limits, the release 1.4 copy as its design,
the reference synthesis of its RTL as its netlist, the feed points of the
shared array, and a frozen table that holds pins, pin order and outline to
the final layout of release 1.2.

- Run 57: ``signoff run signoff/ptpm_r14.toml --record -j 6 --out
  build/signoff/r14_record`` on the build of commit d8a097c, from 07:36 to
  09:48 (7,898 s). Its 29 checks passed, and it wrote the 21 figures of
  release 1.4 to ``runs/signoff.csv`` under the name ``ptpm-r14``, since a
  release run compares with recorded figures and refuses to record them
  itself.

Some lines of run 57 are quoted below::

  PASS  bench        15 of 15 items passed, 227 s
  PASS  coverage     3 of 3 items passed, 355 s
  PASS  frozen       3 of 3 items passed, 842 s
  PASS  lvs          7 of 7 items passed, 1365 s
  PASS  equiv        6 of 6 items passed, 1401 s
  PASS  slack        39 of 39 items passed, 1691 s
  PASS  power        4 of 4 items passed, 2942 s
  PASS  rtl          7 of 7 items passed, 3106 s
          note: not a full proof: 46 of 88816 compare points rest on 20000 random cycles
  PASS  gatesim      22 of 22 items passed, 3273 s
  PASS  ir           2 of 2 items passed, 3900 s
  PASS  drc          3 of 3 items passed, 4579 s
  PASS  routing      6 of 6 items passed, 4649 s
  PASS  mutants      2 of 2 items passed, 4766 s
  PASS  exceptions   3 of 3 items passed, 7891 s
  PASS  clocks       16 of 16 items passed, 7892 s
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ptpm-r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main items of run 57 are listed below beside those of release 1.3 (run
49).

==========================  ========================  ========================
Item                        Release 1.3 (run 49)      Release 1.4 (run 57)
==========================  ========================  ========================
Setup, SS, functional       +22.1 ps                  +16.9 ps
Hold, FF, both modes        +6.3 ps                   +6.5 ps
Frozen                      pins, pin order, outline  pins, pin order, outline
                            unchanged against         unchanged against
                            release 1.2               release 1.2
Port registers, SS          25.0 ps                   24.3 ps about the mean,
                                                      1,451 registers
Clock-pin slew, TT          41.8 ps                   44.5 ps, 0 of 28,342
                                                      pins over 60 ps
Power, sign-off's model     147.15 mW                 145.60 mW
IR drop, VDD / VSS          1.74% / 2.00%             1.85% / 1.80%
Cell area                   19,953.2 um2              19,682 um2
Wire length                 1,109,816 um              1,103,240 um
Synthesized cells           103,454                   102,398 (sign-off's
                                                      count)
Coverage, lines / branches  98.47% / 98.48%           98.468% / 98.48%
Mutants, all / control      30 of 30, 20 of 20        30 of 30, 20 of 20
==========================  ========================  ========================

The worst setup path at SS runs inside the squarer of the statistics unit
(``u_squarer.ones[49]`` to ``cross_12[11]``), and the worst hold path at FF
from the capture input ``cap2_tdata[219]`` to its capture register. The
worst clock pin at TT is a capture register of port 2.

- Run 58: ``signoff run signoff/ptpm_r14.toml --release -j 8 --out
  build/signoff/r14_release`` on the build of commit 46f6da8, from 10:16 to
  11:59 (its last check ended at 6,158 s). Its 30 checks passed with the
  release bars and ended in ``SIGNOFF PASS``; its record check compared 23
  figures with run 57's and passed.
- Run 59: the same command on the build of commit c2d7345, which changes
  one comment of the release 1.4 RTL patch and the documents; the
  synthesized netlist (SHA-256 1bcb5e78...) and the final DEF
  (418899142d594fe6...) are byte-identical to those of run 58, and ``make
  r14`` reran no stage. From 15:08:44 to 17:01:26 (its last check ended at
  6,729 s), its 30 checks passed with the release bars (``report.json``
  says ``"release": true``) and it ended in ``SIGNOFF PASS``. Its record
  check compared 23 figures with those of run 57, and every figure that
  both runs give is the same: setup +16.9 ps, hold +6.5 ps, 145.60 mW,
  IR drop 1.85% / 1.80%. Run 59 is the release run of release 1.4.

Some lines of run 59 are quoted below::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        15 of 15 items passed, 144 s
  PASS  frozen       3 of 3 items passed, 605 s
  PASS  slack        39 of 39 items passed, 1520 s
  PASS  rtl          7 of 7 items passed, 1742 s
  PASS  gatesim      22 of 22 items passed, 2241 s
  PASS  ir           2 of 2 items passed, 2488 s
  PASS  drc          3 of 3 items passed, 2869 s
  PASS  mutants      2 of 2 items passed, 2876 s
  PASS  exceptions   3 of 3 items passed, 6722 s
  PASS  clocks       16 of 16 items passed, 6723 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ptpm-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults

5. Not run here
===============

- Run 57 ran without the release bars, which a recording run cannot take;
  runs 58 and 59 ran with them and recorded nothing.
- Release 1.4 was not judged by ``SIGNOFF_ARGS=--release make signoff`` from
  a clean checkout. Runs 58 and 59 judged the working build; the clean
  rebuild of the layout rests on the ``.ci/run`` clone of commit 8c0dfcb
  (61 passed, 1 open, 0 failed in 3,917 s), whose landing steps rebuilt the
  release 1.4 final DEF byte for byte (41889914...).
- The release 1.3 layout was not built again; ``make check`` no longer
  builds it, and no step holds its final DEF to its release checksum.
- The release 1.1 ECO layout was not built; it runs at commit f82cbfd.
- Release 1.2 was not laid out again under the shared array; run 46 gives
  its drop.
