=================================================
Power of the three workloads on the routed layout
=================================================

1. Run
======

The power figures in this record come from the routed layout of commit
de909f6, with its database, routed netlist and extracted wires. The run times
of section 5 were taken on the earlier layout of commit a48cb13. The shares
were 9.9% and 15.3% (idle, partial load) there, and 10.3% and 15.6% on the
layout of commit 82f3055, before the scan chain order was mended; the fewer
scan wires since then cut full-load power more than idle.

``make sram_rates`` runs the full-load testbench run (``workload``) on the RTL.
The SRAM enable checks bound into the macro wrappers count each macro's reads
and writes over a window, and ``scripts/sram_rates.py`` turns the counts into
rates and IR power.

``make power`` runs ``workload``, ``idle`` and ``partial_load`` in the simulator
on the routed netlist, with the kit's cell models and the project's flop, clock
gate and macro models, and dumps the activity of every net of the netlist over
the window. A session of the router then reads the routed database, the
extracted wires, the functional constraints and that activity, and reports
power at the typical corner. ``scripts/power_ratios.py`` compares the three
reports.

::

  make sram_rates
  make power THREADS=4 -j 3

The gate-level runs differ from the testbench's own runs in two ways.
Registers start at 0 instead of unknown, and the macro models hold the last
word read through a write instead of driving unknown read data. An unknown net
counts no toggles, and without these changes 13,639 nets were unknown for part
of the full-load window. All three gate-level runs ended with the testbench's
pass line.

2. Window
=========

One window, from 1000 ns to 4200 ns (5000 ``clk_core`` cycles), serves all
three runs. Its place in each run is listed below.

==============  ===============================  ==========================================
Run             Activity of the run              Window
==============  ===============================  ==========================================
workload        traffic from 721.4 to 4277.4 ns  from 435 cycles after the first beat to
                                                 120 cycles before the last
partial_load    traffic from 721.4 to 4277.4 ns  the same
idle            quiet from 761.4 to 4601.3 ns    inside the quiet part
==============  ===============================  ==========================================

Configuration and the zeroing sweep are over before the first beat. The first
400 cycles of traffic fill the queues and lanes, and way 0 of lane 0 runs at
0.674 accesses per cycle there. After that the rate is steady, at 0.911,
0.862, 0.870 and 0.866 in four 800 ns slices of the window. At both ends of the
window the gate-level runs check that traffic is still playing and has run for
at least 400 cycles, or, in the idle run, that the testbench holds the design
quiet.

3. Power
========

The power of each workload at the typical corner is listed below.
Standard-cell power is the sum of the sequential, combinational and clock
groups, which is the total less the macros.

==============  ================  ===========  ==========  ==============  =======
Workload        Std cells (mW)    Macros (mW)  Total (mW)  Share of full   Limit
==============  ================  ===========  ==========  ==============  =======
Full load       59.18             51.69        110.87
Idle            7.52              3.10         10.62       12.7%           15%
Partial load    10.82             3.25         14.07       18.3%           35%
==============  ================  ===========  ==========  ==============  =======

Both shares meet the targets of the Spoonbill-PTPM specification, section 10.
At full load the standard cells split into 21.5 mW sequential, 14.3 mW
combinational and 23.4 mW clock network. The macro column is the Liberty power
at the simulated activity, and 3.09 mW of it is leakage. The full-load report
reads as follows.

::

  annotated_pins    511510
  unannotated_pins  0
  Sequential           1.9103e-02 2.3955e-03 2.2969e-05 2.1521e-02  19.4%
  Combinational        4.6871e-03 9.4280e-03 1.5562e-04 1.4271e-02  12.9%
  Clock                1.1371e-02 1.2018e-02 3.2920e-06 2.3391e-02  21.1%
  Macro                4.8326e-02 2.6839e-04 3.0936e-03 5.1688e-02  46.6%
  Total                8.3486e-02 2.4109e-02 3.2755e-03 1.1087e-01 100.0%

4. SRAM access rates
====================

