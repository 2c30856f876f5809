======================================
Clock tree slew at the slow corner
======================================

1. Cause
========

The clock trees are built with a clock-path slew limit of 70 ps at the slow
corner, but the flow's clock report read only the input pins of the trees, at
the typical corner, against sign-off's 60 ps. The report was extended to read
every pin of both trees (inputs and outputs of buffers and gates, register
and macro clock pins) at each corner, once in each mode, and
``scripts/check_clocks.py`` was added to fail on any pin over 70 ps.

On the layout of run 18 (commit de909f6), which had passed sign-off in runs
19 to 21, the new check failed at the slow corner in both modes::

  tree_slew  corner      pins  worst_ps over_limit  unread
  tree_slew  slow       41152      75.2         38       0
  tree_slew  typical    41152      51.6          0       0
  tree_slew  fast       41152      46.9          0       0

  worst tree pins at the slow corner
     75.2  u_stats.g_bank[3].u_bank.u_ram.u_gate.u_icg/GCLK
     74.5  g_port[1].u_queue.g_slice[2].u_ram.u_write_gate.u_icg/GCLK
     74.0  g_port[1].u_queue.g_slice[2].u_ram.u_read_gate.u_icg/GCLK

All 38 pins were outputs of SRAM clock gates, which were ICGx4 cells. Each
drives one macro clock pin of 25 fF at the end of a routed wire. The tree
step sizes a clock driver up until its loads see 60 ps at the slow corner,
but it judges with wires estimated from placement, and only two of the 40
SRAM gates were sized up to ICGx5 there.

2. Fix
======

Every SRAM clock gate now starts as an SLVT ICGx5 (commit 374fa05). The
ICGx5 has the input capacitance of the ICGx4, so the tree above it is
unchanged in load. At a load of 28 fF and an input slew of 10 ps its output
slew is about 62 ps at the slow corner, against 74 ps for the ICGx4 (Liberty,
SS).

3. Figures
==========

The flow's figures before and after the change are listed below (``make
gds``, 8 threads; run 22 at commit 374fa05). Slack is the flow's, at the slow corner for setup and the
fast corner for hold.

=====================================  ==============  ==============
Figure                                 Run 18          Run 22
=====================================  ==============  ==============
Worst tree pin, slow corner            75.2 ps         66.4 ps
Tree pins over 70 ps, slow corner      38              0
Worst tree pin, typical corner         51.6 ps         50.0 ps
Port register window, slow corner      19.1 ps         14.2 ps
``clk_core`` skew, slow corner         47.8 ps         44.2 ps
Setup WNS, flow                        +13.3 ps        +10.1 ps
Hold WNS, flow                         +8.2 ps         +6.4 ps
Cells                                  128,497         127,569
Cell area                              20,297.9 um2    20,239.8 um2
SLVT share                             11.0%           12.7%
=====================================  ==============  ==============

A run of ``signoff run signoff/ptpm.toml --only
slack,electrical,clocks,power,ir -j 4`` on the new layout passed slack,
electrical, power and IR before it was stopped to free the machine for the
whole run, with setup +12.1 ps at SS, hold +6.5 ps at FF and an IR drop of
2.15% on VDD and 2.38% on VSS, as before. Its clocks check had not finished
and is left to the whole run.

The change moved the layout, so the sign-off of runs 19 to 21 no longer
applies to it. The whole sign-off run on the new layout is recorded in
"Release sign-off run".
