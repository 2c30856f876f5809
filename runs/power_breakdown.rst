================================
Power breakdown of release 1.1
================================

1. Method
=========

Run 40 breaks the standard-cell power of the routed release 1.1 layout down,
so that the levers of release 1.2 can be taken in order of size. ``make
power_breakdown`` links the final database, netlist, DEF and the activity of
the three workloads of a routed folder into a folder of its own, with the stage
databases of the flow that built it. For release 1.1 these are the stage
databases of release 1.0 and the final database of the ECO. A router session per
workload then reads the database at the typical corner with extracted wires,
the functional constraints and the patched workload's activity over its steady
window, as the power stage of the flow does, and lists the power and
power group of every instance. The clock tree script lists the ``clk_core``
tree and the clock power of each workload, and ``make layout_cells`` gives the
kind and unit of every cell. ``scripts/power_breakdown.py`` joins the
listings. A cell is in the clock group when every output it drives carries a
clock, as in the power report. The clock group is split by tree class as in
"Clock tree insertion delay" section 4, with the share of a driver's switching
power that falls on sink clock pins counted apart, and the ``clk_host`` cells
form a class of their own. The sequential and combinational groups are split
by unit. A cell whose name holds no unit is counted in the unit that most of
its loads belong to, as in "Cells added by the layout" section 6. The script
fails when the parts differ from the report's standard-cell total by more than
0.5%, and also on a missing input, a line it cannot read, a table cut short, a
cell of no known class, unit or kind, or a clock power table that does not
match the instance power.

The units are those instantiated in the top level of the RTL. Each row sums
the instances of one module, so ``g_port[N].u_frontend`` holds all four front
ends and ``g_lane[N].u_lane`` both lanes. Cells of the clock group are counted
in the unit of the cell, so tree buffers count as the clock tree, clock gates
in the unit of their loads and the sink pin share in the unit of its driver.

2. Split by part
================

The parts of the standard-cell power are listed below for the three workloads.
The standard-cell totals are those of the layout's own power reports (58.725,
7.175 and 10.428 mW), and the parts add up to them exactly. Macros are left
out (52.109, 3.101 and 3.238 mW). The windows are 977.6 to 4,275.5 ns at full
and partial load and 761.4 to 4,601.3 ns idle.

========================  ============  ======  =====  ======  =====  =======  =====
Part                      Cells         Full    Share  Idle    Share  Partial  Share
                                        mW             mW             mW
========================  ============  ======  =====  ======  =====  =======  =====
Sequential                28,338        21.511  36.6%  1.300   18.1%  2.666    25.6%
Combinational             89,254        14.184  24.2%  0.285   4.0%   1.349    12.9%
Clock                     5,780         23.030  39.2%  5.591   77.9%  6.413    61.5%
Trunk buffers             300           4.053   6.9%   4.053   56.5%  4.053    38.9%
Root gates                11            0.046   0.1%   0.010   0.1%   0.014    0.1%
Branch buffers            689           7.848   13.4%  0.026   0.4%   0.438    4.2%
Leaf gates                2,228         4.097   7.0%   0.638   8.9%   0.732    7.0%
Leaf buffers              2,370         3.492   5.9%   0.412   5.7%   0.570    5.5%
Capture gates             4             0.018   0.0%   0.006   0.1%   0.009    0.1%
SRAM gates                40            0.118   0.2%   0.044   0.6%   0.045    0.4%
Flip-flop clock pins      26,236 pins   2.523   4.3%   0.237   3.3%   0.275    2.6%
Capture clock pins        1,428 pins    0.450   0.8%   0.000   0.0%   0.113    1.1%
SRAM clock pins           40 pins       0.220   0.4%   0.000   0.0%   0.001    0.0%
``clk_host``              138           0.164   0.3%   0.164   2.3%   0.164    1.6%
Standard cells            123,372       58.725  100%   7.175   100%   10.428   100%
========================  ============  ======  =====  ======  =====  =======  =====

