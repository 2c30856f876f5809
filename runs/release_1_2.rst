=====================
Release 1.2 sign-off
=====================

1. Runs
=======

Release 1.2 places and routes the reference netlist of release 1.1 again with
a clock tree of looser bounds and a delay at each clock pin that holds the
mean register arrival of release 1.1 (run record "Release 1.2 power levers",
run 42). Its sign-off configuration ``signoff/ptpm_r12.toml`` (name
``ptpm-r12``) takes the locked limits, the patched copy as its design, the
reference synthesis of release 1.1 as its netlist, and a frozen table that
holds pins, pin order and outline to the final layout of release 1.1 and
keeps the M8 and M9 layers.

- Run 43: ``signoff run signoff/ptpm_r12.toml --record -j 5`` on the build
  of commit 75b9759, from 09:27 to 11:27 (7,190 s). The 29 checks passed, and
  the run wrote the 21 figures of release 1.2 to ``runs/signoff.csv`` under
  the name ``ptpm-r12``, since a release run compares with recorded figures
  and refuses to record them itself. A first start of this run at 08:47 was
  stopped at 09:27, because the disk filled at 09:24 while its IR and routing
  checks wrote their files.
- Run 44: ``SIGNOFF_ARGS=--release make signoff`` (with ``SIGNOFF_JOBS=6``)
  on a clean checkout of commit 8f33311 with an empty build folder, from
  11:28. It rebuilt the final DEFs of releases 1.0, 1.1 and 1.2 byte for byte
  as in the working build (SHA-256 2c3ddc2c..., b89c1275... and
  cd2bc330...), and 46 of its 48 landing steps passed before the whole run
  ended. The views check of release 1.2 failed as listed in
  ``signoff/pending`` and counted as open. The clock arrival guard failed,
  because a clean build held no release 1.1 views to compare with: the steps
  never built them. Built in the same clean folder by ``make eco_views``, they
  gave the guard a pass with 18 figures judged and none over 5 ps. Commit
  8957137 adds that step to ``make check`` and ``make signoff``. The whole
  sign-off run started at 11:45 and by 13:04 had passed 24 checks with the
  release bars, among them slack, power, IR, RTL, gate-level, routing, DRC
  and mutants. Its exceptions audit, and the clocks, sdc, constrained, goals
  and record checks behind it, were still running when the session ended the
  run before its verdict.
- Run 45: ``SIGNOFF_ARGS=--release make signoff`` (with ``SIGNOFF_JOBS=6``)
  on a clean checkout of commit 8a96bbd with an empty build folder, from
  14:01:52 to 15:43:40 (6,108 s). It rebuilt the final DEFs of releases 1.0,
  1.1 and 1.2 byte for byte (SHA-256 2c3ddc2c..., b89c1275... and
  cd2bc330...). Its landing steps ended with 49 passed, 1 open and 0 failed:
  the views check of release 1.2 is the open one, as listed in
  ``signoff/pending``, and the clock arrival guard passed on the release 1.1
  views that the steps now build. The release targets step showed 8 of 9
  targets met and the full-load power open as listed. The whole sign-off of
  release 1.2 with the release bars (``report.json`` says ``"release":
  true``) passed 30 checks in 5,170 s and ended in ``SIGNOFF PASS``; its
  record check compared 23 figures with those that run 43 recorded.

2. Results
==========

Some lines of run 43 are quoted below::

  PASS  equiv        6 of 6 items passed, 608 s
  PASS  frozen       5 of 5 items passed, 676 s
  PASS  slack        39 of 39 items passed, 1809 s
  PASS  power        4 of 4 items passed, 2846 s
  PASS  rtl          7 of 7 items passed, 3304 s
          note: not a full proof: 43 of 88804 compare points rest on 20000 random cycles
  PASS  gatesim      22 of 22 items passed, 3771 s
  PASS  ir           2 of 2 items passed, 3783 s
  PASS  drc          3 of 3 items passed, 5184 s
  PASS  mutants      2 of 2 items passed, 5351 s
  PASS  exceptions   3 of 3 items passed, 7181 s
  PASS  clocks       16 of 16 items passed, 7182 s
  SIGNOFF PASS ptpm-r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Some lines of run 45, the release run, are quoted below::

  PASS  frozen       5 of 5 items passed, 531 s
  PASS  equiv        6 of 6 items passed, 633 s
  PASS  slack        39 of 39 items passed, 1145 s
  PASS  rtl          7 of 7 items passed, 1434 s
  PASS  power        4 of 4 items passed, 1642 s
  PASS  gatesim      22 of 22 items passed, 2366 s
  PASS  ir           2 of 2 items passed, 2527 s
  PASS  routing      6 of 6 items passed, 3063 s
  PASS  drc          3 of 3 items passed, 3159 s
  PASS  mutants      2 of 2 items passed, 3264 s
  PASS  exceptions   3 of 3 items passed, 5162 s
  PASS  clocks       16 of 16 items passed, 5164 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ptpm-r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

  checks: 49 passed, 1 open, 0 failed

Run 45 gave the same figures as run 43 wherever both report one: setup
+16.6 ps at SS, hold +7.0 ps at FF, 146.05 mW, IR drop 1.58%, port registers
19.9 ps, clock-pin slew 42.4 ps, 122,495 cells and 1,082,622 um of wire.

The main items of run 43 are listed below beside those of release 1.1 (run
39).

==========================  ========================  ===============================================
Item                        Release 1.1 (run 39)      Release 1.2 (run 43)
==========================  ========================  ===============================================
Setup, SS, functional       +15.6 ps                  +16.6 ps
Hold, FF, both modes        +7.1 ps                   +7.0 ps
Frozen                      against release 1.0       pins, pin order, outline, M8 and M9 unchanged
                                                      against the final layout of release 1.1
Port registers, SS          20.8 ps                   19.9 ps about the mean, 1,451 registers
Clock-pin slew, TT          38.2 ps                   42.4 ps
Power, sign-off's model     149.12 mW                 146.05 mW
IR drop, VDD / VSS          2.05% / 1.83%             1.58% / 1.48%
Cell area                   19,918.9 um2              19,698.5 um2
Wire length                 1,083,710 um              1,082,620 um
RTL check                   49 compare points on      43 of 88,804 compare points on random runs
                            random runs
==========================  ========================  ===============================================

The IR and power figures of sign-off add the macros' access power of the
specification to their Liberty power, so they are higher than those of
``make r12_power``. Sign-off's power check plays each release's own workload.

3. Not run here
===============

- Run 43 ran without the release bars, which a recording run cannot take;
  run 45 ran with them and recorded nothing.
- Run 44 was ended before the verdict of its whole sign-off; run 45 is the
  release run of release 1.2.