The access rate of each macro in the full-load window is listed below. The
rate is reads plus writes per ``clk_core`` cycle, so a cycle in which a queue
slice both reads and writes counts twice. The IR power is the rate times
5 mW (fakeram7_256x256), 2.5 mW (fakeregfile_64x64) or 2 mW (fakeram_256x64).

==============================================  ==================  =====  ======  =====  ========
Instance                                        Macro               Reads  Writes  Rate   IR (mW)
==============================================  ==================  =====  ======  =====  ========
``g_lane[0].u_lane.g_way[0].u_ram.u_macro``     fakeram7_256x256    2192   2193    0.877  4.385
``g_lane[0].u_lane.g_way[1].u_ram.u_macro``     fakeram7_256x256    2192   1048    0.648  3.240
``g_lane[1].u_lane.g_way[0].u_ram.u_macro``     fakeram7_256x256    2184   2183    0.873  4.367
``g_lane[1].u_lane.g_way[1].u_ram.u_macro``     fakeram7_256x256    2184   1044    0.646  3.228
``u_stats.g_bank[0].u_bank.u_ram.u_macro``      fakeram_256x64      1037   1037    0.415  0.830
``u_stats.g_bank[1].u_bank.u_ram.u_macro``      fakeram_256x64      806    806     0.322  0.645
``u_stats.g_bank[2].u_bank.u_ram.u_macro``      fakeram_256x64      814    814     0.326  0.651
``u_stats.g_bank[3].u_bank.u_ram.u_macro``      fakeram_256x64      814    814     0.326  0.651
``g_port[0].u_queue.g_slice[k].u_ram.u_macro``  fakeregfile_64x64   1089   1081    0.434  1.085
``g_port[1].u_queue.g_slice[k].u_ram.u_macro``  fakeregfile_64x64   1097   1081    0.436  1.089
``g_port[2].u_queue.g_slice[k].u_ram.u_macro``  fakeregfile_64x64   1092   1082    0.435  1.087
``g_port[3].u_queue.g_slice[k].u_ram.u_macro``  fakeregfile_64x64   1095   1081    0.435  1.088
==============================================  ==================  =====  ======  =====  ========

The four slices (k = 0 to 3) of a queue count the same. The highest rate of
each macro is listed below beside the Liberty power of that instance in the
full-load report.

==================  ============  ==========  =================
Macro               Highest rate  IR (mW)     Liberty (mW)
==================  ============  ==========  =================
fakeram7_256x256    0.877         4.385       3.869
fakeram_256x64      0.415         0.830       1.891
fakeregfile_64x64   0.436         1.089       1.988
==================  ============  ==========  =================

The Liberty power of the macros follows the access rate, so only the lane
ways fall short of the IR figure, by at most 0.52 mW (way 0 of lane 0). Way 0
of each lane runs at twice the rate that section 10 of the specification
estimates (0.216 reads and 0.216 writes per cycle), because the two lanes of
this layout share the events of four ports. The queue slices match its
estimate of 1.1 mW. Sign-off's IR configuration adds the full IR figure of the
highest rate of each kind to every instance, on top of its Liberty power, so
macro current is counted high there.

5. Run times
============

The wall times of two runs of ``make power`` with three threads are listed
below.

==============  ==================  ==============  =========
Run             Gate-level run      Power session   Dump
==============  ==================  ==============  =========
workload        66 s and 96 s       40 s and 44 s   405 MB
idle            14 s and 12 s       19 s and 19 s   24 MB
partial_load    15 s and 32 s       22 s and 21 s   52 MB
==============  ==================  ==============  =========

The whole target took 3 min 5 s and 4 min 6 s from an empty folder. Each
power session spends about 15 s on extraction.

6. Not checked
==============

- The gate-level runs have no delays, so glitch power is missing and the
  combinational figure is a lower bound.
- Only the typical corner and one seed were run. The macros' Liberty is
  typical only.
- The activity runs use the changed start values and macro models of
  section 1. They were not compared net by net with a four-state run.
- A change of window does not rebuild the dumps. Remove ``$(BUILD)/power``
  after changing ``POWER_WINDOW_*`` or ``STEADY_WINDOW``.
- The power check was seen to fail on doctored reports: a workload report
  carrying the idle figures, a report cut after its header, and a missing run.