The rows from trunk buffers to ``clk_host`` make up the clock group. The trunk
buffers above the root gates draw the same 4.053 mW at every workload. Of the
sequential group, 19.05 mW is internal power at full load, against 2.44 mW of
switching and 0.02 mW of leakage. The leakage of all standard cells is
0.36 mW at full load.

3. Split by unit
================

The size of each unit is listed below, with its sequential and combinational
cells. The clock tree holds the 3,438 tree buffers of ``clk_core`` and
``clk_host``, and scan holds the scan buffers, repeaters and shift hold cells.

====================  =========  ==========  ==========  ==========
Unit                  Seq cells  Area (um2)  Comb cells  Area (um2)
====================  =========  ==========  ==========  ==========
g_port[N].u_frontend  3,172      1,156.2     13,735      1,287.4
g_port[N].u_queue     3,168      1,154.7     7,435       529.5
u_xbar                2,699      983.8       3,564       328.3
g_lane[N].u_lane      8,206      2,991.5     27,197      2,777.7
u_dms_table           1,040      379.1       1,441       151.8
u_stats               7,708      2,810.3     29,527      2,957.7
u_host                2,327      848.3       3,117       341.6
top level             18         6.6         22          1.4
clock tree            0          0.0         0           0.0
scan                  0          0.0         3,216       192.5
====================  =========  ==========  ==========  ==========

The power of each unit is listed below in mW, sequential, combinational and
clock, with the unit's share of the standard-cell total.

====================  ======  ======  ======  =====  =======  ======  ======  =====  =======  ======  ======  =====
Unit                  Full                           Idle                            Partial
\                     Seq     Comb    Clock   Share  Seq      Comb    Clock   Share  Seq      Comb    Clock   Share
====================  ======  ======  ======  =====  =======  ======  ======  =====  =======  ======  ======  =====
g_port[N].u_frontend  4.680   3.055   0.365   13.8%  0.018    0.028   0.014   0.8%   1.339    1.030   0.096   23.6%
g_port[N].u_queue     1.286   0.707   0.708   4.6%   0.116    0.004   0.291   5.7%   0.117    0.077   0.292   4.6%
u_xbar                1.329   0.725   0.443   4.3%   0.004    0.005   0.008   0.2%   0.008    0.007   0.013   0.3%
g_lane[N].u_lane      9.852   6.766   1.913   31.6%  0.224    0.106   0.023   4.9%   0.253    0.090   0.035   3.6%
u_dms_table           0.074   0.054   0.100   0.4%   0.031    0.001   0.093   1.7%   0.031    0.001   0.093   1.2%
u_stats               4.135   2.766   0.976   13.4%  0.750    0.127   0.130   14.0%  0.763    0.113   0.137   9.7%
u_host                0.120   0.022   0.161   0.5%   0.121    0.014   0.161   4.1%   0.120    0.028   0.161   3.0%
top level             0.035   0.000   0.000   0.1%   0.035    0.000   0.000   0.5%   0.035    0.000   0.000   0.3%
clock tree            0.000   0.000   18.363  31.3%  0.000    0.000   4.871   67.9%  0.000    0.000   5.587   53.6%
scan                  0.000   0.088   0.000   0.2%   0.000    0.000   0.000   0.0%   0.000    0.004   0.000   0.0%
====================  ======  ======  ======  =====  =======  ======  ======  =====  =======  ======  ======  =====

4. Largest entries
==================

The ten largest (unit, class) entries of each workload are given in the tables
below. A class is a tree class in the clock group, or the sequential or
combinational group. The count is of cells, or of pins for a sink pin class.

The entries at full load are listed below.

