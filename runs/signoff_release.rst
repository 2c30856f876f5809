=========================
Release sign-off run
=========================

1. Runs
=======

The layout of commit 374fa05, with ICGx5 SRAM clock gates (run record "Clock
tree slew at the slow corner"), was judged by ``make signoff``, which rebuilds
the flow, runs the project's own checks and then the whole sign-off run.

- Run 23: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout of
  commit d65c12d with an empty build folder, from 10:09 to 12:05 (6,947 s).
  The flow from synthesis to the GDS, the views and the 20 own checks took
  about 14 minutes, and ``signoff run signoff/ptpm.toml -j 5 --release``
  6,229 s. Every step passed, and the run ended in ``SIGNOFF PASS`` with the
  release bars.
- Run 24: ``signoff run signoff/ptpm.toml --record -j 5`` on the same
  checkout and build, from 12:15 to 14:08 (6,788 s), while the DRC draws of
  section 4 ran beside it. Every check passed with the figures of run 23,
  and it ended in ``SIGNOFF PASS`` (28 passed, the record check not
  applicable because it wrote the 19 figures to ``runs/signoff.csv``
  instead of comparing them). The file is committed as written.

An earlier ``make signoff`` at commit 968fe3d, on the layout of run 18, was
stopped at the start of its sign-off run when the clock slew check of
section 8 of the specification showed that layout over its tree limit. Its
own-check steps had all passed from a clean build.

2. Report lines of run 23
=========================

The verdicts are listed below in the order they came, with the notes
shortened.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  placement    4 of 4 items passed, 154 s
  PASS  design       14 of 14 items passed, 163 s
  PASS  grid         7 of 7 items passed, 186 s
  PASS  bench        15 of 15 items passed, 187 s
  PASS  crossings    6 of 6 items passed, 222 s
  PASS  coverage     3 of 3 items passed, 267 s
  PASS  equiv        6 of 6 items passed, 433 s
  PASS  lvs          7 of 7 items passed, 495 s
  PASS  power        4 of 4 items passed, 1121 s
  PASS  parasitics   3 of 3 items passed, 1140 s
  PASS  electrical   13 of 13 items passed, 1140 s
  PASS  slack        39 of 39 items passed, 1145 s
  PASS  corners      11 of 11 items passed, 1145 s
  PASS  rtl          7 of 7 items passed, 1400 s
        note: not a full proof: 46 of 88804 compare points rest on 20000 random cycles
        (u_stats.u_percentile.addend[19], ... and 43 more)
  PASS  ir           2 of 2 items passed, 1889 s
  PASS  macros       15 of 15 items passed, 1910 s
  PASS  routing      6 of 6 items passed, 2769 s
  PASS  gatesim      22 of 22 items passed, 2838 s
  PASS  drc          3 of 3 items passed, 3374 s
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 67316 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 3591 s
  PASS  exceptions   3 of 3 items passed, 6224 s
  PASS  clocks       16 of 16 items passed, 6225 s
  PASS  sdc          21 of 21 items passed, 6228 s
  PASS  constrained  19 of 19 items passed, 6229 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ptpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with ``runs/signoff.csv`` as written by
run 20 on the layout of run 18, and every figure lay within 2%.

3. Figures
==========

The main figures of run 23 are listed below (``report.json`` of the run),
beside those of run 20 on the previous layout.

=====================================  ==============================  ==============================
Figure                                 Run 20 (layout of run 18)       Run 23 (layout of run 22)
=====================================  ==============================  ==============================
Setup, functional mode, SS             +15.1 ps                        +12.1 ps, ``u_stats.u_squarer``
                                                                       ones to digit square
Setup, functional mode, TT and FF      +135.4 ps, +197.4 ps            +137.5 ps, +193.4 ps
Setup, shift mode, SS                  +258.3 ps                       +264.8 ps
Recovery, both modes, SS               +102.6 ps                       +98.9 ps, ``rst_core_n`` to
                                                                       its synchronizer
Hold, both modes, FF                   +5.7 ps                         +6.5 ps, lane record to a
                                                                       scan input
Clock-pin slew, TT                     38.8 ps                         38.9 ps (limit 60 ps)
Port register skew, SS, ``clk_core``   20.4 ps                         13.9 ps (limit 32 ps)
Static IR drop at full load            2.15% VDD, 2.38% VSS            2.15% VDD, 2.38% VSS (limit
                                                                       2.4%)
Power at full load, TT                 82.36 mW, macros 58.19 mW       82.43 mW, macros 58.19 mW
Line and branch coverage               98.46%, 98.47%                  98.46%, 98.47%
Mutants caught                         30 of 30, 20 of 20              30 of 30, 20 of 20
Placed cells, cell area                128,497, 20,297.9 um2           127,569, 20,239.8 um2
Final utilisation                      65.9%                           65.8%
Wire length                            1,092,180 um                    1,091,367 um
=====================================  ==============================  ==============================

Die and core are unchanged: 342.90 x 172.53 um (59,160.5 um2) and 340.74 x
170.37 um.

4. Further DRC draws
====================

``signoff run signoff/ptpm.toml --only drc --seed N -j 3`` was run for N =
2, 3 and 4 on the GDS of the same layout, each on another 126 of the 630
windows. Each passed its three items, with 67,580, 68,510 and 67,540
markers in rules that stock blocks break too, which the check does not judge.
These runs are no sign-off by themselves and only widen the part of the die
that the deck has seen.

5. Not checked, and tool limits
===============================

- The release bars made no visible difference to this design: the DRC check
  again ran on 126 of the 630 windows. Windows that none of the draws took
  were not checked.
- The RTL check rests 46 of its 88,804 compare points, all in the percentile
  adder of the statistics unit, on random runs. The project's own
  equivalence proof (``make equiv``, in CI and in ``make signoff``) proves
  the same routed netlist equal to the RTL in full, with ``scan_en`` at 0.
- The RTL check's first reader wrote an empty log and was stopped by the
  machine's memory limit, as in runs 19 to 21 and again in run 24; the check
  passed on its second reader.
- The SRAMs have typical-only timing views, derated by 10%, and no layout,
  so paths through them, their power and their inner layout are estimates or
  taken from their LEF.
- Hold at the fast corner is +6.5 ps and the VSS drop is 2.38% against
  2.4%; both are small margins for the parent's flat timing and grid.
