# Spoonbill-PTPM

Spoonbill-PTPM is the PTP monitoring probe engine of a 400GbE network timing
analyzer. It watches four timestamped 256-bit capture buses, finds IEEE 1588
event and general messages over Ethernet, UDP/IPv4 and UDP/IPv6, pairs them in
hashed match lanes, and keeps statistics and histograms of residence-time
error, time error, mean path delay and asymmetry for eight streams. A host
configures it and reads reports over two 64-bit AXI4-Stream interfaces on an
asynchronous clock. The block is one flat level, `ptpm`, on ASAP7 at
1.5625 GHz.

![Release 1.4 routed layout, registers coloured by unit](runs/layout_r14.png)

**Release 1.4: every configuration packet cut by a core reset gets its own
status 3 report, and a new layout that meets the cell and area targets of
specification section 14.3; `SIGNOFF PASS` in run 57, and with the release bars in run 59.** The host side now holds
`cfg_tready` low from the `tlast` word of a cut packet until that packet's
status 3 report is offered, so a report held behind a low `rpt_tready` holds
the next packet too, and each cut packet is answered once, in packet order
(interface sections 4.1 and 7). The layout is a new run of the release 1.3
stage scripts on the reference synthesis of the mended RTL, whose setup
repair on the global routes changes the cells of failing paths alone and
whose repair stage gives far SRAM clock gates a buffer of their own. Its
standard cells spend 55.25 mW at full load against the target of 52.9 mW,
which stays open in `signoff/pending` with its cause (see "Targets and
results"). The figures of this page come from the layout of run 55 (layout
scripts of commit d8a097c), which run 57 judged whole and recorded
(`signoff run signoff/ptpm_r14.toml --record -j 6`, 29 checks passed). The
release commit is c2d7345, whose RTL patch differs from that of run 57 in
one comment alone; its synthesized netlist and final DEF are byte-identical
to those of run 55. Run 59 is `signoff run signoff/ptpm_r14.toml --release
-j 8` on the build of commit c2d7345, whose record check compares the
figures of run 57 (`runs/release_1_4.rst`). Release 1.4 was not judged by
`SIGNOFF_ARGS=--release make signoff` from a clean checkout, as earlier
releases were; the clean rebuild of its layout rests on the `.ci/run` clone
of commit 8c0dfcb (see "Test command").

Releases 1.0 (run 33, commit 6afac47), 1.1 (run 39, commit fc5cb34), 1.2
(run 45, commit 8a96bbd) and 1.3 (run 50, commit 1b9d39e) were signed off
with the release bars. The IR figures of releases 1.0 to 1.2 rest on a bump
plan of two separate 50 um arrays, one a rail, that feeds each rail from a
bump every 35.4 um, some of them off the die; under the one shared array of
releases 1.3 and 1.4 the release 1.2 layout drops 2.38% on VDD and 2.83% on
VSS (run 46), so those releases do not show an IR margin under the
requirement's bumps. The outline is that of release 1.0: core 340.74 x
170.37 um, die 342.90 x 172.53 um (59,160.5 um2).

## Targets and results

