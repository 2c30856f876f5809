==================================
Spoonbill-PTPM integration notes
==================================

1. Block
========

``ptpm`` is handed over as one flat, routed and scan-inserted block on ASAP7,
built with ``LANES`` = 2 and 24 SRAM macros, on a die of 342.90 by 172.53 um.
The core is 340.74 by 170.37 um and stands 1.08 um inside the die edge. The
block sits beside the MAC subsystem, which drives its four capture buses, and
reaches the host through two 64-bit AXI4-Stream interfaces. Function, ports
and registers are given in the Spoonbill-PTPM specification and the
Spoonbill-PTPM interface.

Sections 1 to 9 hold for releases 1.0 and 1.1, and sections 10 to 12 give
what releases 1.2 to 1.4 change, where a later section stands for the
delivered release 1.4. Release 1.1 (run 39) is release 1.0 with the
lane set fold of the specification, section 13, added as 44 cells to the
routed release 1.0 database. Its pins, pin order, outline, clock tree,
placement of every release 1.0 cell, grid and bumps are those of release 1.0,
which sign-off's frozen check confirms, so the pins, clocks, insertion delay,
port budgets, resets, modes and bumps below hold for both. Where a figure of
release 1.1 differs, it is given beside the release 1.0 one and names its
run. Its views are made by ``make eco_views`` from ``build/eco/layout``.

Unless a figure names another run, it comes from the release 1.0 layout of
commit f2e74a7 (run 31). That layout has the M8 and M9 mesh of section 7 and the SLVT
``clk_core`` tree of the specification, section 8, whose capture gates lead the
mean register arrival by up to 10 ps at FF. It holds 123,328 standard cells
besides the macros. In sign-off's timing (run 33, section 9) it has +15.6 ps of
setup slack at SS in functional mode and +7.1 ps of hold slack at FF in both
modes. The flow's own report gives +11.8 and +6.5 ps, and the router reports no
violation.

Signals use M1 to M7. M8 and M9 carry only power, and nothing of the parent
may be routed over the block.

2. Pins
=======

All 1,668 signal pins lie on the south edge, at the die boundary, spread
evenly over the core width at about 0.203 um and snapped to the tracks of
their layer. Counted from the west, pins at even positions are on M5 and pins
at odd positions on M7. Within a group the ports follow the order of the
table, and each bus runs from bit 0 upwards. That is the order in which the
MAC emits them, so the capture buses can be routed from the MAC with no
crossing.

The groups are listed below from west to east, with the centre of the first
and last pin of each, read from the routed DEF.

=====================  ================================================  =====  ===================
Group                  Ports, in order                                   Pins   x (um)
=====================  ================================================  =====  ===================
Port 0 capture         ``cap0_tdata``, ``cap0_tuser``, ``cap0_tkeep``,   370    2.076 to 77.072
                       ``cap0_tvalid``, ``cap0_tlast``
Port 1 capture         ``cap1_*``, same order                            370    77.244 to 152.272
Core clock and reset   ``clk_core`` (M5), ``rst_core_n`` (M7)            2      152.460, 152.656
Port 2 capture         ``cap2_*``, same order                            370    152.844 to 227.856
Port 3 capture         ``cap3_*``, same order                            370    228.060 to 303.056
Configuration in       ``cfg_tdata``, ``cfg_tkeep``, ``cfg_tvalid``,     75     303.228 to 318.252
                       ``cfg_tlast``, ``cfg_tready``
Reports out            ``rpt_tdata``, ``rpt_tkeep``, ``rpt_tvalid``,     75     318.480 to 333.520
                       ``rpt_tlast``, ``rpt_tready``
Host clock and reset   ``clk_host`` (M5), ``rst_host_n`` (M7)            2      333.708, 333.904
Test                   ``scan_en``, ``test_mode``, ``scan_in``,          34     334.092 to 340.816
                       ``scan_out``
=====================  ================================================  =====  ===================

The pin shapes of each layer are listed below.

=====  =====  ==================  ============================
Layer  Pins   Shape (nm)          Positions from the west
=====  =====  ==================  ============================
M5     834    24 wide, 84 deep    0, 2, 4 and so on
M7     834    32 wide, 70 deep    1, 3, 5 and so on
=====  =====  ==================  ============================

3. Clocks
=========

3.1 Clocks
----------

The block has two clocks, listed below. They are asynchronous to each other
and cross only inside the block, through its two FIFOs and its reset
synchronizers.

============  ============  ==========  ==========  ============================
Clock         Pin x (um)    Period,     Period,     Uncertainty, setup and hold
                            func        shift
============  ============  ==========  ==========  ============================
``clk_core``  152.460       640 ps      10 ns       20 ps, 8 ps
``clk_host``  333.708       2.0 ns      10 ns       60 ps, 8 ps
============  ============  ==========  ==========  ============================

Both clocks are timed with propagated trees, 5% OCV on cells and nets, and 10%
on the SRAMs, whose views are typical only.

