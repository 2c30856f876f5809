=====================
Release 1.1 sign-off
=====================

1. Runs
=======

Release 1.1 adds the lane set fold of hash bit 1 to the routed release 1.0
database as 44 cells (run record "Release 1.1 layout ECO") and changes the
model, testbench and cases by patches on a copy (run record "Release 1.1
function"). Its sign-off configuration ``signoff/ptpm_eco.toml`` takes the
locked limits of release 1.0, the patched copy as its design, the reference
synthesis of the patched RTL, and a frozen table against the routed release
1.0 database before fillers. Two runs signed it off.

- Run 38: ``signoff run signoff/ptpm_eco.toml --only
  bench,size,design,placement,power,ir,slack,routing,electrical,frozen,exceptions,sdc,constrained
  --record -j 8`` on the build of commit 660f218, from 01:44 to 03:24
  (6,016 s). The 13 checks passed. It wrote the
  figures of release 1.1 to ``runs/signoff.csv`` under the name
  ``ptpm-eco``, because a release run compares with recorded figures and
  refuses to record them itself.
- Run 39: ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout of
  commit fc5cb34 with an empty build folder, from 03:30 to 05:28 (7,101 s).
  Its 29 steps passed and the whole run ended in ``SIGNOFF PASS`` with the
  release bars. It rebuilt the release 1.0 final DEF and the release 1.1
  final DEF byte for byte as in the working build (SHA-256 2c3ddc2c... and
  b89c1275...). The whole run started after the ECO layout, 11 minutes in,
  and the other checks ran beside it. Its exceptions, clocks, sdc and
  constrained checks, which share a per-mode timing audit at SS, ended last.

2. Results
==========

Some lines of run 39 are quoted below::

  PASS  frozen       7 of 7 items passed, 532 s
  PASS  equiv        6 of 6 items passed, 666 s
  PASS  rtl          7 of 7 items passed, 3257 s
  PASS  gatesim      22 of 22 items passed, 3350 s
  PASS  drc          3 of 3 items passed, 4456 s
  PASS  mutants      2 of 2 items passed, 4620 s
  PASS  exceptions   3 of 3 items passed, 6490 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ptpm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main items of run 39 are listed below.

==========================  ===============================================================
Item                        Result
==========================  ===============================================================
Setup, SS, functional       +15.6 ps, in the statistics squarer, not on an ECO path
Hold, FF, both modes        +7.1 ps, a scan input in lane 1's arithmetic
Frozen                      pins, pin order, outline, clock tree, placement, M8 and M9
                            unchanged; 44 cells added, none removed, resized or moved,
                            110 nets rerouted
Equivalence                 routed netlist equal to the reference synthesis, 6 of 6
RTL check                   75 outputs and 28,334 of 28,383 registers proved, 49 of 88,804
                            compare points (the percentile adder) on random runs
Gate-level bench            22 of 22, synthesized and routed netlists, three random starts
                            and all ones
Power, sign-off's model     149.12 mW
IR drop                     VDD 2.05% (14.3 mV at a trunk clock buffer, 160.5, 109.9 um),
                            VSS 1.83% (12.8 mV)
Clock pins                  slew 38.2 ps at TT, port registers 20.8 ps from the mean at SS
Coverage, mutants           98.46% lines, 98.48% branches, 30 of 30 and 20 of 20
Record                      23 of 23 figures within 2% of run 38
==========================  ===============================================================

3. Release 1.0 against release 1.1
==================================

The two releases are compared below. Timing, IR and the sign-off power come
from sign-off's whole runs (run 33 for release 1.0, run 39 for release 1.1).
The workload power comes from ``make eco_power_base`` and ``make
eco_power`` on the layout of run 37 (rules of commit be55336), which play the
patched workload on the routed netlist of each release, so both columns see
the same traffic. The insertion delay
comes from the clock tree report of each final database at the slow corner
without derates.

=================================  ======================  ======================
Figure                             Release 1.0             Release 1.1
=================================  ======================  ======================
Routed cells                       123,328                 123,372
Cell area                          19,911.2 um2            19,918.9 um2
Setup at SS, sign-off              +15.6 ps                +15.6 ps
Hold at FF, sign-off               +7.1 ps                 +7.1 ps
Full-load power, make power        110.60 mW               110.83 mW
  standard cells, macros           58.73, 51.87 mW         58.73, 52.11 mW
Idle power, make power             10.28 mW                10.28 mW
Partial-load power, make power     13.67 mW                13.67 mW
Power in sign-off's IR model       148.81 mW               149.12 mW
IR drop, VDD                       2.05%                   2.05%
IR drop, VSS                       1.84%                   1.83%
clk_core insertion delay, SS       291.6 to 329.1 ps       291.7 to 329.2 ps
Mean clock latency in sign-off     303.2 ps                303.2 ps
Cells added, removed               n/a                     44, 0
Cells resized, moved               n/a                     0, 0
Nets rerouted                      n/a                     110
=================================  ======================  ======================

Sign-off's power of release 1.0 (run 33) plays the release 1.0 workload and
that of release 1.1 the patched one, so the 0.31 mW between them holds both
the new cells and the changed keys.

The ECO moved no start cell and changed no clock tree cell, so the insertion
delay moved by at most 0.1 ps, through the 18 rerouted neighbour nets. The
macro column of the full-load power rises by 0.24 mW because the lane
macros are now addressed by the new set function.

4. Not run
==========

Sign-off's antenna check has nothing to judge on this kit, and no view is
rebuilt, no macro is a hardened block and no project fault is listed, as in
release 1.0. Its DRC check draws 126 of the die's 630 windows, so windows
outside the draw were not checked. The patched testbench was run on the
release 1.0 RTL only in the simulator (run 36), where its drops run also
fails, because its burst keys follow the release 1.1 set. The model's loss
rate with consecutive sequenceIds is an estimate and was not measured on the
RTL.
