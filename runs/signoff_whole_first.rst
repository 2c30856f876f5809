=====================================
First whole sign-off run, both modes
=====================================

1. Run
======

``signoff run signoff/ptpm.toml -j 8`` ran on the routed layout of commit
a48cb13 with the functional constraints of commit 3503c63, which leave setup
at the scan inputs to the shift mode. It was stopped after 45 minutes, once
the layout it judged had been replaced (section 4), while its last timing
sessions (routing, clocks, sdc, constrained, exceptions) were still running.
Those checks, and levels, goals and faults after them, have no result from
this run. The IR check still fed each rail over its M9 pins.

2. Report lines
===============

The verdicts it printed are listed below, in the order they came.

::

  PASS  lock, size, bench (15 of 15), structure, placement, design, coverage, grid
  PASS  equiv        6 of 6 items passed, 230 s
  PASS  crossings    6 of 6 items passed, 241 s
  ERROR rtl          0 of 1 items passed, 332 s
        error run: read_slang: yosys exited with -9: no output; read_verilog: yosys exited
        with 1: ERROR: Latch inferred for signal `...ptpm_xbar...\choice [0]' from
        always_comb process `...$proc$rtl/ptpm_xbar.sv:141$6012'.
  PASS  lvs          7 of 7 items passed, 912 s
  PASS  macros       15 of 15 items passed, 1296 s
  PASS  gatesim      22 of 22 items passed, 1344 s
  PASS  power        4 of 4 items passed, 1347 s
  FAIL  electrical   7 of 13 items passed, 1793 s
        fail slew/func/SS: 105 pins over; worst g_lane[1].u_lane.b_delay_resp$_DFFE_PP_/SI
        0.8296 ns (at most 0.32), g_port[0].u_frontend.count_records[2]$_DFFE_PP_/SI 0.6588 ns
  PASS  parasitics   3 of 3 items passed, 1803 s
  FAIL  slack        38 of 39 items passed, 1808 s
        fail setup/func/SS: -0.000946 ns (at least 0), u_stats.u_squarer.partial_low[8]$_DFFE_PP_/QN
        to u_stats.u_squarer.square[35]$_DFFE_PP_/D; 2 of 33246 endpoints miss, by 0.001083 ns in all
  PASS  corners      11 of 11 items passed, 1811 s
  PASS  ir           2 of 2 items passed, 1910 s
  PASS  drc          3 of 3 items passed, 1966 s
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 112613 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 2051 s
        note: survivor 1 (all): rtl/ptpm_stats_accumulator.sv:115: ... lost_low_full stuck at 0
        note: survivor 92 (control): rtl/ptpm_stats_merge.sv:108: 'increment[j][h] == FULL' stuck at 0
        note: survivor 98 (control): rtl/ptpm_stats_merge.sv:103: '~taken[j]' stuck at 1
        note: survivor 108 (control): rtl/ptpm_lane_arith.sv:284: 'second_pass | third_pass' inverted

The slew failures repeat in the shift mode and at the typical (27 pins) and
fast (13 pins) corners, on the same scan inputs.

3. Diagnosis
============

The RTL check reads the design twice. The first reader was stopped by the
machine's memory limit at 25.7 GB, while three timing sessions and a
simulator build ran beside it. The second stopped on a latch in the crossbar
arbiter, whose loop set one bit of ``choice`` at a computed index, so not
every bit was written on every path.

With setup at ``SI`` left to the shift mode, sign-off's functional setup
missed by only 0.9 ps on two squarer endpoints, where the flow's own report had
-19.7 ps. Every slew failure is a scan input at the end of a long chain hop,
whose wire the placement estimate had judged short enough.

4. Fixes
========

The changes below followed from this run, each in its own commit.

====================================  =====================================================
Finding                               Change
====================================  =====================================================
Latch in the crossbar arbiter         Each port's round-robin place is computed with fixed
                                      indices (commit c9866ec); the bench passes with the
                                      same event rate
Scan-input slew, -0.9 ps setup        A repair stage on the extracted routed wires fixes
                                      slew and setup and routes the changed nets again
                                      (commit cb2b40d)
Two router markers at bank pins       The two rows of histogram banks stand 1.08 um apart
                                      (commit 4c4959f)
IR fed at the M9 pins                 Bump feed points and access-rate macro power
                                      (commits 48ec265, 82f3055)
====================================  =====================================================

The RTL check's memory is not a fault of the design, but it can only pass on a
machine with enough free memory, so the next whole run is made with fewer
parallel jobs. The four mutant survivors get better tests.