3.2 Insertion delay
-------------------

The insertion delay of each tree is listed below, in ps after the edge at the
clock pin. It was measured on the routed database of commit f2e74a7 with
extracted wires, in a router session of its own for each corner. The OCV
derates were removed, and the clock pin is driven by the BUFx2 of the
constraints. Each range runs from the earliest early arrival to the latest
late arrival, which differ by about 14 ps at SS even without derates. The mean
register arrival is the midpoint of early and late with the 5% derates,
averaged over every flip-flop, as the flow's clock report gives it.

At SS the late arrivals equal those of the clock tree script
(``flow/clock_tree.tcl``, run as in the run record "Clock tree insertion
delay", section 4). The TT and FF figures come from a query of the routed
layout outside the committed scripts.

=========================================  ================  ================  ================
Sinks                                      SS                TT                FF
=========================================  ================  ================  ================
``clk_core`` flip-flops (27,664)           273.3 to 329.1    209.4 to 248.5    172.9 to 208.3
of which capture registers (1,428)         273.3 to 322.3    209.4 to 247.9    175.3 to 208.3
``clk_core`` SRAM clock pins (40)          209.3 to 305.0    158.5 to 232.3    130.5 to 193.1
``clk_core`` all clock pins with 5% OCV    198.9 to 345.6    150.6 to 260.9    124.0 to 218.7
``clk_core`` mean register arrival         301.5             230.1             191.6
``clk_host`` flip-flops (674)              143.1 to 158.1    110.4 to 122.5    93.2 to 103.8
``clk_host`` mean register arrival         150.4             116.7             99.1
=========================================  ================  ================  ================

At SS the median late arrival of the flip-flops other than the capture
registers is 308.3 ps, 10 to 12 cells from the pin. The capture registers are
clocked ahead of the other flip-flops by design (8.1 ps on the means at SS),
and each SRAM clock pin is clocked 11.5 to 99.7 ps ahead of the registers at
its own pins at SS. Neither offset concerns the parent. The flow's clock
report puts every register on a port path within 21.0 ps of the mean register
arrival at SS, 15.6 ps at TT and 12.4 ps at FF.

The timing models carry the same delay as ``min_clock_tree_path`` and
``max_clock_tree_path``. Their values at a 40 ps clock slew are listed below,
in ps, from the views written on the same layout (section 8).

=====================  ================  ================  ================
Clock                  SS                TT                FF
=====================  ================  ================  ================
``clk_core``           213.1 to 332.1    162.6 to 252.1    134.4 to 211.8
``clk_host``           147.0 to 161.2    114.6 to 126.2    97.0 to 107.3
=====================  ================  ================  ================

3.3 Balance at the parent
-------------------------

Every port delay of the block counts from the clock at one reference register
of its clock, the register nearest the mean register arrival, and not from the
clock pin. The parent must therefore clock the MAC registers that launch the
capture buses at the block's mean ``clk_core`` register arrival, which is
301.5 ps after the edge at the ``clk_core`` pin at SS, 230.1 ps at TT and
191.6 ps at FF. In the same way the host-side registers of the two streams
must be clocked 150.4, 116.7 and 99.1 ps after the edge at the ``clk_host``
pin. A launch later than that comes off the 250 ps capture budget of section
4, and a launch earlier than that comes off the hold margin of the capture
inputs, which is 13.8 ps at FF in the views check of section 8. The spread of
the sinks inside the block is closed there and needs no balancing outside it.

4. Port budgets
===============

The block was closed to the port budgets listed below, in ps. They are those
of the functional and shift constraints and of sign-off's port entries. Every
delay counts from the reference register of its clock (section 3.3). Every
input, clocks and resets included, is driven by a ``BUFx2_ASAP7_75t_R``, and
every output drives 10 fF.

=================================================  ==========  ================  ================  ================
Ports                                              Clock       Functional,       Functional,       Shift,
                                                               input max, min    output max, min   max, min
=================================================  ==========  ================  ================  ================
``cap*``                                           clk_core    250, 0                              250, 0
``cfg_tdata``, ``cfg_tkeep``, ``cfg_tvalid``,      clk_host    1000, 0                             1000, 0
``cfg_tlast``, ``rpt_tready``
``cfg_tready``, ``rpt_tdata``, ``rpt_tkeep``,      clk_host                      1000, 0           1000, 0
``rpt_tvalid``, ``rpt_tlast``
``scan_in[14:0]``, ``scan_out[14:0]``              clk_core    250, 0            250, 0            2500, 0
``scan_in[15]``, ``scan_out[15]``                  clk_host    250, 0            250, 0            2500, 0
``scan_en``, ``test_mode``                         clk_core    250, 0                              2500, 0
``rst_core_n``, ``rst_host_n``                     own clock   0                                   0
=================================================  ==========  ================  ================  ================

``scan_en`` and ``test_mode`` are static in each mode, held at 0 in functional
mode and at 1 in shift mode. The resets are bounded to 640 ps from the pin
with no hold check, as are the paths between the two clocks. In shift mode
both clocks run at 10 ns.

The minimum input delay of 0 ps on the capture buses lets capture data change
at the reference edge itself. With the 5% derates at FF the late clock of the
capture registers (up to 218.7 ps) comes as much as 40.6 ps after the
reference register's early clock (178.1 ps), so the block meets hold with
delay cells on the capture inputs. The cost in the layout of run 22 (run record
"Cells added by the layout", section 4), in the layout of commit 86280b0 (run
30) and in the layout of commit f2e74a7 (run 31) is listed below. The last two
come from ``make layout_cells`` on each layout.

=====================================  ============  ==============  ==============
Figure                                 Run 22        Run 30          Run 31
=====================================  ============  ==============  ==============
Hold cells on capture inputs           2,811         1,545           3,018
Capture input bits with a hold cell    1,428         1,135           1,415
Area                                   238.6 um2     92.0 um2        224.2 um2
Power at full load, TT                 0.375 mW      0.183 mW        0.359 mW
=====================================  ============  ==============  ==============

In run 30 the SLVT tree reached a capture lead of 35 ps at FF, which halved
the hold cells of run 22, where the capture registers stood at the mean
register arrival or behind it. That lead put the earliest capture register
50 ps ahead of the mean at SS, outside the 32 ps that sign-off allows the
registers on port paths. With the lead of 10 ps the capture registers run 8 ps
ahead of the other flip-flops at SS, and the hold cells are back to about the
count of run 22. Port 0 carries 1,032 of the 3,018 cells and port 2 the
fewest, 599. A minimum input delay above 0 ps, if the MAC side can promise
one, would let a later layout do with fewer.

5. Resets
=========

``rst_core_n`` and ``rst_host_n`` are active low and may be asserted and
released in any order and at any time. Each is synchronized inside the block
into both domains, so both clocks must run while either reset is low. The
minimum length of each reset and what follows its release are listed below
(Spoonbill-PTPM specification, section 4.2).

================  ==================================  ==================================================
Reset             Minimum length                      After release
================  ==================================  ==================================================
``rst_core_n``    16 clk_core and 8 clk_host cycles   core ready within 260 clk_core cycles, then
                  (16 ns at the nominal clocks)       ``cfg_tready`` rises, unless the status 3
                                                      report of a cut packet still waits to be
                                                      offered (section 12.1)
``rst_host_n``    16 clk_core and 8 clk_host cycles   ``cfg_tready`` rises within five clk_host cycles
================  ==================================  ==================================================

A core reset returns configuration to its reset values and clears counters and
statistics. A host reset keeps them. The host should wait for ``cfg_tready``
before it sends commands, and bit 0 of the status register shows core ready. A
report whose last word has ``rpt_tkeep`` = 8'h00 was cut by a reset and must
be discarded (Spoonbill-PTPM interface, section 4.3).

6. Modes and test
=================

The two modes are listed below (Spoonbill-PTPM specification, sections 4.3 and
4.4).

=======  ==================  ===========  =============  ================================================
Mode     Clocks              ``scan_en``  ``test_mode``  Effect
=======  ==================  ===========  =============  ================================================
func     640 ps and 2.0 ns   0            0              normal operation
shift    10 ns both          1            1              every clock gate open, every SRAM enable low,
                                                         chains shift from ``scan_in`` to ``scan_out``
=======  ==================  ===========  =============  ================================================

The scan chains are listed below. Every flip-flop but the eight of the reset
synchronizers is a scan flip-flop, no chain crosses a clock and both ends of
every chain lie at the south edge.

===========  =========  ================  ======================================
Chains       Clock      Flip-flops each   Ports
===========  =========  ================  ======================================
0 to 14      clk_core   1,844             ``scan_in[14:0]``, ``scan_out[14:0]``
15           clk_host   670               ``scan_in[15]``, ``scan_out[15]``
===========  =========  ================  ======================================

Both test pins must be held low in functional mode. ``test_mode`` holds every
SRAM enable low, and the SRAMs have no test of their own in the block.

7. Power and bumps
==================

7.1 Bumps
---------

The block takes one supply pair, VDD and VSS, from one bump array of 50 um
pitch straight onto its M9 straps. M8 and M9 carry VDD and VSS alternating
every 3 um in straps 2 um wide. In the routed DEF the M9 VDD straps are
centred at x = 4.08 + 6k um (k = 0 to 56) and the VSS straps at
x = 7.08 + 6k um (k = 0 to 55), from y = 1.07 to 171.46 um. On M8 the VDD
straps are centred at y = 2.08 + 6k um (k = 0 to 28) and the VSS straps at
y = 5.08 + 6k um (k = 0 to 27).

The array has 7 columns and 4 rows, the most whose 16 um landings lie wholly
over the die, and VDD and VSS share its sites in a checkerboard. Its places
are listed below, relative to the origin of the block at its south-west
corner. The static IR result of section 7.3 holds only for these places.

======  ==========================  ==========  ===========================  ============
Row     y (um)                      VDD at x    VSS at x                     Landing
======  ==========================  ==========  ===========================  ============
0       11.27                       19.08,      69.08, 169.08, 269.08        16 by 16 um
                                    119.08,
                                    219.08,
                                    319.08
1       61.27                       69.08,      19.08, 119.08, 219.08,       16 by 16 um
                                    169.08,     319.08
                                    269.08
2       111.27                      as row 0    as row 0                     16 by 16 um
3       161.27                      as row 1    as row 1                     16 by 16 um
======  ==========================  ==========  ===========================  ============

Each rail has 14 bumps. A bump feeds every M9 strap of its own net that lies
wholly under its landing, two or three of them, because the 50 um pitch is
not a multiple of the 6 um strap pitch. The places were checked against the
routed DEF by ``scripts/bump_sources.py build/r13/final.def --check
signoff/ptpm_r13.toml``, which passed for 14 VDD and 14 VSS bumps. Sign-off
feeds each rail at five points along each strap under every landing, 170
points a rail.

Releases 1.0 to 1.2 were judged with two separate arrays, VDD from
(9.08, 25) um and VSS from (34.08, 0) um, whose VSS row on the south edge and
VDD row beyond the north edge lie partly off the die. A block of those
releases needs a bump of each rail every 35.4 um, which one 50 um array
cannot give.

7.2 Power of the workloads
--------------------------

The power of the three workloads of the specification, section 10, is listed
below in mW at TT. It was made by ``make power THREADS=4`` on the layout of
commit f2e74a7 (run 31), with each workload simulated on the routed netlist and
read over the steady window that the testbench marks. The macro column is the
macros' Liberty power.

=============  ======================  ==============  ======  ======  =================
Workload       Window (ns)             Standard cells  Macros  Total   Cells against
                                                                       full load
=============  ======================  ==============  ======  ======  =================
Full load      977.6 to 4,275.5        58.92           51.65   110.57
Idle           761.4 to 4,601.3        7.17            3.10    10.28   12.2% (limit 15%)
Partial load   977.6 to 4,275.5        10.43           3.24    13.67   17.7% (limit 35%)
=============  ======================  ==============  ======  ======  =================

Release 1.1 was measured with its patched workload, whose keys are planned
apart under either release, by ``make eco_power`` on the layout of run 37,
and release 1.0 under the same workload by ``make eco_power_base``. The
figures are listed below in mW at TT.

=============  ==================  ==================  =================
Workload       Release 1.0         Release 1.1         Cells against
                                                       full load, 1.1
=============  ==================  ==================  =================
Full load      110.60 (58.73 +     110.83 (58.73 +
               51.87)              52.11)
Idle           10.28               10.28               12.2%
Partial load   13.67               13.67               17.8%
=============  ==================  ==================  =================

The kit's Liberty power of the macros is a placeholder. For the grid each
macro also draws the specification's access power at the rate of the busiest
instance of its kind, 4.381 mW for a lane way, 1.088 mW for a queue slice and
0.832 mW for a histogram bank, which adds 38.26 mW over the 24 macros. The
full-load total that the grid carries is therefore about 149 mW.

7.3 Static IR drop
------------------

The static IR drop inside the block is held to 3% per rail at 1.25 times
full-load power, which sign-off checks as 2.4% at full-load power. The drop
of release 1.4 from the bumps of section 7.1 at full load with the macro model
of section 7.2 is listed below, from sign-off's IR check in run 57
(section 12).

======  ==========  ==========  ======  ======  =========================================
Rail    Power       Worst drop  Drop    Limit   Worst place (um)
======  ==========  ==========  ======  ======  =========================================
VDD     145.6 mW    12.9 mV     1.85%   2.4%    (176.7, 5.1), root buffer of the capture
                                                clock gate of port 2
VSS     145.6 mW    12.6 mV     1.80%   2.4%    (25.7, 10.8), root buffer of the capture
                                                clock gate of port 0
======  ==========  ==========  ======  ======  =========================================

Both rails pass, at 170 feed points each. The worst drop lies along the south
edge, where each rail has a bump every 100 um. Package and bump drop come on
top of these figures and belong to the parent's budget. Release 1.3 dropped
1.74% on VDD and 2.00% on VSS from the same bumps (run 48).

The figures of releases 1.0 to 1.2 (2.05% and 1.83% in release 1.1, 1.58% and
1.48% in release 1.2) were computed with the two arrays of section 7.1 and do
not hold for one 50 um array. Under the shared array the release 1.2 layout
drops 2.38% on VDD and 2.83% on VSS (run 46), over the limit.

8. Views
========

8.1 Files
---------

The views are written from the routed, filled and scan-stitched layout by
``make views`` into the ``views`` folder of the build. The files are listed
below.

=========================  ======  ===============================================================
File                       Corner  Content
=========================  ======  ===============================================================
``ptpm.gds``               all     layout merged with the kit cells and the SRAMs
``ptpm.lef``               all     abstract of 342.90 by 172.53 um, with M1 to M9 obstructed
                                   over the block and the 34 M9 straps of each net as the VDD
                                   and VSS pins
``ptpm_slow.lib``          SS      timing model at the slow corner
``ptpm_typical.lib``       TT      timing model at the typical corner
``ptpm_fast.lib``          FF      timing model at the fast corner
``ptpm.v``                 all     routed, scan-inserted netlist, fillers and taps left out
``ptpm.spef``              all     parasitics of the routed metal, one set for all corners
``ptpm_func.sdc``          all     functional constraints in plain SDC
``ptpm_shift.sdc``         all     scan shift constraints in plain SDC
``ptpm_func_model.sdc``    all     functional constraints without the input drivers, from which
                                   the timing models are written
=========================  ======  ===============================================================

The hand-off constraints are those of sign-off, read on the routed database
with all three corners loaded and written back with every port delay resolved.
Each port delay names its reference pin with ``-reference_pin``, and the
header of the file gives the early and late clock arrival at that pin for each
corner. Each timing model is written in a session that loads only its own
corner. A top must give the ``ptpm`` instance the same 5% cell derate as the
block had, because the models' clock-to-output arcs carry none.

8.2 Checks
----------

``make check_views`` checks the views as listed below (run record "Views check
against the block", section 2).

=================  ==================================================================================
View               Check
=================  ==================================================================================
``ptpm.v``         ports equal to those of the routed netlist
``ptpm.lef``       every port present, VDD and VSS pins of their use, obstructions present
``ptpm.spef``      header names the design
Liberty models     every port present with its arcs, each corner faster than the slower ones on
                   every clock-to-output arc, and setup, hold and clock-to-output at nine probed
                   ports within 3 ps of the block's own timing
Constraints        plain SDC only, every port with its delay, driver or load, clocks propagated
                   with their uncertainty, global derates present, reference pins in ``ptpm.v``,
                   and every statement as sign-off's once read back
Timing             worst slack of every path group, slack of every input port and arrival at every
                   output port within 2 ps of the block's own timing, both in the router with the
                   hand-off constraints and in a plain OpenSTA session with the views alone
``ptpm.gds``       present and not empty
=================  ==================================================================================

The views of the layout of commit f2e74a7 were written by ``make views
THREADS=4`` and checked by ``make check_views THREADS=4 -j 4``, both at commit
f2e74a7 on the main build folder, which holds the routed database, netlist and
GDS of that layout. The check passed with 0 failures over the 1,668 ports. The
largest gap was 0.64 ps in the timing comparison and 1.83 ps at the probed
ports of the models, and the constraints read back matched sign-off's in both
modes (5,030 statements in functional mode and 5,029 in shift mode). Before
commit accc17d the check failed once on the views of the layout of commit
86280b0, on the slack of the ``clk_core`` port at FF (267.07 against
270.86 ps), which is the worst of every path that clock reaches and no port
budget. The clock ports are now judged by their clock groups.

The views of release 1.1 were written by ``make eco_views THREADS=4`` and
checked by ``make eco_check_views THREADS=4`` on the layout of run 37, with
the rules of commit be55336. The check passed with 0 failures over the 1,668
ports, with a largest gap of 0.80 ps in the timing comparison, and the
constraints read back matched sign-off's in both modes. The reference pins
and their arrivals below are the same in both releases.

On this layout the hand-off constraints refer ``clk_core`` to the clock pin of
``u_stats.g_bank[0].u_bank.g_stream[0].u_accumulator.squares_high_up[17]`` and
``clk_host`` to that of ``u_host.u_cfg_fifo.memory[491]``. The early and late
clock arrival at these pins is listed below, in ps. Their midpoints equal the
mean register arrival of section 3.2 within 0.1 ps.

=========  ================  ================  ================
Clock      SS                TT                FF
=========  ================  ================  ================
clk_core   279.4 to 323.6    213.5 to 246.5    178.1 to 205.0
clk_host   138.7 to 162.0    107.7 to 125.6    91.5 to 106.6
=========  ================  ================  ================

The worst clock-to-output of the models at a 40 ps clock slew and 10 fF is
469.8, 341.4 and 270.9 ps from ``clk_core`` at SS, TT and FF (``scan_out[13]``,
and ``scan_out[10]`` at FF), and 398.3, 278.9 and 214.1 ps from ``clk_host``.
Both count from the clock pin and so hold the insertion delay.

9. Open items
=============

The layout of commit f2e74a7 (run 31) passed the whole sign-off with the
release bars in run 33, ``SIGNOFF_ARGS=--release make signoff`` from a clean
checkout of commit 6afac47 (run record "Release sign-off at full load"). Its
clocks check put the registers on port paths within 20.7 ps of the mean
arrival, against 32 ps, and the worst clock pin at 38.2 ps of slew at TT.
Sign-off's setup slack is +15.6 ps at SS in functional mode and its hold
slack +7.1 ps at FF in both modes. The items still open are listed below.

- Sign-off's DRC check runs the deck on a draw of 126 of the die's 630
  windows. The draw of run 33 passed on this layout, and windows that it did
  not take were not checked.
- Hold margins are small. Sign-off's hold slack is +7.1 ps at FF, and the
  capture inputs keep +13.8 ps at FF in the views check. A parent that times
  the block flat may read hold a few ps worse than the block does itself.
- The IR figures of releases 1.0 to 1.2 rest on two separate bump arrays
  (section 7.1). Release 1.4 drops 1.85% on VDD and 1.80% on VSS against
  2.4% from one array (section 7.3).
- The SRAMs are the kit's fakeram views, with typical-only timing views and no
  layout. Every path, power figure and IR figure through them is an estimate,
  and their Liberty power is a placeholder.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and 123,328
  routed standard cells against the estimate of about 86,000. Sign-off's size
  check, which counts the 102,331 synthesized cells other than buffers and
  ties against the 172,000 of the limits, passed in run 33.
- The insertion delay at TT and FF of section 3.2 comes from a query outside
  the committed scripts. The SS figures were repeated by the clock tree
  script.

10. Release 1.2
===============

Release 1.2 is a new layout of the release 1.1 netlist with a clock tree that
spends less power (specification, section 14). Its function, pins, pin
order, outline, macro places, grid and bumps are those of release 1.1, and
its hand-off constraints keep every port budget of section 4. Its views are
made by ``make r12_views`` from ``build/r12``. The figures below come from the
layout of run 42 (commit 75b9759) unless they name another run.

10.1 Clock arrival
------------------

The tree of release 1.2 is built with a looser skew bound and slew aim, and
arrives about 31 ps early at SS. A delay at each clock pin brings the mean
register arrival back to that of release 1.1, so a parent balanced to
section 3.3 needs no change. The mean register arrival is listed below in
ps, from the flow's clock report. The midpoints of the reference pins of the
hand-off constraints agree with it within 0.1 ps.

=================  ===============  ===============  ===============
Clock              SS               TT               FF
=================  ===============  ===============  ===============
``clk_core`` 1.1   301.5            230.1            191.6
``clk_core`` 1.2   300.1 (-1.4)     229.0 (-1.1)     190.9 (-0.7)
``clk_host`` 1.1   150.4            116.7            99.1
``clk_host`` 1.2   153.9 (+3.5)     116.5 (-0.2)     96.0 (-3.1)
=================  ===============  ===============  ===============

The registers spread differently in the new tree. The ``clk_core`` flip-flops
lie between 280.0 and 323.6 ps at SS (release 1.1: 280.5 to 320.5 ps), and
every register on a port path lies within 19.8 ps of the mean at SS (release
1.1: 21.0 ps). The timing models' ``min_clock_tree_path`` and
``max_clock_tree_path`` at a 40 ps clock slew are listed below. Their earliest
``clk_core`` pin, an SRAM clock pin, now comes 10 to 12 ps later than in
release 1.1.

=====================  ================  ================  ================
Clock                  SS                TT                FF
=====================  ================  ================  ================
``clk_core``           225.5 to 333.5    173.2 to 253.8    144.6 to 212.9
``clk_host``           144.4 to 166.0    110.4 to 126.5    91.5 to 104.7
=====================  ================  ================  ================

10.2 Views and port timing
--------------------------

``make r12_check_views THREADS=4 -j 4`` checked the views of release 1.2
against the block's timing. The constraints read back matched sign-off's in
both modes (5,030 statements in functional mode and 5,029 in shift mode), and
the slack of every path group and input port and the arrival at every output
port agreed within 1.92 ps in the router and in the plain timer. One of the
1,668 ports failed. The slow model gives ``rpt_tvalid`` a late clock-to-output
of 346.47 ps against the block's 349.80 ps, 3.3 ps short against the model
tolerance of 3 ps. The rise table of that arc has no load point between 2.88
and 11.52 fF, so a straight reading at the 10 fF load falls short. The port
keeps 1,590 ps of setup slack. A parent that reads the model sees the
output 3.3 ps early at SS.

The capture inputs keep +8.0 ps of hold at FF in the block's own timing with
the hand-off constraints (release 1.1: +13.8 ps), and +57.0 ps of setup at SS.
Inside the block the hold slack is +8.6 ps at FF for ``clk_core`` and
+10.8 ps for ``clk_host``. The worst clock-to-output of the models at a
40 ps clock slew and 10 fF is 469.3, 341.1 and 270.5 ps from ``clk_core`` at
SS, TT and FF (``scan_out[12]``), and 390.3, 272.2 and 206.0 ps from
``clk_host``.

10.3 Power and IR
-----------------

The power of the three workloads is listed below in mW at TT, measured by
``make r12_power`` and ``make eco_power`` in the same build with the patched
workload. The gate-level runs have no delays, so glitch power is modeled in
neither release.

=============  ==================  ==================  =================
Workload       Release 1.1         Release 1.2         Cells against
                                                       full load, 1.2
=============  ==================  ==================  =================
Full load      110.83 (58.73 +     107.78 (55.67 +
               52.11)              52.11)
Idle           10.28 (7.18 +       9.26 (6.16 +        11.1%
               3.10)               3.10)
Partial load   13.67 (10.43 +      12.56 (9.32 +       16.7%
               3.24)               3.24)
=============  ==================  ==================  =================

Sign-off's IR check of run 43 feeds each rail at the two arrays of releases
1.0 to 1.2 (section 7.1) with the macro model of section 7.2. The drop at
full load is listed below. It does not hold for one 50 um array.

======  ==========  ======  ======  ===============================================
Rail    Worst drop  Drop    Limit   Worst place (um)
======  ==========  ======  ======  ===============================================
VDD     11.0 mV     1.58%   2.4%    (165.9, 11.6), near the south edge
VSS     10.4 mV     1.48%   2.4%    (8.6, 15.2), at port 0's lowest queue slice
======  ==========  ======  ======  ===============================================

Release 1.1 dropped 2.05% on VDD and 1.83% on VSS, both near the middle of
the die (runs 38 and 39).

11. Release 1.3
===============

Release 1.3 mends three faults at the ports in the RTL and is laid out again
under a denser mesh for one shared bump array (specification, section 15).
Its pins, pin order, outline, macro places and port budgets are those of
release 1.2, and its bumps and IR result are those of sections 7.1 and 7.3.
Its views are made by ``make r13_views`` from ``build/r13``. The figures
below come from the layout of run 48 (commit b7af618) unless they name
another run.

11.1 Changes at the ports
-------------------------

The changes that a parent sees are listed below.

==========================================  ==================================================
Case                                        Release 1.3
==========================================  ==================================================
Report cut by a reset                       the abort word has ``rpt_tkeep`` = 8'h00, and every
                                            word of a complete report 8'hFF; a host discards a
                                            report whose last word keeps no bytes
Configuration packet cut by a core reset    one status 3 report, after the packet's ``tlast``
                                            word, however many core resets come during the
                                            discard
Write of 0x0002 that changes a slot         the slot's d_ms is cleared at every port, so its
                                            new domain counts ``no_path`` until a Follow_Up of
                                            that domain at the port
==========================================  ==================================================

11.2 Clock arrival
------------------

The tree is built as in release 1.2, and the arrival stage holds the mean
register arrival of release 1.1, so a parent balanced to section 3.3 needs no
change. The mean register arrival is listed below in ps, from the flow's
clock report, with the change from release 1.2 (``make compare_clocks``,
which also reads both hand-off constraints).

=================  ===============  ===============  ===============
Clock              SS               TT               FF
=================  ===============  ===============  ===============
``clk_core`` 1.2   300.1            229.0            190.9
``clk_core`` 1.3   301.6 (+1.5)     229.1 (+0.1)     189.6 (-1.3)
``clk_host`` 1.2   153.9            116.5            96.0
``clk_host`` 1.3   153.4 (-0.5)     115.9 (-0.6)     95.4 (-0.6)
=================  ===============  ===============  ===============

The ``clk_core`` flip-flops lie between 274.7 and 329.4 ps at SS, and every
register on a port path lies within 26.9 ps of the mean at SS in the flow's
report. The timing models' ``min_clock_tree_path`` and
``max_clock_tree_path`` at a 40 ps clock slew are listed below.

=====================  ================  ================  ================
Clock                  SS                TT                FF
=====================  ================  ================  ================
``clk_core``           220.4 to 343.0    169.0 to 260.1    140.5 to 215.0
``clk_host``           144.1 to 161.2    109.5 to 122.9    90.2 to 102.4
=====================  ================  ================  ================

11.3 Views and port timing
--------------------------

``make r13_check_views THREADS=4 -j 4`` checked the views of release 1.3
against the block's timing. The constraints read back matched sign-off's in
both modes (5,030 statements in functional mode and 5,029 in shift mode),
and all 1,668 ports passed, with the models within 3 ps at the nine probed
ports. The capture inputs keep +14.5 ps of hold at FF in the block's own
timing with the hand-off constraints (release 1.2: +8.0 ps), and +39.9 ps of
setup at SS. Inside the block the hold slack is +6.6 ps at FF for
``clk_core`` and +13.4 ps for ``clk_host``.

11.4 Power and IR
-----------------

The power of the three workloads is listed below in mW at TT, measured by
``make r12_power`` (run 42) and ``make r13_power`` (run 48), each with its
release's workload. The gate-level runs have no delays, so glitch power is
modeled in neither release.

=============  ==================  ==================  =================
Workload       Release 1.2         Release 1.3         Cells against
                                                       full load, 1.3
=============  ==================  ==================  =================
Full load      107.78 (55.67 +     108.86 (56.71 +
               52.11)              52.14)
Idle           9.26 (6.16 +        9.43 (6.33 +        11.2%
               3.10)               3.10)
Partial load   12.56 (9.32 +       12.69 (9.45 +       16.7%
               3.24)               3.24)
=============  ==================  ==================  =================

Its static IR drop from the shared bump array was 1.74% on VDD and 2.00% on
VSS (run 48).

12. Release 1.4
===============

Release 1.4 answers every configuration packet cut by a core reset with its
own status 3 report and is laid out again (specification, section 16). Its
pins, pin order, outline, macro places, port budgets, mesh and bumps are
those of release 1.3, and its IR result is that of section 7.3. Its views
are made by ``make r14_views`` from ``build/r14``. The figures below come
from the layout of run 55 (commit d8a097c) unless they name another run.

12.1 Changes at the ports
-------------------------

The change that a parent sees is listed below.

==========================================  ==================================================
Case                                        Release 1.4
==========================================  ==================================================
Configuration packet cut by a core reset    ``cfg_tready`` is low from the packet's ``tlast``
                                            word until its status 3 report is offered, so a
                                            held ``rpt_tready`` holds the next packet too, and
                                            each cut packet gets its own report in packet
                                            order
==========================================  ==================================================

After a core reset, ``cfg_tready`` rises at core ready as before (section 5).
With the report stream free, the sender takes a cut packet's report in the
cycle after its ``tlast`` word, and ``cfg_tready`` is low for that one
``clk_host`` cycle.

12.2 Clock arrival
------------------

The tree is built as in release 1.3, and the arrival stage holds the mean
register arrival of release 1.1, so a parent balanced to section 3.3 needs no
change. The mean register arrival is listed below in ps, from the flow's
clock report, with the change from release 1.1 (``make r14_arrival``) and
from release 1.2 (``make compare_clocks``, which also reads both hand-off
constraints).

=================  ======================  ======================  ======================
Clock              SS                      TT                      FF
=================  ======================  ======================  ======================
``clk_core`` 1.1   301.5                   230.1                   191.6
``clk_core`` 1.2   300.1                   229.0                   190.9
``clk_core`` 1.4   304.3 (+2.8)            229.7 (-0.4)            189.3 (-2.3)
``clk_host`` 1.1   150.4                   116.7                   99.1
``clk_host`` 1.2   153.9                   116.5                   96.0
``clk_host`` 1.4   153.4 (+3.0)            116.5 (-0.2)            96.2 (-2.9)
=================  ======================  ======================  ======================

The ``clk_core`` flip-flops lie between 279.3 and 328.4 ps at SS, and every
register on a port path lies within 25.3 ps of the mean at SS in the flow's
report. The timing models' ``min_clock_tree_path`` and
``max_clock_tree_path`` at a 40 ps clock slew are listed below.

=====================  ================  ================  ================
Clock                  SS                TT                FF
=====================  ================  ================  ================
``clk_core``           230.5 to 333.9    175.5 to 252.5    145.6 to 209.8
``clk_host``           149.2 to 169.9    115.3 to 130.7    95.7 to 108.5
=====================  ================  ================  ================

12.3 Views and port timing
--------------------------

``make r14_check_views THREADS=4 -j 4`` checked the views of release 1.4
against the block's timing. The constraints read back matched sign-off's in
both modes (5,030 statements in functional mode and 5,029 in shift mode),
and all 1,668 ports passed, with the models within 3 ps at the nine probed
ports. The hand-off constraints put no port figure more than 0.57 ps from
the block's own timing in the router, and 0.68 ps in the plain timer. They
take ``u_stats.g_bank[3].u_bank.g_stream[0].u_accumulator.count[41]`` as the
``clk_core`` reference (280.8:327.7 ps at SS, 175.6:203.1 ps at FF) and
``u_host.u_cfg_fifo.memory[547]`` as the ``clk_host`` one (141.0:165.9 and
89.0:103.3 ps). The capture inputs keep +7.1 ps of hold at FF in the block's
own timing with the hand-off constraints (release 1.3: +14.5 ps), and
+55.9 ps of setup at SS. Inside the block the hold slack is +6.4 ps at FF for
``clk_core`` and +12.5 ps for ``clk_host``.

12.4 Power and IR
-----------------

The power of the three workloads is listed below in mW at TT, measured by
``make r13_power`` (run 48) and ``make r14_power`` (run 55), each with its
release's workload. The gate-level runs have no delays, so glitch power is
modeled in neither release.

=============  ==================  ==================  =================
Workload       Release 1.3         Release 1.4         Cells against
                                                       full load, 1.4
=============  ==================  ==================  =================
Full load      108.86 (56.71 +     107.38 (55.25 +
               52.14)              52.12)
Idle           9.43 (6.33 +        9.18 (6.08 +        11.0%
               3.10)               3.10)
Partial load   12.69 (9.45 +       12.40 (9.17 +       16.6%
               3.24)               3.24)
=============  ==================  ==================  =================

The static IR drop from the shared bump array is given in section 7.3.