====  ====================  ====================  ======  ======  =====
Rank  Unit                  Class                 Cells   mW      Share
====  ====================  ====================  ======  ======  =====
1     g_lane[N].u_lane      sequential            8,206   9.852   16.8%
2     clock tree            branch buffers        689     7.848   13.4%
3     g_lane[N].u_lane      combinational         27,197  6.766   11.5%
4     g_port[N].u_frontend  sequential            3,172   4.680   8.0%
5     u_stats               sequential            7,708   4.135   7.0%
6     clock tree            trunk buffers         300     4.053   6.9%
7     clock tree            leaf buffers          2,370   3.492   5.9%
8     g_port[N].u_frontend  combinational         13,735  3.055   5.2%
9     u_stats               combinational         29,527  2.766   4.7%
10    clock tree            flip-flop clock pins  24,115  2.377   4.0%
====  ====================  ====================  ======  ======  =====

The entries of the idle workload are listed below.

====  ====================  ====================  ======  ======  =====
Rank  Unit                  Class                 Cells   mW      Share
====  ====================  ====================  ======  ======  =====
1     clock tree            trunk buffers         300     4.053   56.5%
2     u_stats               sequential            7,708   0.750   10.5%
3     clock tree            leaf buffers          2,370   0.412   5.7%
4     g_port[N].u_queue     leaf gates            272     0.247   3.4%
5     clock tree            flip-flop clock pins  24,115  0.237   3.3%
6     g_lane[N].u_lane      sequential            8,206   0.224   3.1%
7     clock tree            ``clk_host``          79      0.142   2.0%
8     u_host                leaf gates            159     0.140   1.9%
9     u_stats               combinational         29,527  0.127   1.8%
10    u_stats               leaf gates            655     0.126   1.8%
====  ====================  ====================  ======  ======  =====

The entries at partial load are listed below.

====  ====================  ====================  ======  ======  =====
Rank  Unit                  Class                 Cells   mW      Share
====  ====================  ====================  ======  ======  =====
1     clock tree            trunk buffers         300     4.053   38.9%
2     g_port[N].u_frontend  sequential            3,172   1.339   12.8%
3     g_port[N].u_frontend  combinational         13,735  1.030   9.9%
4     u_stats               sequential            7,708   0.763   7.3%
5     clock tree            leaf buffers          2,370   0.570   5.5%
6     clock tree            branch buffers        689     0.438   4.2%
7     clock tree            flip-flop clock pins  24,115  0.271   2.6%
8     g_lane[N].u_lane      sequential            8,206   0.253   2.4%
9     g_port[N].u_queue     leaf gates            272     0.247   2.4%
10    clock tree            ``clk_host``          79      0.142   1.4%
====  ====================  ====================  ======  ======  =====

5. Cells added by the layout
============================

The cells that the layout adds to the synthesized netlist are listed below by
kind, with the whole power of each cell. This view cuts across the groups of
section 2, so the clock tree buffers here include the sink pin share that they
drive and the ``clk_host`` tree. The 44 cells of the ECO form a kind of their
own. The counts and areas match the layout cells listing of the same run
(20,808 cells net, with 1,407 synthesized cells removed).

============================  ======  ==========  ======  ======  =======
Kind                          Cells   Area (um2)  Full    Idle    Partial
                                                  mW      mW      mW
============================  ======  ==========  ======  ======  =======
Capture input hold cells      3,018   224.2       0.359   0.000   0.187
Scan shift hold cells (SI)    3,110   184.8       0.078   0.000   0.004
SRAM input hold cells         471     31.6        0.043   0.000   0.046
Other hold cells              604     35.3        0.041   0.000   0.000
Setup repair buffers          1,367   99.4        0.764   0.009   0.069
Setup repair logic            626     63.9        0.147   0.004   0.010
Slew and load buffers         6,793   527.0       3.203   0.038   0.200
Port buffers                  1,577   107.3       0.350   0.000   0.124
Clock tree buffers            3,438   369.9       18.363  4.871   5.587
Cloned clock gates            0       0.0
Scan port buffers             27      1.9         0.000   0.000   0.000
Scan repeaters                72      5.3         0.009   0.000   0.000
Tie cells                     1,068   46.7        0.000   0.000   0.000
Antenna diodes                0       0.0
ECO cells                     44      7.6         0.006   0.000   0.000
Total                         22,215  1,705.0     23.362  4.923   6.227
============================  ======  ==========  ======  ======  =======

