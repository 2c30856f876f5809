==================================================
Repair stage, scan chain order and clock slew
==================================================

1. Runs
=======

Three layouts were built by ``make gds`` after the first whole sign-off run,
and a second whole sign-off run judged the first of them.

=====  ==========  ==========================================================
Run    Commit      Change
=====  ==========  ==========================================================
A      82f3055     repair stage on extracted wires, bank rows 1.08 um apart,
                   M9 pairs 6 um apart, bump feed points, SRAM access power
B      ebb65b6     scan strips ordered by row band, repeaters on long hops
C      de909f6     clock drivers sized for slew, capture gates within 80 um,
                   repair to 10 ps, bump rows at the block edges
=====  ==========  ==========================================================

``signoff run signoff/ptpm.toml -j 4`` ran on layout A and was stopped after
54 minutes, once layout C had replaced it. Its drc, routing, clocks, sdc,
constrained, exceptions, mutants, levels and goals checks have no result from
that run.

2. Second whole sign-off run, layout A
======================================

Every check that finished passed except the three below. The RTL check passed
(7 of 7 items): its first reader was again stopped at 30 GB by the machine's
memory limit, and the second read the RTL now that the crossbar latch is gone.

::

  FAIL  electrical   7 of 13 items passed, 2418 s
        fail slew/func/SS: 44 pins over; worst g_port[0].u_frontend.count_records[0]$_DFFE_PP_/SI
        0.6714 ns (at most 0.32)
  FAIL  slack        38 of 39 items passed, 2430 s
        fail setup/func/SS: -0.002258 ns (at least 0), cap2_tdata[236] to
        g_port[2].u_frontend.capture_data[236]$_DFF_P_/D; 16 of 33246 endpoints miss, by 0.01751 ns in all
  FAIL  ir           1 of 2 items passed, 2935 s
        fail drop/VSS: 6.2227 % (at most 2.4), 43.6 mV at g_port[1].u_queue.g_slice[3].u_ram.u_macro

The VDD drop was 2.17%.

3. Diagnosis
============

The repair stage had buffered the long scan hops, but on a routed design its
buffers found room only far from the straight line: one 48 um hop was routed
over 265 um. The hops themselves came from a fault in the chain order. The
serpentine sorted each strip by row band and then by position along the row,
but the second sort decided the order, so every strip ran by x across the
full core height. The median hop was about 20 um and the longest 320 um.

The capture inputs that missed setup each carry four hold cells, put in at the
clock tree stage, and their registers lead the mean clock arrival by about
60 ps at the slow corner. Sign-off timed them 3 to 5 ps worse than the flow,
whose repair aimed at 5 ps.

The VSS bumps stood in rows at 50, 100 and 150 um, so the queue row on the
south edge was 35 um of thin M9 from its nearest VSS bump. The VDD row at
25 um was 10 um away.

The flow's own clock report of layout A gave 16 clock pins over sign-off's
60 ps at the typical corner (worst 82 ps at an SRAM gate): the gates moved to
earlier tree nets load nets that the tree builder had sized for fewer sinks,
and one capture gate hung on a net 145 um away.

4. Result
=========

The figures of the three layouts are listed below, from the flow's reports
(setup at the slow corner, hold at the fast one, extracted wires after
routing).

=================================  ==============  ==============  ==============
Figure                             A (82f3055)     B (ebb65b6)     C (de909f6)
=================================  ==============  ==============  ==============
Scan hops under 10 um              7,403 of        28,202 of       28,202 of
                                   28,330          28,330          28,330
Cells after the tree               137,792         124,119         124,337
Global route before repair, WNS    -218.4 ps       not recorded    -19.1 ps
Global and detailed route time     188 s, 244 s    23 s, 21 s      22 s, 16 s
Routed cells                       150,300         127,977         128,497
Routed setup, hold                 +2.6, +9.2 ps   0.0, +5.9 ps    +13.3, +8.2 ps
Router violations                  0               0               0
Scan inputs over 320 ps slew       44 (sign-off)   0 (flow)        0 (flow)
Clock pins over 60 ps (typical)    16, worst 82    1, worst 64     0, worst 50.3
Port registers off their mean      23.9 ps         30.3 ps         19.1 ps
=================================  ==============  ==============  ==============

The bump rows now run on past the block, as the chip's bump array does: the
VSS row on the south edge and the VDD row on the north edge feed the block
over the part of their landings that covers it, 28 bumps for each rail.
Layout C is judged by the third whole sign-off run, recorded in "Whole
sign-off run on the frozen layout".

5. Not checked
==============

Layout B was not judged by sign-off. The flow figures of B and C come from
one placement each.
