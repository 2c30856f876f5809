==========
Run table
==========

Every run that decided something is listed below, failed ones too, with the
commit of its flow and RTL. Slack is at the slow corner (setup) and the fast
corner (hold) with 5% OCV and the clock uncertainties; before the clock tree,
hold is timed with ideal clocks. Area is standard-cell area without macros.

====  ========================  ==========  ===============  ==========  ==========  ==========  ==================  ==========  ============  ===========================
No.   Run                       Commit      Stage reached    Setup WNS   Setup TNS   Hold WNS    Overflow            DRC         Cell area     Record
====  ========================  ==========  ===============  ==========  ==========  ==========  ==================  ==========  ============  ===========================
1     trial, four lanes         3357232     synthesis        -74 ps*     n/a         n/a         n/a                 n/a         47,099 um2    Trial synthesis
2     trial, two lanes          945974c     synthesis        -140 ps*    n/a         n/a         n/a                 n/a         31,372 um2    Trial synthesis
3     first placement           6d2f731     placement        -95.7 ps    -21.7 ns    +18.9 ps    n/a                 n/a         n/a           Placement with repair
4     lane and stats paths      47c67a9     placement        -83.4 ps    -1.04 ns    +19 ps      n/a                 n/a         n/a           Placement with repair
5     placement repair          2606f86     placement        +20.6 ps    0           -2.0 ps     n/a                 n/a         20,082 um2    Placement with repair
6     clock tree                2606f86     clock tree       +1.9 ps     0           +6.5 ps     n/a                 n/a         21,183 um2    Placement with repair
7     global route              2606f86     global route     n/a         n/a         n/a         48% of die over     n/a         21,183 um2    First global route
8     earlier snapshot routed   before      detailed route   -101 ps     -28.6 ns    -1.2 ps     one edge            11,316      20,384 um2    First global route
                                47c67a9
