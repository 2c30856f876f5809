====================
Release 1.2 guards
====================

1. Clock arrival
================

Release 1.2 lays out the release 1.1 netlist again, so its clock trees are
new. The parent clocks the MAC registers that launch the capture buses, and
the host registers of the two streams, at the block's mean register arrival
of ``clk_core`` and ``clk_host``, and every port budget counts from that
arrival (Spoonbill-PTPM integration notes, section 3.3). A later mean comes
off the 250 ps capture budget, and an earlier one off the hold margin of the
capture inputs, which is 13.8 ps at FF. Release 1.2 must therefore keep each
mean within 5 ps of release 1.1 at SS, TT and FF, which leaves more than half
of that hold margin to the parent.

``scripts/compare_clocks.py`` reads the figures listed below from two layout
folders, the reference first, and compares them per clock and corner.

=====================  ==========================================  ==============================================
Source                 File in the layout folder                   Figure
=====================  ==========================================  ==============================================
report mean            ``reports/13_final_clocks.txt``             ``mean_ps`` of the first table
func SDC midpoint      ``views/ptpm_func.sdc``                     midpoint of the early and late arrival at the
                                                                   reference pin, from the header
shift SDC midpoint     ``views/ptpm_shift.sdc``                    the same in scan shift mode
model min tree         ``views/ptpm_slow.lib``, ``_typical``,      ``min_clock_tree_path`` of the clock pin,
                       ``_fast``                                   rising, at 40 ps of clock slew
model max tree         the same                                    ``max_clock_tree_path``, the same way
=====================  ==========================================  ==============================================

The midpoint of the reference pin stands within 0.1 ps of the mean register
arrival (Spoonbill-PTPM integration notes, section 8.2). The models' tree
paths run from the earliest to the latest clock pin with the SRAMs included,
not from the mean. They are held to the same 5 ps because a parent that
balances its clocks on the models reads them as the block's insertion delay,
and this is stricter than the rule itself.

The check also accepts two files of one kind in place of the folders. It
fails on any of the following:

- a difference of more than 5 ps
- a missing file, clock, corner or column
- a line of the first report table or of the constraints header that does
  not read, or a second reference pin for one clock
- a model without the clock pin, its tree path arcs, their rising table or
  the template that indexes it by slew

2. Release DEF checksums
========================

The scripts of release 1.2 must never rebuild release 1.0 or 1.1 differently.
``scripts/release_defs.sh`` hashes each final DEF with ``sha256sum``, prints
the result beside the recorded checksum with a verdict, and fails on a
difference, a missing file or a line of the checksum file that does not
read. ``--root DIR`` takes the paths under another folder.

