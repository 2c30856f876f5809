==============================================
Release 1.1 layout ECO of the lane set index
==============================================

1. Change
=========

Release 1.1 folds hash bit 1 into the top bit of the lane set at two lanes,
so that the set becomes {h[9] ^ h[1], h[8:2]}. The fold was added to the
routed release 1.0 database (``build/ptpm/12_eco.odb``, before fillers) and
not to a new synthesis, so that every start cell keeps its place and every
untouched wire stays as it was.

For each of the four ports, h[1] is the XOR of the 11 queue head register
bits 145, 155, ..., 245. These registers drive only QN, so the tree of XOR
cells produces the complement of h[1], and the fold gate in front of
``u_xbar.fetch_set[8p+7]`` is an XNOR of the old D net and the tree output.
Every register and pin is found by name pattern in the database. The new
cells are listed in the table below.

==============================  =====  ==========================================
Cell                            Count  Place
==============================  =====  ==========================================
XOR2x1_ASAP7_75t_L              36     beside the head registers, nine a port
XOR2x2_ASAP7_75t_L              4      tree root, drives the h[1] wire
XNOR2x1_ASAP7_75t_L             4      fold, beside the set register
==============================  =====  ==========================================

No flop was added, and the scan chains, clock tree, grid, pins and outline
were left as they were.

2. Runs
=======

The layout was built by ``make eco_layout`` at commit cb55dfe, with the
stages below, and built again at commit adb0919, which changed only the
count of rerouted nets. Both builds wrote the same final DEF (SHA-256
b89c1275...). Each stage saves its own database in ``build/eco/layout``.
The times are from the stage time table of the build at cb55dfe.

============  ====================================================  ======
Stage         Work                                                  Time
============  ====================================================  ======
eco_start     start DEF and records of cells, wires and timing      15 s
eco_netlist   tree and fold of each port, netlist DEF and Verilog   8 s
eco_place     legal places of the new cells, start cells locked     7 s
eco_route     incremental global route, detailed route              19 s
eco_repair    repair on extracted wires, start cells held           37 s
13_final      fill, final DEF and Verilog, extracted timing         22 s
============  ====================================================  ======

The GDS merge and the layout picture took about three more minutes.

3. Equivalence
==============

The netlist of the eco_netlist stage was proved by ``make eco_equiv`` before
placement, against the reference synthesis of the patched RTL (register by
register) and against the patched RTL. The final netlist was proved the same
way by ``make eco_equiv_final``. The results are listed below.

=============  ==================================  ===========================  =======
Netlist        Compared with                       Result                       Wall
=============  ==================================  ===========================  =======
eco_netlist    reference synthesis                 equivalent                   11 s
eco_netlist    RTL, with the release 1.0 hints     no answer within the budget  595 s
eco_netlist    RTL, with the reference hints       equivalent                   68 s
eco_netlist    reference synthesis (sign-off)      pass, 6 of 6 items           118 s
final          reference synthesis                 equivalent                   9 s
final          RTL, with the reference hints       equivalent                   64 s
=============  ==================================  ===========================  =======

With the hints of the release 1.0 synthesis, the RTL job found no relation
between the registers in its 600 s budget. The hints of the reference
synthesis are now the default of ``eco_equiv``.