9     logic checks, gatesim     97ec90a     placement        n/a         n/a         n/a         n/a                 n/a         n/a           Logic checks on the placed layout
10    resized, placement        8326e79     placement        +9.1 ps     0           -6.3 ps     n/a                 n/a         19,670 um2    Routing the resized
11    resized, clock tree       8326e79     clock tree       +11.4 ps    0           +6.6 ps     n/a                 n/a         20,709 um2    Routing the resized
12    resized, routed           a48cb13     detailed route   -19.7 ps    -115.5 ps   +5.5 ps     none, 55.6% used    2           21,534 um2    Routing the resized
13    sign-off timing, layout   a48cb13     detailed route   -240 ps     -3.17 ns    met         n/a                 n/a         21,534 um2    Sign-off timing and layout
14    whole sign-off, first     a48cb13     sign-off         -0.9 ps     -1.1 ps     met         n/a                 pass        21,534 um2    First whole sign-off run
15    repair stage, layout A    82f3055     detailed route   +2.6 ps     0           +9.2 ps     none                0           21,685 um2    Repair stage, scan order
16    whole sign-off, second    82f3055     sign-off         -2.3 ps     -17.5 ps    met         n/a                 n/a         21,685 um2    Repair stage, scan order
17    scan order, layout B      ebb65b6     detailed route   0.0 ps      0           +5.9 ps     none                0           20,311 um2    Repair stage, scan order
18    clock slew, layout C      de909f6     detailed route   +13.3 ps    0           +8.2 ps     none                0           20,298 um2    Repair stage, scan order
19    whole sign-off, frozen    de909f6     sign-off         +15.1 ps    0           +5.7 ps     n/a                 pass        20,298 um2    Whole sign-off, frozen
20    sign-off, recorded        64cf695     sign-off         +15.1 ps    0           +5.7 ps     n/a                 pass        20,298 um2    Recorded and passing
21    sign-off, passing         63844cf     sign-off         +15.1 ps    0           +5.7 ps     n/a                 pass        20,298 um2    Recorded and passing
22    SRAM gates ICGx5          374fa05     detailed route   +10.1 ps    0           +6.4 ps     none                0           20,240 um2    Clock tree slew
23    make signoff, release     d65c12d     sign-off         +12.1 ps    0           +6.5 ps     n/a                 pass        20,240 um2    Release sign-off run
24    sign-off, recorded        d65c12d     sign-off         +12.1 ps    0           +6.5 ps     n/a                 pass        20,240 um2    Release sign-off run
25    full-load window, IR      5a5a7e2     sign-off power   n/a         n/a         n/a         n/a                 n/a         20,240 um2    Static IR drop at full load
26    grid A                    e9cb547     detailed route   +18.1 ps    0           +7.7 ps     none                0           20,181 um2    Static IR drop at full load
27    grid B                    e9cb547     detailed route   -8.1 ps     -9.3 ps     +7.5 ps     none                0           20,232 um2    Static IR drop at full load
28    grid C                    e9cb547     detailed route   +9.9 ps     0           +8.3 ps     none                0           20,275 um2    Static IR drop at full load
29    SLVT clock tree           860a1b7     detailed route   +19.8 ps    0           +8.1 ps     none                0           n/a           Clock tree insertion delay
30    grid C, SLVT tree         86280b0     detailed route   +11.0 ps    0           +7.6 ps     none                0           19,725 um2    Release sign-off at full load
31    capture lead 10 ps        f2e74a7     detailed route   +11.8 ps    0           +6.5 ps     none                0           19,911 um2    Release sign-off at full load
32    sign-off part, recorded   f2e74a7     sign-off         +15.6 ps    0           +7.1 ps     n/a                 n/a         19,911 um2    Release sign-off at full load
33    make signoff, release     6afac47     sign-off         +15.6 ps    0           +7.1 ps     n/a                 pass        19,911 um2    Release sign-off at full load
34    sign-off, recorded        6afac47     sign-off         +15.6 ps    0           +7.1 ps     n/a                 pass        19,911 um2    Release sign-off at full load
35    1.1 function, copy        8f1393d     sign-off part    n/a         n/a         n/a         n/a                 n/a         n/a           Release 1.1 function
36    1.1 bench on 1.0 RTL      8f1393d     simulation       n/a         n/a         n/a         n/a                 n/a         n/a           Release 1.1 function
37    1.1 layout ECO            adb0919     sign-off part    +15.6 ps    0           +7.1 ps     none                0           19,919 um2    Release 1.1 layout ECO
38    1.1 sign-off, recorded    660f218     sign-off part    +15.6 ps    0           +7.1 ps     n/a                 n/a         19,919 um2    Release 1.1 sign-off
39    make signoff, 1.1         fc5cb34     sign-off         +15.6 ps    0           +7.1 ps     n/a                 pass        19,919 um2    Release 1.1 sign-off
40    1.1 power breakdown       a099978     analysis         n/a         n/a         n/a         n/a                 n/a         19,919 um2    Power breakdown of release 1.1
41    1.2 lever trials          38d160b     detailed route   see record  0           see record  none                0           see record    Release 1.2 power levers
42    1.2 layout                75b9759     detailed route   +11.6 ps    0           +8.6 ps     none                0           19,699 um2    Release 1.2 power levers
43    1.2 sign-off, recorded    75b9759     sign-off         +16.6 ps    0           +7.0 ps     n/a                 pass        19,699 um2    Release 1.2 sign-off
44    make signoff, 1.2         8f33311     sign-off part    n/a         n/a         n/a         n/a                 n/a         19,699 um2    Release 1.2 sign-off
45    make signoff, 1.2         8a96bbd     sign-off         +16.6 ps    0           +7.0 ps     n/a                 pass        19,699 um2    Release 1.2 sign-off
46    IR, 1.2, one array        b7af618     sign-off part    n/a         n/a         n/a         n/a                 n/a         19,699 um2    Release 1.3 sign-off
47    1.3 layout, 1.2 mesh      6b4da83     detailed route   +11.9 ps    0           +7.4 ps     none                0           19,933 um2    Release 1.3 sign-off
48    1.3 layout                b7af618     detailed route   +17.8 ps    0           +6.6 ps     none                0           19,953 um2    Release 1.3 sign-off
49    1.3 sign-off, recorded    b7af618     sign-off         +22.1 ps    0           +6.3 ps     n/a                 pass        19,953 um2    Release 1.3 sign-off
50    make signoff, 1.3         1b9d39e     sign-off         +22.1 ps    0           +6.3 ps     n/a                 pass        19,953 um2    Release 1.3 sign-off
51    1.4 layout, 1.3 scripts   b43db53     detailed route   +10.6 ps    0           +5.2 ps     none                0           19,696 um2    Release 1.4 sign-off
52    1.4 layout                1dc8791     detailed route   +12.1 ps    0           +5.3 ps     none                0           19,682 um2    Release 1.4 sign-off
53    1.4 tree repair trial     b43db53     detailed route   -37.7 ps    -1,108 ps   +8.5 ps     none                0           19,661 um2    Release 1.4 sign-off
54    1.4 slack, run 51         b43db53     sign-off         +13.6 ps    0           +7.4 ps     n/a                 n/a         19,696 um2    Release 1.4 sign-off
55    1.4 layout, SRAM clocks   d8a097c     detailed route   +12.1 ps    0           +6.4 ps     none                0           19,682 um2    Release 1.4 sign-off
56    1.4 power breakdown       d8a097c     analysis         n/a         n/a         n/a         n/a                 n/a         19,682 um2    Release 1.4 sign-off
57    1.4 sign-off, recorded    d8a097c     sign-off         +16.9 ps    0           +6.5 ps     n/a                 pass        19,682 um2    Release 1.4 sign-off
58    1.4 sign-off, release     46f6da8     sign-off         +16.9 ps    0           +6.5 ps     n/a                 pass        19,682 um2    Release 1.4 sign-off
59    1.4 sign-off, release     c2d7345     sign-off         +16.9 ps    0           +6.5 ps     n/a                 pass        19,682 um2    Release 1.4 sign-off
====  ========================  ==========  ===============  ==========  ==========  ==========  ==================  ==========  ============  ===========================