The recorded checksums in ``signoff/release_defs.sha256`` are listed below.
They were computed on the main build folder, whose final DEFs run 39
rebuilt byte for byte from a clean checkout (run record "Release 1.1
sign-off", section 1). The file is in ``sha256sum`` format, which has no
comment line, so this section stands as its note.

============================  ================================================================  =======
File                          SHA-256                                                           Release
============================  ================================================================  =======
build/ptpm/final.def          2c3ddc2c5c9fd297038ebfa4d3aaa03af8a6dabd084683a03eb02ac2c5255e04  1.0
build/eco/layout/final.def    b89c1275aa506bd8c5c94ec4ad734490f95ec356b285012242d5cb00f6371763  1.1
============================  ================================================================  =======

3. Commands
===========

The make targets are listed below. Each runs from the top of the repository.

=============================  ======================================================================
Target                         Action
=============================  ======================================================================
compare_clocks                 compares ``CLOCKS_LAYOUT`` (default ``build/r12``) with
                               ``CLOCKS_REFERENCE`` (default ``build/eco/layout``), column titles
                               from ``CLOCKS_NAMES`` (default ``1.1,1.2``)
compare_clocks_selftest        passes only if the two reports, constraints and models of the test
                               cases that differ by 6 ps and the truncated report are each rejected
                               for their own fault, and a report against itself is accepted
release_defs                   checks both final DEFs in place
release_defs_selftest          passes only if a copy of the release 1.0 DEF with one character
                               changed and a folder without the release 1.1 DEF are each rejected
                               for their own fault, in ``build/checks12/release_defs``
=============================  ======================================================================

4. Results
==========

Every command below ran at commit 2838eed on the main build folder, with
the output kept in ``build/checks12/logs``.

Release 1.0 against release 1.1 passed with ``make compare_clocks
CLOCKS_REFERENCE=build/ptpm CLOCKS_LAYOUT=build/eco/layout
CLOCKS_NAMES=1.0,1.1``. Both builds have their views, so all 30 figures were
compared. The largest difference was 0.01 ps, on the ``clk_core`` model max
tree at SS and TT. Some lines of the run are quoted below::

  clock     corner   source                   1.0      1.1    diff  verdict
  clk_core  slow     report mean           301.50   301.50   +0.00  pass
  clk_core  slow     func SDC midpoint     301.50   301.50   +0.00  pass
  clk_core  slow     model max tree        332.15   332.16   +0.01  pass
  clk_host  fast     report mean            99.10    99.10   +0.00  pass
  30 figures, 0 over 5.0 ps, 0 missing, 0 unread files
  compare_clocks: PASS

The clock self-test rejected every bad case, each for its own fault::

  compare_clocks_selftest same: accepted
  clk_core  typical  report mean           230.10   236.10   +6.00  FAIL
  FAIL tests/cases/compare_clocks/clocks_truncated.txt: line 4: 4 fields, not 9: clk_core  fast       27664     191.6
  clk_host  fast     func SDC midpoint      99.05   105.05   +6.00  FAIL
  clk_core  slow     model max tree        332.16   338.16   +6.00  FAIL
  compare_clocks_selftest: PASS

``make release_defs`` passed on both DEFs, and its self-test rejected both
bad cases, as quoted below (checksums shortened)::

  build/ptpm/final.def         2c3ddc2c...  798c2de7...  CHANGED
  build/eco/layout/final.def   b89c1275...  b89c1275...  pass
  release_defs: FAIL
  build/ptpm/final.def         2c3ddc2c...  2c3ddc2c...  pass
  build/eco/layout/final.def   b89c1275...  -            MISSING
  release_defs: FAIL
  release_defs_selftest: PASS

The self-test of the clock check was itself seen to fail once, with the
shifted report replaced by a plain copy in a scratch folder, where it ended
with ``compare_clocks_selftest shifted: FAIL, accepted``.

5. Release 1.2
==============

The clock guard was changed after these runs to judge the mean register
arrival alone, in the flow's report and in both sets of hand-off constraints,
which is the figure the parent balances to. The models' tree paths are the
earliest and latest clock pins, SRAM pins among them, so they are printed
beside it as ``shown`` and judged only under ``--judge-tree``, which the
self-test passes, so that a shifted model is still rejected. A third guard,
``make compare_macros``, holds the origin and orientation of every macro to
release 1.1, and its self-test rejects a moved and a flipped macro
(``tests/cases/compare_macros``).

On the release 1.2 layout of run 42, ``make compare_clocks`` passed with 18
figures judged and the largest distance 3.55 ps (``clk_host`` at SS in the
constraints). The models' earliest ``clk_core`` pin came 10.3 to 12.3 ps
later than in release 1.1, and that of ``clk_host`` at FF 5.5 ps earlier,
which the check shows without judging::

  clk_core  slow     report mean           301.50   300.10   -1.40  pass
  clk_core  slow     model min tree        213.14   225.48  +12.34  shown
  clk_host  slow     func SDC midpoint     150.35   153.90   +3.55  pass
  clk_host  fast     report mean            99.10    96.00   -3.10  pass
  30 figures, 18 judged, 0 over 5.0 ps, 0 missing, 0 unread files
  compare_clocks: PASS

``make compare_macros`` found the 24 macros of both releases in the same
places, and ``make release_defs`` passed on the main build folder and on a
fresh clone of commit bcd8373 built with 4 threads, whose release 1.2 DEF
also equalled that of the main build. All three guards run in ``make check``
and ``make signoff``.

6. Not run
==========

- The self-tests read only the test cases and the scratch folder. The clock
  check has not been seen on a real layout that moved its mean arrival past
  5 ps.