The first sign-off equiv run failed before any proof, because its netlist
reader refused a cell that had the name of a net::

  error run: yosys exited with 1: .../layout/final.v:440747: ERROR: Cannot add
  cell `\eco_h1_p0_0' because a signal with the same name was already created

The tree cells were renamed to ``eco_xor_p*`` and the nets kept ``eco_h1_p*``.

The proof was also run once on a bad netlist, in which the fold of port 2 was
an XOR instead of an XNOR. It failed as it should, against the reference
synthesis, with the data input of ``u_xbar.fetch_set[23]`` as the one point
that differs and the tree cells of port 2 as suspects.

4. Placement and routing
========================

The detailed placer moved only the new cells. The largest step from their
first place was 1.3 um. The incremental router took up the 92 nets on the
pins of the new cells (44 head register outputs, 40 tree nets, 4 old D nets
and 4 new D nets). Detailed routing ended in four iterations (26, 1, 1 and 0
violations). The router check of the final database reports none.

The router also rerouted 18 nets beyond the touched ones, next to the new
wires::

  _025179_ _025750_ _030091_ _039597_ _040525_ _041579_ _055170_ _071855_
  _084129_ net11652 net2590 net7422 net7504 net7832 net7896 net8109
  net8134 net9007

The first build counted 16, because it compared only the length and shape
count of each wire. In ``_030091_`` and ``net9007`` one jog moved by 0.26
and 0.14 um with both unchanged. The count now also compares a checksum of
the shapes, and gives 110 rerouted nets in all (44 new, 48 touched and 18
beyond), the same as the sign-off frozen check.

No DRT-1231 stop occurred, so no net wires were destroyed beyond the touched
ones. The longest h[1] wire is that of port 0 at 105 um, and the other
three are 69, 40 and 34 um. Repair found no slew, load, setup or hold
miss, so it added no buffer and nothing was routed again.

5. Timing
=========

The table below compares the start and the final layout, from the flow's
extracted timing (setup at the slow corner, hold at the fast one).

===================  ==========  ==========
Figure               Start       Final
===================  ==========  ==========
Setup WNS            11.8 ps     11.8 ps
Setup TNS            0           0
Hold WNS             6.5 ps      6.5 ps
Hold TNS             0           0
Cells                123,328     123,372
Cell area (um2)      19,911.2    19,918.9
Cells moved          n/a         0
Cells resized        n/a         0
Cells removed        n/a         0
===================  ==========  ==========

The worst paths of the block are elsewhere, so WNS did not change. The new
paths are listed below with the worst slack through the fold (into the set
register) and through the h[1] net (from the head registers), at both corners.

=====  ============  ==========  ==========  ==========  ==========
Port   Through       Setup SS    Hold SS     Setup FF    Hold FF
=====  ============  ==========  ==========  ==========  ==========
0      fold          55.4 ps     206.5 ps    325.2 ps    98.5 ps
0      h[1] net      91.3 ps     214.4 ps    351.6 ps    101.7 ps
1      fold          65.0 ps     151.3 ps    337.3 ps    66.5 ps
1      h[1] net      159.6 ps    151.3 ps    383.2 ps    66.5 ps
2      fold          54.6 ps     161.5 ps    337.7 ps    71.7 ps
2      h[1] net      152.2 ps    161.5 ps    384.7 ps    71.7 ps
3      fold          63.5 ps     196.6 ps    332.7 ps    89.0 ps
3      h[1] net      108.4 ps    196.6 ps    362.2 ps    89.0 ps
=====  ============  ==========  ==========  ==========  ==========

The worst path into each set register is still the old hash path, which now
passes the fold. Every new path clears the flow's 10 ps setup margin, and
hold is met by over 60 ps.

6. Sign-off
===========

The final layout was judged by ``signoff run signoff/ptpm_eco.toml --only
frozen,equiv,slack,routing,placement -j 8`` (23 minutes). Every check
passed, as listed below.

===========  =========  ================================================
Check        Items      Result
===========  =========  ================================================
placement    4 of 4     legal, every cell within 12.42 um of a tap
equiv        6 of 6     28,384 registers and 75 outputs proved equal to
                        the reference synthesis
frozen       7 of 7     no change to pins, pin order, outline, clock
                        tree, placement, M8 or M9
slack        39 of 39   setup +15.6 ps, hold +7.1 ps
routing      6 of 6     no opens, shorts or rule violations
===========  =========  ================================================

The frozen check reports 44 cells added, none removed, resized or moved, and
110 nets rerouted. Equiv compared the design with scan_en and test_mode at
0 and left the 16 scan outputs out. The slack check notes that paths through
the SRAMs use their typical views only.

7. Not checked
==============

The bench, gate-level simulation, electrical, antenna, DRC, LVS, IR and
power checks of release 1.1 were not run in this record. The clock reports
and hand-off views of the ECO folder are made by other rules and are not
covered here.
