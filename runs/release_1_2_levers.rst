==========================
Release 1.2 power levers
==========================

1. Method
=========

Release 1.2 places and routes the reference netlist of release 1.1 again, in
``build/r12`` with the stage scripts of ``flow/r12``, to spend less power in
the standard cells. Run 40 ("Power breakdown of release 1.1") put the clock
tree first: 15.4 mW of tree buffers, 4.1 mW of leaf gates and 3.2 mW of clock
pins out of 58.73 mW, with 3.2 mW of slew and load buffers and under 1 mW of
setup repair next. Run 41 tried the levers in that order. Each trial is a
copy of the release 1.2 stage scripts with one edit, built from the netlist
to the final layout with 4 threads and measured as release 1.1 is measured
(``make r12_power``: the patched workload, gate-level activity of the routed
netlist, the typical corner, the steady window from 977.6 to 4,275.5 ns).
The tree was judged at the tree stage by its buffer count and latency, and
kept only if the routed figures held.

Every trial but the first two ends with the arrival stage
(``flow/r12/arrival.tcl``), which puts one or two buffers in front of each
tree so that the mean register arrival of ``clk_core`` and ``clk_host``
stays within 5 ps of release 1.1 at SS, TT and FF (specification section
14). A tree that arrives late at one corner and early at another cannot be
mended there, because every cell is slower at SS than at FF.

2. Trials
=========

The trials are listed below. The base builds the release 1.1 netlist with the
settings of releases 1.0 and 1.1. Power is standard-cell power in mW. Setup
(SS) and hold (FF) are the flow's own figures on extracted wires. The
arrival column is the largest distance of a mean register arrival from
release 1.1 over both clocks and the three corners.

=======  ==============================================  =======  =====  =====  =======  =====  =====  =====  =======  ========  =======
Trial    Change from the base or from c1                 Tree     Full   Idle   Partial  Clock  Setup  Hold   Cells    Area      Arrival
                                                         buffers  mW     mW     mW       mW     ps     ps              um2       ps
=======  ==============================================  =======  =====  =====  =======  =====  =====  =====  =======  ========  =======
base     release 1.1 settings                            3,243    59.23  7.27   10.54    23.01  16.5   7.8    125,206  20,063.2  3.9
skew40   tree skew bound 40 ps, not 25                   2,354    55.72  6.30   9.44     20.38  11.8   7.2    123,590  19,766.5  no stage
slew66   tree slew aim 66 ps, not 60                     1,667    57.00  6.52   9.74     21.65  10.4   7.2    123,019  19,777.1  no stage
power1   placement and repair priced by power            1,644    57.51  7.01   10.30    22.14  10.8   6.2    124,189  19,875.8  6.8
c1       skew 40 ps and slew aim 66 ps                   1,892    55.67  6.16   9.32     20.32  11.6   8.6    122,495  19,698.5  3.5
c2       skew 40 ps, leaf gates kept RVT                 3,094    54.40  5.74   8.93     18.73  9.1    6.8    126,555  20,035.5  4.8
c3       c1, leaf gates kept RVT                         3,152    55.15  5.89   9.01     19.61  19.6   7.2    125,396  19,908.7  6.3
c4       c1, leaf gates and leaf buffers LVT             2,833    54.24  5.56   8.62     18.81  11.7   6.9    124,792  19,855.8  6.9
c11      c1, leaf gates LVT                              2,833    54.37  5.60   8.68     19.02  23.0   7.0    124,658  19,825.9  8.5
c12      c1, leaf buffers LVT                            1,892    55.92  6.19   9.33     20.14  12.7   8.1    122,644  19,784.1  5.6
c6       c1, placement and repair priced by power        1,754    55.08  6.11   9.28     19.78  19.3   6.3    124,194  19,812.8  4.1
c5, c9   c1, power recovery after global-route repair    1,892    55.67  6.16   9.32     20.32  11.6   8.6    122,495  19,698.5  3.5
=======  ==============================================  =======  =====  =====  =======  =====  =====  =====  =======  ========  =======

