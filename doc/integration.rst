==================================
Spoonbill-PTPM integration notes
==================================

1. Block
========

``ptpm`` is to be handed over as one flat, routed and scan-inserted block on
ASAP7, built with ``LANES`` = 2 and 24 SRAM macros, on a die of 342.90 by
172.53 um. Its layout is routed and merged to a GDS, and the views of section
7 are written from it. The run table states the sign-off runs made on it. It
sits beside the MAC subsystem, which drives its four capture buses, and reaches the host
through two 64-bit AXI4-Stream interfaces. Function, ports and registers are
given in the Spoonbill-PTPM specification and interface documents.

2. Clocks
=========

The block has two clocks, listed below. They are asynchronous to each other and
cross only inside the block, through its FIFOs and reset synchronizers. The
block's constraints assume the interface timing given in the last column.

==============  ========  ==========================  ==================================================
Clock           Period    Uncertainty (setup, hold)   Interface timing assumed
==============  ========  ==========================  ==================================================
``clk_core``    640 ps    20 ps, 8 ps                 capture inputs arrive up to 250 ps after the
                                                      clock, from the MAC alongside
``clk_host``    2.0 ns    60 ps, 8 ps                 host streams take 1.0 ns outside the block, in and
                                                      out
==============  ========  ==========================  ==================================================

In shift mode both clocks run at 100 MHz from the tester. The ``clk_core`` pin
is in the middle of the south edge and the ``clk_host`` pin near its east end.

3. Resets
=========

``rst_core_n`` and ``rst_host_n`` are active low and may be asserted and
released in any order and at any time. Each is synchronized
inside the block into both domains. Both clocks must run while either reset is
low, and each reset must stay low for the time listed below (specification,
section 4.2).

================  ==================================  ==================================================
Reset             Minimum length                      After release
================  ==================================  ==================================================
``rst_core_n``    16 clk_core and 8 clk_host cycles   core ready within 260 clk_core cycles, then
                                                      ``cfg_tready`` rises
``rst_host_n``    16 clk_core and 8 clk_host cycles   ``cfg_tready`` rises a few clk_host cycles later
================  ==================================  ==================================================

A core reset returns configuration to its reset values and clears counters and
statistics. A host reset keeps them. The host should wait for ``cfg_tready``
before it sends commands, and bit 0 of the status register shows core ready. A
report that ends with the word 64'hFFFF_FFFF_FFFF_FFFF was cut by a reset and
must be discarded.

4. Pins
=======

All 1,668 pins are on the south edge, at about 0.23 um, alternately on M5 and
M7. From the west they are ports 0 and 1 of the capture buses, ``clk_core`` and
``rst_core_n``, ports 2 and 3, the configuration and report streams,
``clk_host`` and ``rst_host_n``, and the test ports. Within a port the order is
``tdata``, ``tuser``, ``tkeep``, ``tvalid`` and ``tlast``, each bus from bit 0,
which is the order in which the MAC emits them. The capture buses should be
routed from the MAC in that order with no crossing.

The block uses every routing layer from M1 to M9. M8 and M9 carry only power,
and nothing of the parent may be routed over the block.

5. Power and bumps
==================

The block takes one supply pair, VDD and VSS. Its bumps lie over the block on a
50 um grid for each net, with VSS offset by half a pitch in both directions, and
land on the block's M9 straps. The static IR drop inside the block is held to
3% per rail at 1.25 times full-load power, measured from the bumps. Package and
bump drop come on top of that and belong to the parent's budget.

The figures measured on the routed layout are listed below. Those that rest
on the typical-only SRAM views are estimates.

==========================================  ======================================  ===========================
Figure                                      Value                                   Run
==========================================  ======================================  ===========================
Power at full load, TT, block total         82.43 mW, of which SRAMs 58.19 mW       sign-off run 23
Standard-cell power, full, idle, partial    59.33, 7.55 and 10.86 mW (TT)           ``make power``, run 22
Static IR drop at full load                 2.15% VDD, 2.38% VSS (limit 2.4%)       sign-off run 23
==========================================  ======================================  ===========================

The IR figures are fed at 28 bumps a rail, each over its landing on the M9
straps, with each SRAM's power scaled by its access rate in the full-load
workload.

6. Test
=======

