===========================================
Whole sign-off run on the frozen layout
===========================================

1. Run
======

``signoff run signoff/ptpm.toml -j 5`` ran in both modes at every corner on a
clean checkout of commit de909f6, the frozen RTL with the layout of run 18
(``make gds``), from 02:06 to 04:13. This run is number 19 of the run table. Its
bench was that of commit de909f6, before the tests of commit 3cec32b that
catch the four mutant survivors below; CI's mutation check on the later bench
is given in section 3.

2. Report lines
===============

The verdicts of the checks are listed below in the order they came, with
their notes shortened.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 60 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 104 s
  PASS  design       14 of 14 items passed, 109 s
  PASS  placement    4 of 4 items passed, 122 s
  PASS  crossings    6 of 6 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 433 s
  PASS  coverage     3 of 3 items passed, 474 s
  PASS  bench        15 of 15 items passed, 651 s
  PASS  grid         7 of 7 items passed, 732 s
  PASS  lvs          7 of 7 items passed, 938 s
        note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins
  PASS  parasitics   3 of 3 items passed, 1488 s
  PASS  electrical   13 of 13 items passed, 1488 s
  PASS  slack        39 of 39 items passed, 1496 s
  PASS  corners      11 of 11 items passed, 1496 s
  PASS  power        4 of 4 items passed, 1503 s
  PASS  rtl          7 of 7 items passed, 2013 s
        note: not a full proof: 49 of 88804 compare points rest on 20000 random cycles
        (u_stats.u_percentile.addend[23], ... and 46 more)
  PASS  ir           2 of 2 items passed, 2036 s
        note: static, with ideal supplies: VDD at the 140 points of power.sources; VSS at the 140 points
  PASS  macros       15 of 15 items passed, 2464 s
  PASS  gatesim      22 of 22 items passed, 2968 s
  PASS  routing      6 of 6 items passed, 3064 s
  PASS  drc          3 of 3 items passed, 3949 s
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 67022 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 4288 s
        note: survivor 1 (all): rtl/ptpm_stats_accumulator.sv:115: ... lost_low_full stuck at 0
        note: survivor 92 (control): rtl/ptpm_stats_merge.sv:108: 'increment[j][h] == FULL' stuck at 0
        note: survivor 98 (control): rtl/ptpm_stats_merge.sv:103: '~taken[j]' stuck at 1
        note: survivor 108 (control): rtl/ptpm_lane_arith.sv:284: 'second_pass | third_pass' inverted
  PASS  exceptions   3 of 3 items passed, 7580 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle
        paths, or false paths inside one clock, at constraints/ptpm_func.sdc:45
  PASS  clocks       16 of 16 items passed, 7581 s
  PASS  sdc          21 of 21 items passed, 7586 s
  PASS  constrained  19 of 19 items passed, 7588 s
        note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_host_n
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for ptpm: run once with --record, and commit it
  SIGNOFF FAIL ptpm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
  rebuilt, levels, faults

3. Figures
==========

The main figures of the run are listed below.

=====================================  ==================================================
Figure                                 Value
=====================================  ==================================================
Setup, functional mode, SS             +15.1 ps worst slack
Setup, functional mode, TT and FF      +135.4 ps, +197.4 ps
Recovery, both modes, SS               +102.6 ps (shift-mode setup of this run not recorded)
Hold, both modes, FF                   +5.7 ps worst slack
Static IR drop at full load            2.15% VDD, 2.38% VSS (limit 2.4%)
Line and branch coverage               98.2%, 98.0% (98.5%, 98.5% in CI at 70e3185)
Mutants caught, this run               29 of 30 all, 17 of 20 control (one control
                                       mutant proved equivalent and replaced)
Mutants caught, CI at commit 70e3185   30 of 30 all, 20 of 20 control
=====================================  ==================================================

The RTL check rests 49 of its 88,804 compare points, all in the percentile
adder of the statistics unit, on random runs. The project's own equivalence
proof (``make equiv``, in CI) proves the same routed netlist equal to the RTL
in full, with ``scan_en`` held at 0.

Every design check passed. The only failure is the record check, which
compares the run's main figures with ``runs/signoff.csv``, a file that only a
run with ``--record`` writes. No whole run with ``--record`` has been made, so
the block is not signed off; the row stands in ``signoff/pending``.

The one exception that sign-off leaves to the project is the setup false path
to the scan inputs in the functional mode (``constraints/ptpm_func.sdc``,
line 45). Its proof is the scan enable trace of the chain check: every one of
the 28,330 ``SE`` pins follows ``scan_en`` through non-inverting buffers, so
with ``scan_en`` held at 0 no scan flop selects ``SI``.

4. Not checked, and tool limits
===============================

- The first RTL reader of the RTL check was stopped again by the machine's
  memory limit (28 GB); the second reader passed. The check can therefore
  only run while nothing else large runs beside it.
- The DRC check ran the deck on 126 of the 630 windows of the die, as the
  tool draws them. Another seed was not run.
- The SRAMs have typical-only timing views, derated by 10%, and no layout, so
  paths through them, their power and their inner layout are estimates or
  taken from their LEF.
