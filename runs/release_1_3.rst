=====================
Release 1.3 sign-off
=====================

1. Port faults
==============

Three faults at the ports of release 1.2 gave a wrong or lost answer to legal
input. Release 1.3 mends each in the RTL (``eco/r13/rtl.patch``, commit
6b4da83) and adds a directed test for each to the testbench
(``eco/r13/tb.patch``, commit fa6a914).

- A report cut by a reset ended with the abort word 64'hFFFF_FFFF_FFFF_FFFF,
  a value that a register read of a signed register such as
  ``link_delay[p]`` = -1 also returns. The abort word now keeps no bytes
  (``rpt_tkeep`` = 8'h00), and every word of a complete report keeps all
  eight.
- The receiver armed the status 3 report of a packet cut by a core reset at
  the reset, while the rest of the packet was still being discarded, and the
  sender sent it at once. Sending cleared the flag, so a second core reset
  during the discard armed it again and the packet got two reports. The
  report is now offered only once the discard has taken the packet's
  ``tlast``.
- The d_ms table cleared its valid bits only at a core reset, so a slot
  given to another domain kept the d_ms that the old domain's Follow_Ups had
  written. A write of register 0x0002 now gives a clear pulse for each slot
  whose domainNumber or valid bit it changes, and the pulse clears the
  slot's entries at the four ports one cycle after the write.

``make r13_bench_release12`` plays the release 1.3 bench on the release 1.2
RTL. The lines of its failing runs are quoted below::

  release 1.2 pairing: FAIL
  ERROR at 47553.370 ns: slot_reuse path results from the d_ms of domain 7: got 0000000000000008, expected 0000000000000000
  ERROR at 47597.370 ns: slot_reuse no_path of domain 121: got 0000000000000000, expected 0000000000000004
  ERROR at 48573.370 ns: slot_reuse path results of domain 121: got 0000000000000010, expected 0000000000000008
  release 1.2 reset_core: FAIL
  ERROR at 3725.370 ns: cut report not closed by the abort word: 5 words, header 035a000000000000, last ffffffffffffffff
  ERROR at 4331.370 ns: minus_one_read: the read cut after its header is not marked as cut: 2 words, header 0242000000000000
  ERROR at 4331.370 ns: minus_one_read: the complete read of -1 and the read cut after its header are alike
  ERROR at 5101.370 ns: cut_packet_report: 2 report words before the packet's tlast
  ERROR at 5301.370 ns: cut_packet_report: unexpected report 1 words, header 3241030000000000

The other nine runs pass on release 1.2, and all eleven pass on release 1.3.
The input of the first fault has no reset, and its first half passes on
release 1.2 too, since a complete read is kept there as well. The test fails
there through its second half, the same read cut after its header, which
matches the complete one word for word. In ``cut_packet_report`` words 3 to
6 wait in the host model during the first reset and go back to back once
``cfg_tready`` rises, so they have no idle cycles between them. No mutant
that sign-off drew fell in the new RTL lines.

2. Bump plan and mesh
=====================

The IR check of releases 1.0 to 1.2 was fed from two separate arrays of
50 um pitch, VDD from (9.08, 25) um and VSS from (34.08, 0) um, which
together put a bump every 35.4 um and left 7 of each rail's 28 bumps off the
block. ``scripts/bump_sources.py`` now places one array of 50 um pitch, 7
columns from x = 19.08 um and 4 rows from y = 11.27 um, with VDD and VSS
alternating from site to site and only the sites whose 16 um landing lies
wholly over the die, 14 bumps a rail. Each bump feeds the M9 straps of its
net that lie wholly under its landing.

Runs 46 to 48 are ``signoff run --only power,ir -j 4`` with the shared
array. Each configuration was written in the build folder for its run: the
release's own configuration with the feed points that
``scripts/bump_sources.py`` of commit b7af618 writes for the layout's DEF.
Run 46 judged the final layout of release 1.2, run 47 a first layout of
release 1.3 with the release 1.2 mesh (commit 6b4da83), and run 48 the
release 1.3 layout with straps every 6 um a rail (commit b7af618). The lines
below are those that sign-off printed, and for run 46 the passing VDD item
of its ``report.json``::

  run 46   fail drop/VSS: 2.8309 % (at most 2.4), 19.8 mV at clkbuf_leaf_1__030697_ (15.714, 5.94)
           pass drop/VDD: 2.3804 % (at most 2.4), 16.7 mV at clkbuf_leaf_1__030695_ (165.996, 11.61)
  run 47   fail drop/VDD: 2.4341 % (at most 2.4), 17 mV at g_port[2].u_frontend.capture_data[49]$_DFF_P_ (166.401, 5.13)
           fail drop/VSS: 2.9003 % (at most 2.4), 20.3 mV at g_port[0].u_frontend.capture_data[116]$_DFF_P_ (26.001, 4.86)
  run 48   PASS  ir           2 of 2 items passed, 1395 s
           note: static, with ideal supplies: VDD at the 170 points of power.sources; VSS at the 170 points of power.sources
           pass drop/VDD: 1.7359 % (at most 2.4), 12.2 mV at g_port[2].u_queue.g_slice[0].u_ram.u_macro_13287 (166.023, 7.29)
           pass drop/VSS: 1.9959 % (at most 2.4), 14 mV at clkbuf_0__030701_ (25.704, 11.34)

The drop maps of ``scripts/ir_map.py`` put the worst drop of run 47 in the
queue row along the south edge: each queue slice draws 3.1 mW at full load,
and along that edge a rail has a bump only every 100 um, so the slices
midway between two bumps of a rail were over the limit on that rail. The
worst drop per region is listed below (mV).

==============  ==============  ==============
Region          Run 47 VDD/VSS  Run 48 VDD/VSS
==============  ==============  ==============
Queue row       17.04 / 20.30   12.15 / 13.97
Front ends      11.01 / 12.87   9.64 / 9.61
Lane macros     12.15 / 11.98   9.58 / 8.99
Statistics      7.41 / 7.24     4.93 / 5.23
==============  ==============  ==============

The mesh spreads each bump's current like a sheet of 0.40 p / w ohm per
square. Straps of 2 um every 6 um a rail in place of 10 um lower it from 2.0
to 1.2 ohm per square, which the sheet model of specification section 7
puts at about 4 mV less at the farthest point of a bump's share. Run 48
dropped 4.9 mV less on VDD and 6.3 mV less on VSS than run 47. The mesh
carries no signal, and the placement, tree and routing of run 48 met setup
at +17.8 ps and hold at +6.6 ps in the flow's report, against +11.9 ps and
+7.4 ps in run 47.

3. Sign-off
===========

Release 1.3 has its own configuration, ``signoff/ptpm_r13.toml`` (name
``ptpm-r13``), with the locked limits, the release 1.3 copy as its design,
the reference synthesis of its RTL as its netlist, the feed points of the
shared array, and a frozen table that holds pins, pin order and outline to
the final layout of release 1.2.

- Run 49: ``signoff run signoff/ptpm_r13.toml --record -j 6 --out
  build/signoff/r13_record`` on the build of commit b7af618 with the
  testbench patch of commit fa6a914, from 00:44:49 to 02:38 (6,330 s). Its
  29 checks passed, and it wrote the 21 figures of release 1.3 to
  ``runs/signoff.csv`` under the name ``ptpm-r13``, since a release run
  compares with recorded figures and refuses to record them itself.

Some lines of run 49 are quoted below::

  PASS  bench        15 of 15 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 541 s
  PASS  frozen       3 of 3 items passed, 582 s
  PASS  lvs          7 of 7 items passed, 923 s
  PASS  slack        39 of 39 items passed, 1096 s
  PASS  rtl          7 of 7 items passed, 2071 s
          note: not a full proof: 44 of 88816 compare points rest on 20000 random cycles
  PASS  power        4 of 4 items passed, 2219 s
  PASS  ir           2 of 2 items passed, 3099 s
  PASS  gatesim      22 of 22 items passed, 3118 s
  PASS  routing      6 of 6 items passed, 3952 s
  PASS  drc          3 of 3 items passed, 4452 s
  PASS  mutants      2 of 2 items passed, 4511 s
  PASS  exceptions   3 of 3 items passed, 6322 s
  PASS  clocks       16 of 16 items passed, 6323 s
  SIGNOFF PASS ptpm-r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main items of run 49 are listed below beside those of release 1.2 (run
43).

==========================  ========================  ========================
Item                        Release 1.2 (run 43)      Release 1.3 (run 49)
==========================  ========================  ========================
Setup, SS, functional       +16.6 ps                  +22.1 ps
Hold, FF, both modes        +7.0 ps                   +6.3 ps
Frozen                      against release 1.1       pins, pin order, outline
                                                      unchanged against release
                                                      1.2
Port registers, SS          19.9 ps                   25.0 ps about the mean,
                                                      1,451 registers
Clock-pin slew, TT          42.4 ps                   41.8 ps
Power, sign-off's model     146.05 mW                 147.15 mW
IR drop, VDD / VSS          1.58% / 1.48%, two        1.74% / 2.00%, one
                            arrays                    shared array
Cell area                   19,698.5 um2              19,953.2 um2
Wire length                 1,082,620 um              1,109,816 um
Coverage, lines / branches  98.5% / 98.5%             98.47% / 98.48%
Mutants, all / control      30 of 30, 20 of 20        30 of 30, 20 of 20
==========================  ========================  ========================

- Run 50: ``SIGNOFF_ARGS=--release make signoff`` (with ``SIGNOFF_JOBS=6``)
  on a clean checkout of commit 1b9d39e with an empty build folder, from
  02:39:40 to 04:48:19 (7,719 s). It rebuilt the final DEFs of releases 1.0
  and 1.2 byte for byte (SHA-256 2c3ddc2c... and cd2bc330...), and that of
  release 1.3 as in the working build (87cd1d74...). Its landing steps ended
  with 57 passed, 1 open and 0 failed: the views check of release 1.2 is the
  open one, as listed in ``signoff/pending``. The whole sign-off of release
  1.3 with the release bars (``report.json`` says ``"release": true``) passed
  29 checks in 6,592 s and ended in ``SIGNOFF PASS``. Its record check
  compared 23 figures with those that run 49 recorded, and every figure that
  both runs give is the same. Its lock check had nothing to compare, because
  the checkout lies outside the project's own folder, where the locked
  limits are not found; run 49 compared them (2 of 2 items).

Some lines of run 50 are quoted below::

  PASS  slack        39 of 39 items passed, 1061 s
  PASS  rtl          7 of 7 items passed, 2822 s
  PASS  ir           2 of 2 items passed, 3301 s
  PASS  drc          3 of 3 items passed, 4012 s
  PASS  exceptions   3 of 3 items passed, 6580 s
  PASS  clocks       16 of 16 items passed, 6582 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS ptpm-r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  checks: 57 passed, 1 open, 0 failed

The views check of release 1.2 in run 50 printed the lines below. Its
self-test rejected each of its five bad views, and the check failed on the
listed arc alone, so the step counted as open::

  check_views_selftest other_arc: rejected
  check_views_selftest passes: rejected
  check_views_selftest moved: rejected
  check_views_selftest missing_view: rejected
  check_views_selftest unread_report: rejected
  check_views_selftest: PASS
  LISTED ptpm_slow.lib: rpt_tvalid late clock-to-out 346.47 ps against the block's 349.80 ps
  1668 ports, 0 failures, 1 listed
  --- r12_views: OPEN, listed miss: listed arc slow rpt_tvalid late 346.47 349.80 and nothing else: ...

The views check of release 1.3 passed with 1,668 ports and no failure.

The worst hold path at FF runs from a reset register of the queue to a scan
input of port 1's spare record register, and the worst setup path at SS from
lane 0's write word to its delay sum. Sign-off's RTL check read the RTL with
its second reader, as in earlier runs, since the first one wrote an empty
log.

4. Not run here
===============

- Run 49 ran without the release bars, which a recording run cannot take;
  run 50 ran with them and recorded nothing.

- The release 1.1 ECO layout was not built; it runs at commit f82cbfd.
- Release 1.2 was not laid out again under the shared array; run 46 gives
  its drop.
- The cut-report order of section "Known limits" of the README, a second
  packet cut while the first packet's report waits behind a held
  ``rpt_tready``, is not played by any test.