6. Levers in order of size
==========================

Release 1.2 keeps the release 1.1 netlist, so its levers are those of the
layout. In order of their measured size at full load they are as follows.

1. The ``clk_core`` tree buffers draw 15.39 mW of their own (26.2%). With
   the sink pins they drive and the ``clk_host`` buffers, the 3,438 tree
   buffers draw 18.36 mW. The branch buffers below the root gates are
   the largest class at 7.85 mW. The 300 trunk buffers draw 4.05 mW at every
   workload, which is 56.5% of the idle power and 38.9% at partial load, so the
   ungated trunk is the first lever for the idle and partial workloads.
2. The leaf gates draw 4.10 mW and hold 617 um2, the largest cell area of the
   tree.
3. The slew and load buffers of placement draw 3.20 mW.
4. Setup repair buffers and logic draw 0.91 mW, the hold cells of every sort
   0.52 mW, and the port buffers 0.35 mW.

The sequential group (21.5 mW, lanes 9.9 mW, front ends 4.7 mW, statistics
4.1 mW) and the combinational group (14.2 mW) are larger, but they belong to
the netlist. A layout can move them only through the slew at the clock pins,
the wire load and the cell sizes, which this breakdown does not separate. The
sink clock pins (3.19 mW) are set by the pins of the flip-flops and macros.
Leakage (0.36 mW) is too small to be a lever at the typical corner.

7. Checks
=========

The parts matched the report's standard-cell total of every workload to
0.001%, each group of the instance listing matched the same group of the
report, and the router sessions reported the same totals as the layout's own
power reports. Every pin had activity.

The script was seen to fail on bad input made in a work folder beside the
output. With the idle instance table cut in the middle of a line, it stopped
with::

  power breakdown: FAIL build/breakdown/bad/instances_idle.tsv line 47680 cannot be read: '_155510_'

With the same table cut after a whole line, it stopped with::

  power breakdown: FAIL build/breakdown/bad/instances_idle.tsv: no closing row with the count, the table is cut short

With the full-load clock power table given as that of the idle workload, it
stopped with::

  power breakdown: FAIL idle: clock tree cells in the clock power table and the instance table: 22.8655 mW against 5.4268 mW, beyond 0.5%

The layout cells listing gained the kind of the ECO cells and a table of the
unit of every routed cell. ``make layout_cells`` of release 1.0, run into a
scratch folder, wrote the same report byte for byte as the build's own listing
and as the listing script before the change, with 20,764 cells, 1,581.4 um2
and 23.475 mW as in "Cells added by the layout" section 7.

8. How to make again
====================

The breakdown rebuilds no layout and writes only into its output folder. Run
40 was made at commit a099978 and took 2 min 52 s on four threads, with two router sessions at a time::

  make power_breakdown THREADS=4
  make power_breakdown THREADS=4 BREAKDOWN_LAYOUT=ROUTED BREAKDOWN_OUT=OUT

By default it reads ``build/eco/layout`` and writes ``build/breakdown/layout``.
A routed folder without stage databases takes them from the release 1.0 build,
and ``BREAKDOWN_STAGES`` names another folder. The output folder holds
``power_breakdown.txt``, with the tables of this record, and
``power_breakdown.csv``, with one row for each workload, group, class and unit,
to compare release 1.2 row by row.

9. Not checked
==============

- Power was read at the typical corner only, over the steady window of each
  workload.
- The sink pin share is an estimate by Liberty capacitance, and the
  flip-flops' own clock-pin energy stays in the sequential group.
- The unit of an unnamed cell follows its loads, so logic between two units
  counts in the one that captures its result. Ports and lanes were not split
  apart.
- The breakdown was not run on a layout with stage databases of its own, as
  release 1.2 will be. That folder must then also hold the synthesized netlist
  and its synthesis results.
- The checks of the router session (a missing input, a bad window, pins
  without activity) were not run on bad input.
- No layout was changed, and sign-off was not run.
