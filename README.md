# Spoonbill-PTPM

Spoonbill-PTPM is the PTP monitoring probe engine of a 400GbE network timing
analyzer. It watches four timestamped 256-bit capture buses, finds IEEE 1588
event and general messages over Ethernet, UDP/IPv4 and UDP/IPv6, pairs them in
hashed match lanes, and keeps statistics and histograms of residence-time
error, time error, mean path delay and asymmetry for eight streams. A host
configures it and reads reports over two 64-bit AXI4-Stream interfaces on an
asynchronous clock. The block is one flat level, `ptpm`, on ASAP7 at
1.5625 GHz.

![Release 1.2 routed layout, registers coloured by unit](runs/layout_r12.png)

**Release 1.2: a new layout of the release 1.1 netlist whose clock tree
spends less power, `SIGNOFF PASS` with the release bars in run 45 at commit
8a96bbd.** It keeps the function, pins, outline, macro places, grid and mean
clock arrival of release 1.1 and spends 55.67 mW of standard-cell power at
full load against 58.73 mW, 5.2% less, where 10% was the target (open, see
below). Run 45 is `SIGNOFF_ARGS=--release make signoff` from a clean
checkout of commit 8a96bbd with an empty build folder (6,108 s): it rebuilt
all three releases byte for byte, its landing steps ended with 49 passed, 1
open as listed and 0 failed, and the whole sign-off of release 1.2
(`signoff/ptpm_r12.toml`) passed 30 checks with the release bars. Its record
check compared the figures that run 43 (`signoff run signoff/ptpm_r12.toml
--record`, commit 75b9759) wrote to `runs/signoff.csv`, since a run that
records cannot take the release bars (`runs/release_1_2.rst`).

**Release 1.1: signed off at full load, `SIGNOFF PASS` with the release bars
in run 39 at commit fc5cb34.** Release 1.1 corrects the lane set at two
lanes, so that a master's consecutive sequenceIds no longer meet in one lane
set, and is built as an ECO of 44 cells on the routed database of release
1.0, which stays as signed off (run 33, commit 6afac47). Run 39 is
`SIGNOFF_ARGS=--release make signoff` from a clean checkout of commit
fc5cb34 with an empty build folder, judging the configuration of release
1.1 (`signoff/ptpm_eco.toml`). The figures of this page come from run 39
unless a row names another run (`runs/release_1_1.rst`). The outline is that
of release 1.0: core 340.74 x 170.37 um, die 342.90 x 172.53 um
(59,160.5 um2).

## Targets and results

