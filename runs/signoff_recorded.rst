====================================
Recorded and passing sign-off runs
====================================

1. Runs
=======

Both runs took the layout of commit de909f6 (run 18, ``make gds``), which is
the current build: the later commits changed the bench, the records and the
sign-off files only, and the flow rebuilt nothing.

- Run 20: ``signoff run signoff/ptpm.toml --record -j 5`` on a clean
  checkout of commit 64cf695, both modes at every corner, from 04:45 to
  06:59 (8,264 s). It wrote the run's main figures to ``runs/signoff.csv``.
- Run 21: ``signoff run signoff/ptpm.toml -j 5`` on a clean checkout of
  commit 63844cf, which commits that file and drops the pending row
  ``ptpm:record``. It ran from 07:00 to 08:50 (6,662 s) and ended in
  ``SIGNOFF PASS``.

2. Report lines of run 20
=========================

Every check but one passed, with the same figures as run 19. The verdicts
are listed below in the order they came, with their notes shortened.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 106 s
  PASS  placement    4 of 4 items passed, 146 s
  PASS  design       14 of 14 items passed, 179 s
  PASS  crossings    6 of 6 items passed, 320 s
  PASS  grid         7 of 7 items passed, 643 s
  PASS  equiv        6 of 6 items passed, 658 s
  PASS  bench        15 of 15 items passed, 754 s
  PASS  lvs          7 of 7 items passed, 833 s
  PASS  coverage     3 of 3 items passed, 1135 s
  PASS  electrical   13 of 13 items passed, 1590 s
  PASS  parasitics   3 of 3 items passed, 1593 s
  PASS  slack        39 of 39 items passed, 1602 s
  PASS  corners      11 of 11 items passed, 1602 s
  PASS  macros       15 of 15 items passed, 1944 s
  PASS  power        4 of 4 items passed, 2164 s
  PASS  rtl          7 of 7 items passed, 2627 s
        note: not a full proof: 49 of 88804 compare points rest on 20000 random cycles
        (u_stats.u_percentile.addend[23], ... and 46 more)
  PASS  ir           2 of 2 items passed, 3263 s
  PASS  gatesim      22 of 22 items passed, 3466 s
  PASS  routing      6 of 6 items passed, 3851 s
  PASS  drc          3 of 3 items passed, 4682 s
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 67022 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4862 s
  PASS  exceptions   3 of 3 items passed, 8256 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle
        paths, or false paths inside one clock, at constraints/ptpm_func.sdc:45
  PASS  clocks       16 of 16 items passed, 8257 s
  PASS  sdc          21 of 21 items passed, 8262 s
  PASS  constrained  19 of 19 items passed, 8264 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row ptpm:record: remove the row
        note: 19 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL ptpm (not signed off): 28 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, levels, faults

The record check failed only because the pending row ``ptpm:record`` no
longer covered a miss once the file was written. Commit 63844cf commits
``runs/signoff.csv`` as written and leaves ``signoff/pending`` empty.

3. Report lines of run 21
=========================

Every check passed with the figures of run 20, and the record check compared
21 figures with ``runs/signoff.csv``. Only the first and last lines differ
from run 20, so the list below is shortened to them and the notes that
changed.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 53 s
  ...   (structure to constrained: the same 27 checks as run 20, all PASS)
  PASS  rtl          7 of 7 items passed, 1648 s
        note: not a full proof: 49 of 88804 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 4167 s
  PASS  mutants      2 of 2 items passed, 4322 s
  PASS  exceptions   3 of 3 items passed, 6657 s
  PASS  constrained  19 of 19 items passed, 6662 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS ptpm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Three further draws of the DRC windows were run on the same GDS with
``signoff run signoff/ptpm.toml --only drc --seed N -j 4`` for N = 2, 3 and
4, each on another 126 of the 630 windows. Each passed its three items, with
67,813, 68,497 and 67,723 markers in rules that stock blocks break too, which
the check does not judge. These runs are no sign-off by themselves; they only
widen the part of the die that the deck has seen.

4. Figures
==========

The main figures of run 20, equal in run 21, are listed below (``report.json`` of the run).

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Setup, functional mode, SS             +15.1 ps worst slack, ``cap0_tdata[95]`` to its
                                       capture register
Setup, functional mode, TT and FF      +135.4 ps, +197.4 ps
Setup, shift mode, SS                  +258.3 ps
Recovery, both modes, SS               +102.6 ps
Hold, both modes, FF                   +5.7 ps worst slack
Clock-pin slew, TT                     38.8 ps worst (limit 60 ps)
Port register skew, SS, ``clk_core``   20.4 ps (limit 32 ps)
Static IR drop at full load            2.15% VDD, 2.38% VSS (limit 2.4%)
Power at full load, TT                 82.36 mW, of which macros 58.19 mW
Line and branch coverage               98.46%, 98.47%
Mutants caught                         30 of 30 all, 20 of 20 control (one control
                                       mutant proved equivalent and replaced)
Die, core                              342.90 x 172.53 um (59,160.5 um2), 340.74 x
                                       170.37 um; final utilisation 65.9%
Cells                                  102,564 synthesized, 128,497 placed
=====================================  ==================================================

The mutation check ran on the bench of commit 3cec32b and later, and caught
the four mutants that survived run 19. The one exception that sign-off leaves
to the project, the setup false path to the scan inputs in the functional
mode (``constraints/ptpm_func.sdc``, line 45), has the proof given in the run
record "Whole sign-off run on the frozen layout": every ``SE`` pin follows
``scan_en`` through non-inverting buffers, so with ``scan_en`` held at 0 no
scan flop selects ``SI``.

5. Not checked, and tool limits
===============================

- The RTL check rests 49 of its 88,804 compare points, all in the percentile
  adder of the statistics unit, on random runs. The project's own
  equivalence proof (``make equiv``, in CI) proves the same routed netlist
  equal to the RTL in full, with ``scan_en`` held at 0.
- The DRC check runs the deck on a draw of 126 of the 630 windows of the
  die. Runs 20 and 21 used the default draw, and three other draws passed
  (section 3); windows that none of these draws took were not checked.
- In runs 20 and 21, as in run 19, the RTL check's first reader wrote an
  empty log and was stopped by the machine's memory limit; the check passed
  on its second reader.
- The SRAMs have typical-only timing views, derated by 10%, and no layout, so
  paths through them, their power and their inner layout are estimates or
  taken from their LEF.
- Hold at the fast corner is +5.7 ps and the VSS drop is 2.38% against
  2.4%; both are small margins for the parent's flat timing and grid.