The trials changed these lines of the stage scripts:

- Skew and slew: the bounds given to the tree builder in ``cts.tcl``
  (``clock_tree_limits 25 60`` became ``40 60``, ``25 66`` or ``40 66``).
- Leaf gates: ``cts.tcl`` swaps every ``ICGx2_ASAP7_75t_R`` to the SLVT cell
  before the tree is built. The trials took the RVT cell (no swap) or the LVT
  cell.
- Leaf buffers: after the slew repair of the tree step, every SLVT buffer
  that drives only register clock pins became the LVT cell of its size.
- Power pricing: the router's power test on a dump of the ports over 2,048
  cycles of the steady window, with power priced as high as area, in the
  sessions of global placement, detailed placement, tree, global route and
  repair. The lever was not taken, so its settings are not in the committed
  scripts.
- Power recovery: the router's recovery of spare setup slack after the
  global-route repair, with a margin of 15 ps (c5) and of 3 ps (c9). With
  8.4 ps of setup slack at that stage neither margin left it any slack to
  give, and each took back all its moves. c9 was stopped after global
  routing, whose database and figures equalled those of c1.

3. Findings
===========

The bounds of the tree are the lever that pays. A skew bound of 25 ps made
the builder balance the gated and ungated branches with padding, and an aim
of 60 ps at the registers gave leaf clusters of about 11 registers. Together,
40 ps and 66 ps left 1,892 buffers instead of 3,243 and 20.32 mW of clock
power instead of 23.01 mW, for 3.56 mW in all (c1). The tree then arrives
about 31 ps early at SS, and the arrival stage takes two SLVT buffers at the
``clk_core`` pin and two at the ``clk_host`` pin. The clock tree slews stay
under the 70 ps limit (64.7 ps at SS, 51.5 ps at TT).

A higher threshold voltage in the lower levels of the tree saves internal
power: an SLVT ``ICGx2`` spends about twice the energy of the RVT cell at each
clock edge, and an SLVT buffer about 1.9 times. But these cells slow the tree
far more at SS than at FF. In c4 the leaf gates and buffers in LVT added
31.6 ps at SS and 12.9 ps at FF, so the tree already met release 1.1 at SS and
stayed 6.9 ps early at FF, and no delay at the pin can mend both. RVT leaf
gates also drive fewer registers, so the builder adds about 1,200 buffers and
the routed cells exceed those of release 1.1. Both break a target of release
1.2, so neither was taken. LVT leaf buffers alone (c12) saved 0.18 mW of clock
power but cost 0.42 mW in the logic.

Pricing placement by power (c6) saved a further 0.59 mW, with 6.9 ps more
setup slack, but its repairs left 124,194 cells, over the 123,372 of release
1.1, so it was not taken. The router's power recovery found no slack to spend
at the global-route stage.

The release 1.2 layout takes the bounds of c1 alone (run 42). It meets every
target but the full-load power, which is 55.67 mW against 52.9 mW (5.2% below
release 1.1 against the 10% asked for). The three kinds of lever tried here
are the tree's bounds and placement priced by power, a higher threshold
voltage in the tree, and recovery of spare slack in the logic. The remaining
power lies in the registers (21.5 mW, fixed by the netlist and its gating), in
the logic (13.9 mW), and in a tree that must keep the arrival of release 1.1
at three corners.

4. Not checked
==============

- The trials were measured by the flow and the power run alone. Sign-off ran
  only on the layout of c1 (run 42).
- The trial flows were copies in a scratch folder. The edits are those
  listed in section 2, and the table's figures are those their runs printed.
- Glitch power is modeled in none of these figures, nor in those of release
  1.1, since the gate-level activity runs have no delays. The levers taken are
  bounds of the clock tree, but the repairs that follow the tree size the
  logic of release 1.2 differently from that of release 1.1, so the glitch
  power of the two layouts may differ by an amount that was not measured.