Runs 13, 14, 16, 19 to 21, 23, 24, 32 to 34, 37 to 39, 43, 45, 49, 50, 54 and 57 to 59 give sign-off's own timing of the routed
layout; the failing endpoints of run 13 are all scan inputs. Figures marked *
are the synthesis estimate of the layout with ideal clocks. Run 24 wrote
``runs/signoff.csv``, the figures that sign-off's record check compares
later runs with, in place of those of run 20, and run 32 wrote the figures of
the released layout over them, which run 34 wrote again unchanged; the file
is generated by ``signoff run
signoff/ptpm.toml --record`` and is committed as written. Run 38 added the
figures of release 1.1 under the name ``ptpm-eco``, from ``signoff run
signoff/ptpm_eco.toml --record``. Runs 35 to 39 are those of release 1.1,
whose layout is that of release 1.0 with the 44 cells of its ECO. Run 40
breaks the power of that layout down and changes no layout. Runs 41 to 45
are those of release 1.2, a new layout of the release 1.1 netlist in
``build/r12``, and run 43 added its figures under the name ``ptpm-r12``, from
``signoff run signoff/ptpm_r12.toml --record``. Run 45 is its release run,
``SIGNOFF_ARGS=--release make signoff`` from a clean checkout.
``layout_r12.png`` shows the routed design of run 42, drawn as ``layout.png``
is. Runs 46 to 50 are those of release 1.3, a new layout of its patched RTL
in ``build/r13``. Runs 46 to 48 ran sign-off's power and IR checks alone
with the one shared bump array, on the release 1.2 layout (run 46) and on
the release 1.3 layout with the release 1.2 mesh (run 47) and with its own
(run 48). Run 49 added the figures of release 1.3 under the name
``ptpm-r13``, from ``signoff run signoff/ptpm_r13.toml --record``. Run 50 is its release run,
``SIGNOFF_ARGS=--release make signoff`` from a clean checkout.
``layout_r13.png`` shows the routed design of run 48. Runs 51 to 59 are
those of release 1.4, a new layout of its patched RTL in ``build/r14``.
Run 51 took the release 1.3 stage scripts unchanged, and its views check
failed. Run 52 repaired setup on the global routes on failing paths alone,
first in a scratch folder with 4 threads; ``make r14`` at commit 1dc8791 with
8 threads wrote the same final DEF byte for byte. Run 53 repaired setup that
way after the clock tree as well, with a scratch copy of the tree script, and
was not taken. Run 54 ran sign-off's slack check alone on the layout of run
51 (``signoff run signoff/ptpm_r14.toml --only slack``). Run 55 is run 52
with the release 1.4 repair stage, which buffers the SRAM clock gates of a
tree net whose clock slew is over its aim, and is the release 1.4 layout.
Run 56 breaks the power of that layout down and changes no layout.
Run 57 added the figures of release 1.4 under the name ``ptpm-r14``, from
``signoff run signoff/ptpm_r14.toml --record -j 6``. Runs 58 and 59 ran
``signoff run signoff/ptpm_r14.toml --release -j 8`` on the working build,
run 58 at commit 46f6da8 and run 59 at commit c2d7345, whose RTL patch
differs from that of run 58 in one comment and whose synthesized netlist and
final DEF are byte-identical to run 55's; run 59 is the release run. Neither
was ``SIGNOFF_ARGS=--release make signoff`` from a clean checkout.
``layout_r14.png`` shows the routed design of run 55.
Every figure rests on the typical-only SRAM timing views derated by 10%, so
paths through the macros are estimates.

The mutation runs are recorded in "First mutation run". ``layout.png`` is the
routed design of run 31, drawn by ``scripts/layout_picture.py`` with its
registers coloured by unit, and ``routed_metal.png`` shows its signal metal
from the GDS. ``eco_layout.png`` shows the ECO cells and their wires on the
release 1.1 layout of run 37, drawn by ``scripts/eco_picture.py`` (``make
eco_picture``).