The targets of the specification and what the runs measured on release 1.1
are listed below. Release 1.2, a new layout of the same netlist, is compared
with it in its own section.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 640 ps | 0 ps | +15.6 ps (sign-off, functional mode); +11.8 ps in the flow's report | run 39, run 37 |
| Hold at FF | 0 ps | +7.1 ps (sign-off, both modes); +6.5 ps in the flow's report | run 39, run 37 |
| New paths of the ECO | the flow's 10 ps setup margin | at least +54.6 ps setup at SS, +66.5 ps hold at FF | run 37 |
| Router violations | 0 | 0; sign-off's routing check passes | runs 37 and 39 |
| Frozen release 1.0 layout | pins, pin order, outline, clock tree, placement, M8 and M9 unchanged | unchanged; 44 cells added, none removed, resized or moved, 110 nets rerouted | run 39 |
| Full-load event rate | at least 1,350 M/s | 1,350.4 M/s with planned keys (see below) | bench `workload`, run 39 |
| Dropped events at full load | 0 | 0 with planned keys | bench `workload`, run 39 |
| Size | about 86,000 placed cells | 102,588 synthesized with the 24 macros (release 1.0), 123,372 routed (two lanes) | freeze synthesis, run 37 |
| SRAM macros | 28 planned | 24 (two lanes) | `runs/trial_synthesis.rst` |
| Starting utilization, outline | 62%, 2:1 | 62.0%; core 340.74 x 170.37 um, die 342.90 x 172.53 um | freeze synthesis |
| SLVT share | at most 32% | 18.4% of routed cells (release 1.0; the ECO adds 44 LVT cells) | `scripts/slvt_share.py`, run 31 |
| Flip-flops behind clock gates | at least 92% | 97.5% | `scripts/gating_share.py` |
| Scan chains | 16, none crossing a clock | 15 x 1,844 and 1 x 670 flip-flops, each shifts its pattern | `make scan_shift`, `scripts/check_floorplan.py --chains` |
| Clock-pin slew at TT | at most 60 ps | 38.2 ps worst (sign-off's clocks check) | run 39 |
| Clock tree slew, every tree pin, both modes | at most 70 ps at each corner | 64.3 ps at SS, 56.1 ps at TT, 57.0 ps at FF | `make eco_clocks` on the layout of run 37 |
| Port registers about the mean arrival | within 32 ps | 20.8 ps (sign-off) | run 39 |
| `clk_core` insertion delay to flip-flops, SS | reported | 291.7 to 329.2 ps without derates (291.6 to 329.1 ps in release 1.0) | clock tree report of the layout of run 37 |
| SRAM enables only on access | none in idle | none in the idle window; every access has a known address | `make sram_enables` |
| Standard-cell power, idle / partial load | 15% / 35% of full load | 12.2% / 17.8% (7.18 and 10.43 mW against 58.73 mW, TT) | `make eco_power` on the layout of run 37 |
| Power at full load, TT | reported | 110.83 mW in the steady full-load window: 58.73 mW standard cells, 52.11 mW macro Liberty power; 149.12 mW in sign-off's IR model, which adds the macros' access power | `make eco_power` on the layout of run 37; run 39 |
| Static IR drop at full load | at most 2.4% per rail | 2.05% VDD, 1.83% VSS, fed at 28 bumps a rail | run 39 |
| Bench on gate-level netlists | every run passes | 22 of 22, synthesized and routed netlists, random and all-ones starts | run 39 |
| Equivalence | proven | ECO netlist before placement and routed netlist equal to the reference synthesis of release 1.1 and to its RTL (`make eco_equiv`, `make eco_equiv_final`); sign-off's equiv and RTL checks pass | run 37, run 39, CI |
| Line and branch coverage | 90% | 98.5% lines, 98.5% branches | run 39, CI |
| Mutants caught, all / control | 85% / 70% | 30 of 30, 20 of 20 | run 39, CI |
| Hand-off views | readable without the sign-off installation, equal to the block's timing | plain SDC; slack per group and port within 2 ps in a fresh timer, models within 3 ps at nine probed ports, 1,668 ports | `make eco_check_views` on the layout of run 37 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 30 checks pass, 4 have nothing to judge | run 39, `runs/release_1_1.rst` |

All timing and power figures rest on the SRAMs' typical-only views derated by
10%, so paths and power through the macros are estimates. The level is flat,
so there is no hierarchy to time flat.

The full-load rate and the zero drops rest on planned keys: the workload's
key planner skips every sequenceId whose lane set is live under either
release. Real masters count their sequenceIds up by one. For such traffic the
reference model estimates the lane losses per million events, with four
sources and ports lagging by up to 64 record slots, at 4,560 evictions,
3,255 silent replacements and 4,575 unmatched messages in release 1.1,
against 5,015, 8,160 and 5,122 in release 1.0 (specification section 2.4,
`make eco_loss_rate`). No RTL run measures that rate.

## Release 1.2

Release 1.2 keeps the function and the abstract of release 1.1 and spends
less power in the standard cells. It places and routes the reference
synthesis of release 1.1 again, because most of the power that a layout can
save lies in the clock tree, which an ECO cannot rebuild (specification
section 14). It is built in `build/r12` by the stage scripts of `flow/r12`
and the hooks of `tools/hooks_r12.tcl`, which the stages of releases 1.0 and
1.1 never read, and `make check` shows that the final DEFs of both earlier
releases keep the checksums of run 39.

The breakdown of release 1.1 (run 40, `runs/power_breakdown.rst`) put the
clock tree first: 15.4 mW of tree buffers, 4.1 mW of leaf gates and 3.2 mW of
clock pins out of 58.73 mW. Release 1.1 bounded the tree to 25 ps of skew and
aimed at 60 ps of slew at the registers, which cost padding between gated and
ungated branches and leaf clusters of about 11 registers. Release 1.2 builds
the tree with a 40 ps skew bound and a 66 ps slew aim at SS, which leaves
1,892 `clk_core` buffers instead of 3,243 and about 31 ps less insertion
delay. A new arrival stage then puts two SLVT buffers in front of each tree,
so that the mean register arrival of `clk_core` and `clk_host` stays within
3.5 ps of release 1.1 at SS, TT and FF, and a parent balanced to release 1.1
needs no change. The other levers of run 41 (`runs/release_1_2_levers.rst`)
were not taken: a higher threshold voltage in the lower tree levels saves up
to 1.4 mW more but slows the tree far more at SS than at FF, so no delay at
the pin can hold the arrival at all three corners, and placement priced by
power saves 0.6 mW more but leaves more cells than release 1.1.

The releases compare as listed below. Power comes from `make eco_power` and
`make r12_power` in the same build (the patched workload at TT over the steady
window, activity of the routed netlist without delays, so glitch power is
modeled in neither). The layout, clock and power figures of release 1.2
come from run 42, the layout of commit 75b9759, which run 43 judged and runs
44 and 45 rebuilt byte for byte from a clean checkout. Sign-off figures come
from run 43 (release 1.2), which run 45 repeated with the release bars, and
run 39 (release 1.1).

| Figure | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|
| Standard-cell power, full load | 58.73 mW | 55.67 mW (-5.2%) | at most 52.9 mW: **missed, open** |
| Idle, share of full load | 7.18 mW, 12.2% | 6.16 mW, 11.1% | at most 15%, no more mW: met |
| Partial load, share of full load | 10.43 mW, 17.8% | 9.32 mW, 16.7% | at most 35%, no more mW: met |
| Mean register arrival `clk_core`, SS / TT / FF | 301.5 / 230.1 / 191.6 ps | 300.1 / 229.0 / 190.9 ps | within 5 ps: met |
| Mean register arrival `clk_host`, SS / TT / FF | 150.4 / 116.7 / 99.1 ps | 153.9 / 116.5 / 96.0 ps | within 5 ps: met |
| Setup at SS, sign-off, functional | +15.6 ps | +16.6 ps (run 43) | at least +10 ps: met |
| Hold at FF, sign-off, both modes | +7.1 ps | +7.0 ps (run 43) | at least +5 ps: met |
| Routed standard cells; cell area | 123,372; 19,918.9 um2 | 122,495; 19,698.5 um2 | no more: met |
| Static IR drop, VDD / VSS | 2.05% / 1.83% | 1.58% / 1.48% (run 43) | at most 2.4%: met |
| SLVT share | 18.4% (release 1.0) | 13.3% | at most 32%: met |
| Clock tree slew, SS / TT / FF | 64.3 / 56.1 / 57.0 ps | 64.7 / 51.5 / 47.4 ps | at most 70 ps: met |
| Port registers about the mean, SS, sign-off | 20.8 ps | 19.9 ps (run 43) | within 32 ps: met |
| Clock-pin slew at TT, sign-off | 38.2 ps | 42.4 ps (run 43) | at most 60 ps: met |
| Clock network power, full load | 23.03 mW | 20.32 mW | |
| Trunk / branch buffers | 4.05 / 7.85 mW | 3.07 / 6.88 mW | |
| Leaf gates / leaf buffers | 4.10 / 3.49 mW | 4.63 / 2.18 mW | |
| Sequential / combinational | 21.51 / 14.18 mW | 21.47 / 13.88 mW | |
| Clock tree buffers (cells) | 3,438 | 1,953, and 4 arrival buffers | |
| Slew and load buffers | 6,793 | 7,173 | |
| Hold cells, capture / scan / SRAM / other | 3,018 / 3,110 / 471 / 604 | 2,375 / 3,761 / 353 / 543 | |
| Setup repair buffers / logic | 1,367 / 626 | 1,166 / 1,266 | |
| Sign-off | SIGNOFF PASS, release bars (run 39) | SIGNOFF PASS, release bars, 30 checks (run 45); figures recorded in run 43 | SIGNOFF PASS, release bars: met |

The gating share, the SRAM enables and the 16 scan chains are those of the
release 1.1 netlist, which release 1.2 keeps. The chains keep the order of
the placement stitch, and `make r12_scan_shift` shifts the routed netlist
through the chain list traced on the routed DEF.

Each release is built from this repository:

- Release 1.2: `make r12` (which makes the reference synthesis of release
  1.1 first), `make r12_equiv`, `make r12_power`,
  `make r12_views` and `make r12_check_views`; `make signoff` builds all three
  releases, runs every check and the whole sign-off of release 1.2
  (`signoff/ptpm_r12.toml`).

## Release 1.1

Release 1.0 took the lane set from hash bits 9 to 2 at two lanes, so hash
bit 1 was unused and a master's Sync n + 2 replaced the entry of Sync n. A
port that lagged by more than two Sync intervals then lost its residence
results, and those of the ports downstream of it, without a count. Release
1.1 takes the set as {h[9] ^ h[1], h[8:2]}, so one source's sequenceIds meet
only 451 or more apart. The change is one function of the crossbar, and the
table size is unchanged.

![ECO cells (red) and their wires (blue) over the release 1.0 layout](runs/eco_layout.png)

The RTL, model, testbench and cases of release 1.0 stay as they are. Every
change to them is a patch in `eco/` that `make eco_source` applies to a copy
in `build/eco/src`. The layout change is a set of scripted stages on the
routed release 1.0 database before fillers (specification section 13): it
adds a ten-cell XOR tree of hash bit 1 beside each port's queue head register
and an XNOR fold in front of bit 7 of the port's set register, 44 cells in
all, and moves, removes or resizes none. The router took up 92 touched nets
and rerouted 18 more beside them. Two directed cases in the pairing run, a
port five Sync intervals late and a port whose Follow_Ups alone are late,
fail on the release 1.0 RTL and pass on release 1.1 (run 36,
`runs/eco_function.rst`).

The releases compare as listed below. The rows from `make power` play the
patched workload on both layouts (`make eco_power_base` and `make eco_power`
on the layout of run 37), because its keys are planned apart under either
release. Sign-off's power and IR rows play each release's own workload.

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Routed cells, cell area | 123,328, 19,911.2 um2 | 123,372, 19,918.9 um2 |
| Setup at SS, sign-off | +15.6 ps (run 33) | +15.6 ps (run 39) |
| Hold at FF, sign-off | +7.1 ps (run 33) | +7.1 ps (run 39) |
| Full-load power, TT (`make power`) | 110.60 mW (58.73 + 51.87) | 110.83 mW (58.73 + 52.11) |
| Idle power, TT | 10.28 mW | 10.28 mW |
| Partial-load power, TT | 13.67 mW | 13.67 mW |
| Power in sign-off's IR model | 148.81 mW (run 33) | 149.12 mW (run 39) |
| Static IR drop, VDD / VSS | 2.05% / 1.84% (run 33) | 2.05% / 1.83% (run 39) |
| `clk_core` insertion delay, SS | 291.6 to 329.1 ps | 291.7 to 329.2 ps |
| ECO size | | 44 cells added, 0 removed, 0 resized, 0 moved, 110 nets rerouted |

Each release is built from this repository:

- Release 1.1: `make eco_layout` (the ECO stages, which first rebuild the
  release 1.0 routed database), `make eco_function`, `make eco_views` and
  `make eco_check_views`; `make signoff` runs every check and the whole
  sign-off of release 1.1.
- Release 1.0: `make gds`, `make views`; `make signoff_1.0` runs every check
  and the whole sign-off of release 1.0.

## Release 1.0

Release 1.0 holds the frozen RTL of commit c9866ec and the layout of commit
f2e74a7: the M8 and M9 mesh of 2 um straps with VDD and VSS alternating every
5 um, the SLVT clock tree, and the full-load power window of the testbench.
Commit 6afac47 is the one that run 33 checked out and signed off, with setup
+15.6 ps at SS, hold +7.1 ps at FF, 148.81 mW in sign-off's IR model and
2.05% / 1.84% IR drop (`runs/signoff_full_load.rst`). Its files are unchanged
since, and make still builds its final DEF byte for byte (run 39).

`make views` builds the hand-off views from a routed database (`make
eco_views` for release 1.1): GDS, LEF, Liberty timing models at SS, TT and
FF, netlist, SPEF, and the constraints of both modes in plain SDC with every
delay resolved. `make check_views` checks them against the block's own
timing. The integration notes (`doc/integration.rst`) give pins, clocks and
their insertion delay, port budgets, resets, modes and test pins, the bump
places that the IR result needs, and the power of the three workloads, for
both releases.

Known limits of both releases:

- The SRAMs have typical-only timing views and no layout, so figures through
  them are estimates.
- Sign-off's DRC check draws 126 of the die's 630 windows, also with the
  release bars; windows outside the draw were not checked.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and about
  123,300 routed cells against the estimate of about 86,000 (specification
  section 6.5).
- The capture inputs carry 3,018 hold cells (0.359 mW at full load), the cost
  of the 0 ps minimum input delay on the capture buses.
- With consecutive sequenceIds from several sources, keys of different
  sources still share lane sets, and the model's loss estimate of section
  2.4 of the specification stands for both releases.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ptpm.sv` |
| `tb/` | self-checking testbench and the project's own macro and clock-gate models |
| `model/` | Python reference model, test-case generator, Murphi models |
| `eco/` | release 1.1 patches of RTL, model, testbench and cases, and its design file |
| `tests/cases/` | generated test cases read by the testbench |
| `constraints/` | SDC for the `func` and `shift` modes, as sign-off reads them |
| `flow/` | one OpenROAD Tcl script per layout stage, views and reports; `flow/r12/` holds the stages of release 1.2 |
| `tools/` | synthesis script, tool commands and tool versions |
| `signoff/` | sign-off configurations of the three releases, locked limits, open items, release DEF checksums |
| `scripts/` | the project's own checks and pictures |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures, recorded figures |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenSTA, Verilator,
Python 3 and the sign-off command `signoff`. Only a `SIGNOFF PASS` from
`signoff run signoff/ptpm_r12.toml` (release 1.2), `signoff run
signoff/ptpm_eco.toml` (release 1.1) or `signoff run signoff/ptpm.toml`
(release 1.0) counts as signed off.

## Test command

```
make check
```

It runs `scripts/check.sh`, which prints one verdict a step and a closing
count. The steps are the model's self-checks, a comparison of the committed
test cases with a fresh generation, the flow at full size through routing,
the repair stage and the GDS, then release 1.1 on a patched copy: its model
self-test, case freshness check and `signoff run signoff/ptpm_eco.toml --only
lock,design,bench,coverage,mutants` (`make eco_function`) and the ECO stages
on the routed release 1.0 database to a GDS (`make eco_layout`). Then come
`signoff run signoff/ptpm.toml --only lock,design,bench,coverage,mutants`, the
four-state simulation of the reset runs, the SRAM enable checks, the
equivalence proof of the routed netlist, the floorplan, scan-chain and
scan-enable checks of the placed and routed DEFs, placed, clock-tree and
routed slack and the router's violations against `signoff/pending`, the
clock tree slew at every corner in both modes, the bump feed points, the
hand-off views and their check against the block's timing, the workload
power ratios, the scan shift simulation of the placed netlist, the
clock-gating and SLVT shares, sign-off's early check of the placed DEF, and
for release 1.1 the equivalence proofs of the ECO netlist before placement
and of its routed netlist, its routed slack, router violations and clock
tree slew. Release 1.2 follows: its layout through routing, the arrival
stage and the GDS (`make r12`), the checksums of the release 1.0 and 1.1
final DEFs against run 39 and their self-test, the equivalence proof of its
routed netlist, its floorplan and routed chain checks bounded from above,
the scan shift of its routed netlist, its routed slack and router counts,
its clock tree slew, its views and their check, its clock arrival and macro
places against release 1.1 with their self-tests, the power of both
releases in the same build and the release 1.2 targets against release 1.1,
and its SLVT share. A step that fails while `signoff/pending` lists it as
`check:NAME` with a reason counts as open, and a target that misses while
listed as `release-1.2:NAME` is shown as open; both still run and print.
A full run from a fresh clone with an empty HOME took 40 minutes on 15
cores at commit a726fee, before the release 1.2 steps were added; those
steps were not timed apart.
`make model` runs the Murphi models outside CI (about four minutes).

`make signoff` runs the same steps from a clean checkout and, once the
three layouts are built, the whole sign-off run `signoff run
signoff/ptpm_r12.toml -j 5` beside them in place of the release 1.1 subset
run, and passes only on its `SIGNOFF PASS` line. `make signoff_1.1` and
`make signoff_1.0` do the same with the configurations of the earlier
releases. `SIGNOFF_ARGS=--release` adds the
release bars. A run takes one and a half to two hours (7,101 s for run 39, 6,108 s for
run 45) and up to 30 GB of memory.

## Closed and open

Closed in release 1.2: the power breakdown of release 1.1 by clock class,
unit and added kind (run 40), the lever trials (run 41), a layout of the
release 1.1 netlist in its own folder with its own stage scripts and hooks,
a clock tree of 1,892 buffers in place of 3,243, the arrival stage that
holds the mean register arrival of both clocks within 3.5 ps of release 1.1
at SS, TT and FF, the checksums of the release 1.0 and 1.1 DEFs in every
landing check, the macro places against release 1.1, the equivalence proof
and scan shift of the routed netlist, the views and the integration notes of
release 1.2, review rows PR-1 to PR-5, and the whole sign-off of release 1.2
with its figures recorded (run 43): setup +16.6 ps at SS, hold +7.0 ps at
FF, 146.05 mW in sign-off's IR model and 1.58% / 1.48% IR drop, and the
release run of `make signoff` with the release bars, `SIGNOFF PASS` in run 45
at commit 8a96bbd.

Closed in release 1.1: the set fold of hash bit 1 as patches on a copy, one
set function in the model for both releases with the planner and order
checks under both, two directed cases of a lagging port that fail on release
1.0 and pass on 1.1, the model's loss-rate estimate for both set functions,
the ECO stages on the routed release 1.0 database with both equivalence
proofs, a separate sign-off configuration with a frozen table, the views and
their check on the ECO database, and the whole sign-off: `make signoff` with
`SIGNOFF PASS` and the release bars in run 39, its record check comparing
the figures that run 38 recorded in `runs/signoff.csv`. Release 1.0 stays
closed as before: specification and interface, design review, reference
model and both Murphi models, frozen RTL, testbench, constraints, flow,
grid, power and IR at full load, hand-off views, and its whole sign-off
(run 33, `make signoff` at commit 6afac47, which `make signoff_1.0` now
runs; that target was not run again since).

Open:

- Release 1.2 spends 55.67 mW of standard-cell power at full load against
  the target of 52.9 mW, 5.2% under release 1.1 where 10% is asked. Three
  kinds of lever were tried (run 41): the tree's bounds and placement priced
  by power, a higher threshold voltage in the lower tree levels, which cannot
  hold the arrival of release 1.1 at all three corners, and recovery of spare
  setup slack in the logic, which found none. The rest lies in the registers
  (21.5 mW), the logic (13.9 mW) and a tree held to the arrival of release
  1.1. The target stands in `signoff/pending`.
- The release 1.2 slow timing model gives `rpt_tvalid` a late
  clock-to-output 3.3 ps short of the block's, over the views check's 3 ps
  model tolerance, because its rise table has no load point between 2.88 and
  11.52 fF. The port keeps 1,590 ps of setup slack. The step stands in
  `signoff/pending` as a listed miss.
- In release 1.2 the capture inputs keep +8.0 ps of hold at FF in the
  block's own timing with the hand-off constraints, against +13.8 ps in
  release 1.1, and the timing models' earliest `clk_core` pin comes 10 to
  12 ps later. The mean arrival that the parent balances to is held within
  3.5 ps.
- Glitch power is modeled in neither release's figures, since the gate-level
  activity runs have no delays. The repairs after the new tree size the logic
  of release 1.2 differently, by an amount of glitch power that was not
  measured.
- Hold at the fast corner is met by +7.1 ps in release 1.1 and +7.0 ps in
  release 1.2, the smallest margin of the block. The VDD drop stands at
  2.05% in release 1.1, at a trunk clock buffer beside lane 1, and at 1.58%
  in release 1.2.
- With consecutive sequenceIds from several sources and ports that lag,
  keys of different sources still share lane sets: with four sources and a
  lag of up to 64 record slots the model estimates 4,560 evictions and 3,255
  silent replacements per million events in release 1.1. The table size is
  unchanged in this release.
- Sign-off's RTL check rests 49 of 88,804 compare points (the percentile
  adder) on random runs in release 1.0; the project's own equivalence
  proofs cover them in full. Its first RTL reader needs more than the
  machine's free memory and is stopped on every whole run, so the check
  passes on its second reader.
- Sign-off's DRC check runs the deck on a draw of 126 of the die's 630
  windows; windows outside the draw were not checked on either layout.
- The SRAMs have typical-only timing views and no layout, so paths, power
  and IR through them are estimates.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and about
  123,300 routed cells against the estimate of about 86,000 (specification
  section 6.5).
- The plain timer of the views check cannot time shift mode, because it
  passes no edge through a clock gate whose test enable is held, so shift
  timing is checked in the router alone.
- On release 1.0 the patched testbench's drops run also fails, because its
  burst keys are chosen by the release 1.1 set and meet in pairs under 1.0;
  only the workload is planned for both releases.