The targets of the specification, with those of section 14.3 that release
1.4 takes as the delivered release, and what the runs measured on release
1.4 are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 640 ps | 0 ps; target +10 ps (section 14.3) | +16.9 ps (sign-off, functional mode); +12.1 ps in the flow's report | run 57, run 55 |
| Hold at FF | 0 ps; target +5 ps (section 14.3) | +6.5 ps (sign-off, both modes); +6.4 ps in the flow's report | run 57, run 55 |
| Router violations | 0 | 0 after repair and after the arrival stage; sign-off's routing and DRC checks pass | run 55, run 57 |
| Frozen release 1.2 layout | pins, pin order, outline unchanged | 0 changes to each | run 57 |
| Full-load event rate | at least 1,350 M/s | 1,350.4 M/s with planned keys (see below) | bench `workload`, run 57 |
| Dropped events at full load | 0 | 0 with planned keys | bench `workload`, run 57 |
| Size | about 86,000 placed cells | 102,422 synthesized with the 24 macros, 122,217 routed (two lanes) | run 55 |
| Routed standard cells and cell area | no more than release 1.1: 123,372 cells, 19,918.9 um2 (section 14.3) | met: 122,217 cells, 19,682.3 um2 | `release_targets.py`, run 55 |
| SRAM macros | 28 planned | 24 (two lanes) | `runs/trial_synthesis.rst` |
| Starting utilization, outline | 62%, 2:1 | 62.0% at the freeze; core 340.74 x 170.37 um, die 342.90 x 172.53 um | freeze synthesis |
| SLVT share | at most 32% | 11.5% of routed cells | `scripts/slvt_share.py`, run 55 |
| Flip-flops behind clock gates | at least 92% | 97.5% (27,640 of 28,342) | `scripts/gating_share.py`, run 55 |
| Scan chains | 16, none crossing a clock | 15 `clk_core` chains of 1,844 or 1,845 and 1 `clk_host` chain of 670 flip-flops; the routed netlist shifts through each | `make r14_scan_shift`, run 55 |
| Clock-pin slew at TT | at most 60 ps | 44.5 ps worst (sign-off's clocks check) | run 57 |
| Clock tree slew, every tree pin, both modes | at most 70 ps at each corner | 65.4 ps at SS, 51.5 ps at TT, 50.4 ps at FF | `make r14_clocks`, run 55 |
| Port registers about the mean arrival | within 32 ps | 24.3 ps at SS, 1,451 registers (sign-off) | run 57 |
| Mean register arrival against release 1.1 | within 5 ps at each corner (section 14.3) | met: `clk_core` 304.3 / 229.7 / 189.3 ps, `clk_host` 153.4 / 116.5 / 96.2 ps at SS / TT / FF, at most 3.0 ps from release 1.1 | `make r14_arrival`, run 55 |
| Mean register arrival against release 1.2 | within 5 ps | met: at most 4.2 ps from release 1.2 (`clk_core` at SS), and the hand-off constraints agree within 0.05 ps | `make compare_clocks`, run 55 |
| SRAM enables only on access | none in idle | none in the idle window; every access has a known address | `make sram_enables` |
| Standard-cell power at full load, TT | at most 52.9 mW, 10% under release 1.1 (section 14.3) | **missed**: 55.25 mW, 5.9% under release 1.1's 58.73 mW; registers 21.47 mW, clock group 20.14 mW, logic 13.64 mW (see below); listed open in `signoff/pending` | `make r14_power`, `release_targets.py`, run 55 |
| Standard-cell power, idle / partial load | at most 15% / 35% of full load, and no more than release 1.1's 7.18 / 10.43 mW (section 14.3) | met: 11.0% / 16.6% (6.08 and 9.17 mW) | `make r14_power`, `release_targets.py`, run 55 |
| Power at full load, TT | reported | 107.38 mW in the steady full-load window: 55.25 mW standard cells, 52.12 mW macro Liberty power; 145.60 mW in sign-off's IR model, which adds the macros' access power | `make r14_power`, run 55; run 57 |
| Static IR drop at full load | at most 2.4% per rail | 1.85% VDD, 1.80% VSS, fed at 14 bumps a rail of one 50 um array | run 57 |
| Bench on RTL and gate-level netlists | every run passes | 11 of 11 runs on the RTL; 22 of 22 on the synthesized and routed netlists, random and all-ones starts | run 57 |
| Equivalence | proven | routed netlist equal to the reference synthesis register by register, and that to the RTL (`make r14_equiv`); sign-off's equiv and RTL checks pass, the RTL check with 46 of 88,816 compare points on random runs | run 55, run 57 |
| Line and branch coverage | 90% | 98.5% lines, 98.5% branches | run 57 |
| Mutants caught, all / control | 85% / 70% | 30 of 30, 20 of 20 | run 57 |
| Hand-off views | readable without the sign-off installation, equal to the block's timing | plain SDC; slack per group and port within 2 ps in a fresh timer (largest gap 0.68 ps), models within 3 ps at nine probed ports, 1,668 ports, 0 failures | `make r14_check_views`, run 55 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 30 checks passed, record 23 of 23 against run 57; antenna, rebuilt, levels and faults have nothing to judge | run 59, run 57 |

The standard-cell power misses its target by 2.35 mW. Of the 55.25 mW the
registers draw 21.47 mW, as in release 1.1 (21.51 mW): the netlist fixes
28,342 scan flip-flops, 97.5% of them behind clock gates, and most of their
power is internal power at the clock pin. The clock group draws 20.14 mW
(release 1.1: 23.03 mW, before the tree bounds of release 1.2), of which
9.91 mW are trunk and branch buffers and 4.34 mW leaf gates. Tree cells of a
higher threshold voltage would spend less, but they slow the tree at SS far
more than at FF, so that no delay at the clock pin then holds the arrival of
release 1.1 at every corner (run 41). The logic draws
13.64 mW (14.18 mW). The split comes from the breakdown of run 56 (`make
power_breakdown BREAKDOWN_LAYOUT=build/r14`).

All timing and power figures rest on the SRAMs' typical-only views derated by
10%, so paths and power through the macros are estimates. The level is flat,
so there is no hierarchy to time flat.

The full-load rate and the zero drops rest on planned keys: the workload's
key planner skips every sequenceId whose lane set is live under either set
function. Real masters count their sequenceIds up by one. For such traffic
the reference model estimates the lane losses per million events, with four
sources and ports lagging by up to 64 record slots, at 4,560 evictions,
3,255 silent replacements and 4,575 unmatched messages since release 1.1,
against 5,015, 8,160 and 5,122 in release 1.0 (specification section 2.4,
`make eco_loss_rate`). No RTL run measures that rate.

## Release 1.4

A configuration packet cut by a core reset lost its status 3 report in
release 1.3 when another report still waited, for example behind a held
`rpt_tready`: the receiver keeps one cut report and went on taking packets
while it waited. Release 1.4 mends this in the RTL, as a further patch in
`eco/r14/` that `make r14_source` applies to the release 1.3 copy in
`build/r14/src`; the frozen RTL, testbench and cases and the release 1.1 and
1.3 patches are unchanged.

| Fault in release 1.3 | Mend | Directed test |
|---|---|---|
| With reports waiting on a held `rpt_tready`, the third of three packets cut by a core reset got no status 3 report, and so did the second of two cut packets behind a register read's waiting header | `ptpm_host_receiver` holds `cfg_tready` low from a cut packet's `tlast` word until its status 3 report is offered (interface sections 4.1 and 7, specification section 16.1) | `held_cut_reports`, reset_core run |

On the release 1.3 RTL (`make r14_bench_release13`) the test fails with
`held_cut_reports: no status 3 report for cut packet 3 of 3 (opcode 16 tag
e1)` and `held_cut_reports behind a read: no status 3 report for cut packet
2 of 2 (opcode 48 tag e3)`; on release 1.4 all eleven runs of the bench
pass.

The layout is a new run in `build/r14` of the release 1.3 stage scripts with
two of its own in `flow/r14`. Its setup repair on the global routes changes
the cells of failing paths alone, where the release 1.3 script sized all
cells together: on this netlist that repair changed 52 cells in place of
18,861 and left 1.5 ps more setup slack, 209 fewer cells and 1,206 fewer SLVT
cells at the same power (runs 51 and 52). Its repair stage on the routed
design puts the SRAM clock gates of a tree net whose clock pins see more than
60 ps at SS behind a buffer of their own: one trunk net drove six queue gates
of port 1 from 40 um away at 72.9 ps, and behind the buffer the worst tree
pin sees 65.4 ps at SS and 51.5 ps at TT (run 55). The mesh, bump plan, pins,
pin order, outline and macro places are those of release 1.3.

The releases compare as listed below. Power comes from `make r13_power` and
`make r14_power` (the workload of each release's copy at TT over the steady
window, activity of the routed netlist without delays, so glitch power is
modeled in neither). Sign-off figures come from run 49 (release 1.3) and
run 57 (release 1.4).

| Figure | Release 1.3 | Release 1.4 | Target (section 14.3) |
|---|---|---|---|
| Synthesized cells | 103,454 | 102,422 | |
| Routed standard cells; cell area | 124,550; 19,953.2 um2 | 122,217; 19,682.3 um2 | at most 123,372; 19,918.9 um2 |
| Setup at SS, flow / sign-off | +17.8 ps / +22.1 ps | +12.1 ps / +16.9 ps | at least +10 ps in sign-off |
| Hold at FF, flow / sign-off | +6.6 ps / +6.3 ps | +6.4 ps / +6.5 ps | at least +5 ps in sign-off |
| Standard-cell power, full load / idle / partial, TT | 56.71 / 6.33 / 9.45 mW | 55.25 / 6.08 / 9.17 mW | at most 52.9 / 7.18 / 10.43 mW |
| Idle and partial load against full load | 11.2% / 16.7% | 11.0% / 16.6% | at most 15% / 35% |
| Mean register arrival, largest distance from release 1.1 | 3.7 ps | 3.0 ps | within 5 ps |
| Power in sign-off's IR model | 147.15 mW | 145.60 mW | |
| Static IR drop, VDD / VSS | 1.74% / 2.00% | 1.85% / 1.80% | at most 2.4% |
| SLVT share | 16.2% | 11.5% | |
| Clock tree slew, SS / TT / FF | 67.1 / 58.9 / 56.7 ps | 65.4 / 51.5 / 50.4 ps | |
| Port registers about the mean, SS, sign-off | 25.0 ps | 24.3 ps | |
| Clock-pin slew at TT, sign-off | 41.8 ps | 44.5 ps | |
| Wire length | 1,109,816 um | 1,103,240 um | |
| Views check | 1,668 ports, 0 failures | 1,668 ports, 0 failures | |

Release 1.3 met neither its cell and area bounds nor the power target of
section 14.3, by which it was not judged; release 1.4 meets every target of
that section but the full-load power, which stays open with its cause.

## Earlier releases

Release 1.3 (run 50, commit 1b9d39e) mended three faults at the ports: the
abort word that closes a cut report keeps no bytes (`rpt_tkeep` = 8'h00), a
packet cut by a core reset is answered once, after its `tlast`, and a
register write that gives a domain slot another domain, or changes its valid
bit, clears that slot's d_ms at every port. Its layout in `build/r13` took
the release 1.2 stage scripts with the denser mesh of `flow/r13/grid.tcl`
for the one shared bump array, which release 1.4 keeps
(`runs/release_1_3.rst`). Its patches in `eco/r13/` give release 1.4 its
sources. Its layout is no longer built by `make check` or `make signoff`,
since no later layout starts from it: `make r13`, `make r13_equiv`, `make
r13_power` and `make r13_check_views` still build and check it, and at
commit 313d8bc `make signoff` judges it whole.

Release 1.2 (run 45, commit 8a96bbd) is a new layout of the release 1.1
netlist with a clock tree of 1,892 `clk_core` buffers in place of 3,243 and
an arrival stage that holds the mean register arrival of release 1.1. Its
standard-cell power at full load is 55.67 mW against 58.73 mW, 5.2% less
where 10% was its target, which stays open in `signoff/pending` after three
kinds of lever (run 41, `runs/release_1_2_levers.rst`), and `make check`
prints it against the targets of specification section 14.3. Its stage
scripts in `flow/r12` are those that releases 1.3 and 1.4 run, and its final
DEF is the frozen reference of release 1.4 (`runs/release_1_2.rst`).

Release 1.1 (run 39, commit fc5cb34) takes the lane set at two lanes as
{h[9] ^ h[1], h[8:2]}, so that a master's consecutive sequenceIds no longer
meet in one lane set. Its patches in `eco/` give every later release its
sources. Its layout was an ECO of 44 cells on the routed release 1.0
database, which no later layout needs: the ECO stages (`flow/eco_*.tcl`,
`flow/eco_layout.mk`, `make eco_layout`, `make eco_equiv`,
`make eco_power`, `make eco_views`) stay in the tree but outside `make
check` and `make signoff`, and they run at commit f82cbfd, where run 45
rebuilt the release 1.1 DEF byte for byte (`runs/release_1_1.rst`).

Release 1.0 (run 33, commit 6afac47) holds the frozen RTL of commit c9866ec
and the layout of commit f2e74a7. Make still builds its final DEF byte for
byte.

Each release is built from this repository:

- Release 1.4: `make r14` (which makes the patched copy and its reference
  synthesis first), `make r14_function`, `make r14_equiv`, `make r14_power`,
  `make r14_views` and `make r14_check_views`; `make signoff` builds
  releases 1.0, 1.2 and 1.4, runs every check and the whole sign-off of
  release 1.4 (`signoff/ptpm_r14.toml`).
- Release 1.3: `make r13`, `make r13_equiv`, `make r13_power`, `make
  r13_views`, `make r13_check_views`; at commit 313d8bc, `make signoff`.
- Release 1.2: `make r12`, `make r12_equiv`, `make r12_power`, `make
  r12_views`, `make r12_check_views`; `make signoff_1.2` runs every check
  with the whole sign-off of release 1.2.
- Release 1.1: at commit f82cbfd, `make eco_layout` and `make signoff_1.1`.
- Release 1.0: `make gds`, `make views`; `make signoff_1.0`.

`make views` builds the hand-off views from a routed database: GDS, LEF,
Liberty timing models at SS, TT and FF, netlist, SPEF, and the constraints of
both modes in plain SDC with every delay resolved, and `make check_views`
checks them against the block's own timing. The integration notes
(`doc/integration.rst`) give pins, clocks and their insertion delay, port
budgets, resets, modes and test pins, the bump places that the IR result
needs, and the power of the three workloads, by release.

Known limits of every release:

- The SRAMs have typical-only timing views and no layout, so figures through
  them are estimates.
- Sign-off's DRC check draws 126 of the die's 630 windows, also with the
  release bars; windows outside the draw were not checked.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and about
  122,000 routed cells against the estimate of about 86,000 (specification
  section 6.5).
- The capture inputs carry 2,000 to 3,000 hold cells (2,227 in release
  1.4, run 56), the cost of the 0 ps minimum input delay on the capture
  buses.
- With consecutive sequenceIds from several sources, keys of different
  sources still share lane sets, and the model's loss estimate of section
  2.4 of the specification stands.
- The hand-off constraints of a mode take one reference register for each
  clock at all three corners, and the block's own timing at each corner the
  register nearest that corner's mean. Two registers with the same midpoint
  can differ in their early and late arrivals by about 2 ps: on the first
  layout of release 1.4 (run 51) the input figures at SS read up to 2.09 ps
  apart, over the views check's 2 ps. On the release 1.4 layout the largest
  gap is 0.68 ps (0.57 ps in the router).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ptpm.sv` (the frozen RTL of release 1.0) |
| `tb/` | self-checking testbench and the project's own macro and clock-gate models |
| `model/` | Python reference model, test-case generator, Murphi models |
| `eco/` | release 1.1 patches of RTL, model, testbench and cases, and its design file; `eco/r13/` and `eco/r14/` hold the patches and design files of releases 1.3 and 1.4 |
| `tests/cases/` | generated test cases read by the testbench |
| `constraints/` | SDC for the `func` and `shift` modes, as sign-off reads them |
| `flow/` | one OpenROAD Tcl script per layout stage, views and reports; `flow/r12/` holds the stages of releases 1.2 to 1.4, `flow/r13/` the grid of releases 1.3 and 1.4, and `flow/r14/` the release 1.4 global-route stage |
| `tools/` | synthesis script, tool commands and tool versions |
| `signoff/` | sign-off configurations of the releases, locked limits, open items, release DEF checksums |
| `scripts/` | the project's own checks and pictures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures, recorded figures |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator,
Python 3 and the sign-off command `signoff`. Only a `SIGNOFF PASS` from
`signoff run signoff/ptpm_r14.toml` (release 1.4), `signoff run
signoff/ptpm_r13.toml` (release 1.3), `signoff run signoff/ptpm_r12.toml`
(release 1.2), `signoff run signoff/ptpm_eco.toml` (release 1.1) or
`signoff run signoff/ptpm.toml` (release 1.0) counts as signed off.

## Test command

```
make check
```

It runs `scripts/check.sh`, which prints one verdict a step and a closing
count. The steps are the model's self-checks, a comparison of the committed
test cases with a fresh generation, the release 1.0 flow at full size through
routing, the repair stage and the GDS, the model self-test and case freshness
check of the release 1.1 copy, the release 1.2 layout (`make r12`), release
1.4 on its copy (`signoff run signoff/ptpm_r14.toml --only
lock,design,bench,coverage,mutants`, then its layout through routing, the
arrival stage and the GDS), and the checksums of the release 1.0 and 1.2
final DEFs against their release runs with a self-test. Then come `signoff
run signoff/ptpm.toml --only lock,design,bench,coverage,mutants` on the
frozen RTL, its four-state simulation of the reset runs and SRAM enable
checks, and the release 1.0 layout checks: equivalence of the routed
netlist, floorplan, scan-chain and scan-enable checks, placed, clock-tree and
routed slack and router violations against `signoff/pending`, clock tree
slew, hand-off views, power ratios, scan shift, clock-gating and SLVT shares
and sign-off's early check. The release 1.2 checks follow (equivalence,
floorplan and chains bounded from above, scan shift, slack, router counts,
clock tree slew, its views check with its one listed arc, SLVT share, its
power and its targets of specification section 14.3 with the full-load power
open as listed), and then those of release 1.4: the equivalence proof of its
routed netlist, the four-state runs of its RTL and testbench, its floorplan
and chain checks, scan shift, placed, clock-tree and routed slack, router
counts after repair and after the arrival stage, clock tree slew, the bump
feed points of its sign-off configuration, its views and their check, its
power ratios, its targets of section 14.3 (`scripts/release_targets.py
--release 1.4`, with the full-load power open as listed) with the targets
check's self-test, its clock arrival against release 1.1, gating and SLVT
shares, sign-off's early check, and its clock arrival and macro places
against release 1.2 with their self-tests. A step listed in `signoff/pending`
as `check:NAME` counts as open only when its check exits with 3, which it
gives when the listed item alone fails; any other failure of a listed step
fails. A target listed as `release-N:FIGURE` is open in the targets check
only while it is missed, and a met target that stays listed fails it. The
release 1.1 ECO layout, the release 1.3 layout and their checks are not run
(see "Earlier releases"), and neither is the release 1.1 sign-off subset.
A run of `.ci/run` from a fresh clone of commit 8c0dfcb with an empty HOME
ended with 61 passed, 1 open and 0 failed in 3,917 s (65 minutes) on 15
cores, beside the release sign-off of run 59 for its first hour, and rebuilt
the final DEFs of releases 1.0, 1.2 and 1.4 byte for byte (SHA-256
2c3ddc2c..., cd2bc330... and 41889914...). Later commits change documents
and run records alone, which `make check` does not read.
`make model` runs the Murphi models outside CI (about four minutes).

`make signoff` runs the same steps from a clean checkout and, once the
layouts are built, the whole sign-off run `signoff run
signoff/ptpm_r14.toml -j 5` beside them in place of the release 1.4 subset
run, and passes only on its `SIGNOFF PASS` line. `make signoff_1.2` and
`make signoff_1.0` do the same with the configurations of those releases.
`SIGNOFF_ARGS=--release` adds the release bars. A run takes one and a half
to two hours and up to 30 GB of memory.

## Closed and open

Closed in release 1.4: the cut-packet mend as a patch on the release 1.3
copy, with a directed test of both forms that fails on the release 1.3 RTL
and passes on release 1.4; the documents' rules for `cfg_tready` after a cut
packet and for one report a cut packet; a new layout with its own sign-off
configuration, frozen against the release 1.2 pins, pin order and outline,
that meets the cell and area bounds of specification section 14.3; the
targets of that section given to release 1.4 and printed by `make check`,
with the one miss listed with its cause; the equivalence proofs, views and
their check with no failure; and the whole sign-off of release 1.4 with its figures recorded (run 57):
setup +16.9 ps at SS, hold +6.5 ps at FF, 145.60 mW in sign-off's IR model
and 1.85% / 1.80% IR drop, and its run with the release bars, `SIGNOFF PASS`
in run 59.

Open:

- Release 1.4's standard-cell power at full load, 55.25 mW against its
  target of 52.9 mW, stays open in `signoff/pending` as
  `release-1.4:full_load_mw`, with its cause: registers 21.47 mW fixed by the
  netlist, a clock group of 20.14 mW held to the arrival of release 1.1 at
  three corners, and 13.64 mW of logic (see "Targets and results").
  Release 1.2's 55.67 mW stays open as `release-1.2:full_load_mw`.
- The release 1.2 slow timing model gives `rpt_tvalid` a late
  clock-to-output of 346.47 ps against the block's 349.80 ps, over the views
  check's 3 ps model tolerance, because its rise table has no load point
  between 2.88 and 11.52 fF. That arc alone stands in `signoff/pending`.
  The release 1.4 models pass.
- The IR figures of releases 1.0 to 1.2 rest on two bump arrays that feed
  more than one 50 um array can; under the shared array the release 1.2
  layout fails at 2.83% on VSS (run 46). Those releases were not laid out
  again.
- Hold at the fast corner is the smallest margin: +6.5 ps in sign-off for
  release 1.4, against the target of +5 ps. The VDD drop of 1.85%, at the root buffer of the capture clock gate of
  port 2, is the closest IR figure to its limit.
- The hand-off constraints take one reference register a clock for all
  corners, which can sit about 2 ps from the block's own reference at one
  corner (see the known limits above).
- Glitch power is modeled in no release's figures, since the gate-level
  activity runs have no delays.
- With consecutive sequenceIds from several sources and ports that lag,
  keys of different sources still share lane sets (specification section
  2.4).
- Sign-off's RTL check rests a few of 88,816 compare points (the percentile
  adder) on random runs; the project's own equivalence proofs cover them in
  full. Its first RTL reader needs more than the machine's free memory and
  is stopped on every whole run, so the check passes on its second reader.
- Sign-off's DRC check runs the deck on a draw of 126 of the die's 630
  windows; windows outside the draw were not checked.
- The SRAMs have typical-only timing views and no layout, so paths, power
  and IR through them are estimates.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and about
  122,000 routed cells against the estimate of about 86,000 (specification
  section 6.5).
- The plain timer of the views check cannot time shift mode, because it
  passes no edge through a clock gate whose test enable is held, so shift
  timing is checked in the router alone.
- The release 1.3 layout is outside `make check`, so no step holds its
  final DEF to the checksum of its release run.