The block has 16 scan chains between ``scan_in`` and ``scan_out``. Chains 0 to
14 run on ``clk_core`` and chain 15 on ``clk_host``. Shift needs ``scan_en`` and
``test_mode`` high. ``test_mode`` holds every SRAM enable low, and the SRAMs have
no test of their own in the block. Both pins must be low in functional mode.

7. Views handed over
====================

The views are written from the routed, filled and scan-stitched layout by
``make views`` into ``build/ptpm/views``, and ``make check_views`` checks that
they agree with the netlist's ports. The SRAMs have typical-only timing
views, derated by 10%, so every figure of a path through a macro is an
estimate at all three corners.

The files handed over are listed below.

=========================  ======  ===============================================================
File                       Corner  Content
=========================  ======  ===============================================================
``ptpm.gds``               all     layout merged with the kit cells and the SRAMs
``ptpm.lef``               all     abstract of the block, 342.90 um by 172.53 um
``ptpm_slow.lib``          SS      timing model at the slow corner
``ptpm_typical.lib``       TT      timing model at the typical corner
``ptpm_fast.lib``          FF      timing model at the fast corner
``ptpm.v``                 all     routed, scan-inserted netlist of ``ptpm``
``ptpm.spef``              all     parasitics extracted from the routed metal
``ptpm_func.sdc``          all     functional mode constraints
``ptpm_shift.sdc``         all     scan shift mode constraints
``ptpm_func_model.sdc``    all     functional constraints from which the timing models are written
=========================  ======  ===============================================================

7.1 Abstract
------------

The LEF holds the 1,668 signal pins on the south edge, alternately on M5 and
M7, and the VDD and VSS pins as M9 straps 25 um apart for each net, the two
straps of a pair 6 um apart. Every layer
from M1 to M9 is obstructed over the whole block, so the parent routes nothing
across it and lands its supply on the M9 straps.

7.2 Timing models
-----------------

Each Liberty file holds one cell ``ptpm`` with setup and hold at the inputs,
clock-to-output at the outputs, the minimum period and pulse width of each
clock, and the insertion delay of each clock tree as ``min_clock_tree_path``
and ``max_clock_tree_path``. All times count from the clock ports, so the
setup and hold of the inputs include the insertion delay. Each model is timed
on the extracted parasitics in a layout session that loads only its own
corner. With several corners loaded, a model can carry the slow corner's
clock-to-output at every corner, which would hide hold misses in the parent.

The models are written from a copy of the functional constraints without
``set_driving_cell``, because a timing model would count the driver of the
clock port into every arc. That copy is made at build time and is never
edited by hand. As in the layout, ``scan_en`` is left free, so it carries hold
checks but no setup. ``test_mode`` is held low and has no arc. The 56 inputs
that reach no cell (``cfg_tkeep`` and 12 bits of each ``capN_tkeep``) carry
only their pin capacitance. Exceptions given with ``-to`` or ``-through`` are
not carried into a model, so the setup of ``scan_in``, which the functional
constraints leave to the shift mode, is checked against the 640 ps clock.

The main figures of the three models are listed below, at a clock slew of
40 ps and an output load of 10 fF.

=========================================  ========  ========  ========
Figure                                     SS        TT        FF
=========================================  ========  ========  ========
``clk_core`` insertion delay, min to max   419-546   301-379   231-286
``clk_host`` insertion delay, min to max   254-306   187-217   146-166
``clk_core`` minimum period                630       454       420
``clk_core`` worst clock-to-output         663       461       344
``clk_host`` worst clock-to-output         507       355       266
=========================================  ========  ========  ========

All figures are in ps, from the views of the layout of commit 374fa05. The
worst ``clk_core`` output is ``scan_out[13]``, whose delay counts from the
clock port and so holds the insertion delay. The slow model's minimum period
of 630 ps meets the 640 ps target.

7.3 Netlist and parasitics
--------------------------

The netlist names every cell of the routed block except the fillers and taps,
which carry no signal. The kit has a single set of extraction rules, so one
SPEF (in ns and pF) serves all three corners.

7.4 Constraints
---------------

The two SDC files are those of sign-off. They read ``/opt/signoff/sdc.tcl``,
which counts the port delays from the mean clock arrival at the registers,
and ``::clock_tree_built`` must be set to 1 before they are read with the
routed block.
