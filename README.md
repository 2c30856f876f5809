# Spoonbill-PTPM

Spoonbill-PTPM is the PTP monitoring probe engine of a 400GbE network timing
analyzer. It watches four timestamped 256-bit capture buses, finds IEEE 1588
event and general messages over Ethernet, UDP/IPv4 and UDP/IPv6, pairs them in
hashed match lanes, and keeps statistics and histograms of residence-time
error, time error, mean path delay and asymmetry for eight streams. A host
configures it and reads reports over two 64-bit AXI4-Stream interfaces on an
asynchronous clock. The block is one flat level, `ptpm`, on ASAP7 at
1.5625 GHz.

![Release 1.3 routed layout, registers coloured by unit](runs/layout_r13.png)

**Release 1.3: three port faults mended in the RTL and a new layout under a
denser mesh for one shared bump array, `SIGNOFF PASS` with the release bars
in run 50 at commit 1b9d39e.** The abort word of a
report cut by a reset now keeps no bytes (`rpt_tkeep` = 8'h00), so no
complete report can look like a cut one; a configuration packet cut by a core
reset gets one status 3 report after its `tlast`; and a register write that
gives a domain slot another domain, or changes its valid bit, clears that
slot's d_ms at every port. Sign-off's IR check is fed from one bump array of
50 um pitch with VDD and VSS alternating from site to site, 14 bumps a rail,
all over the die, and meets 2.4% with M8 and M9 straps every 6 um a rail.
The figures of this page come from the layout of run 48 (layout scripts of
commit b7af618, RTL and testbench patches of commits 6b4da83 and fa6a914),
which run 49 judged whole and recorded (`signoff run signoff/ptpm_r13.toml
--record -j 6`, 29 checks passed). Run 50 is `SIGNOFF_ARGS=--release make
signoff` from a clean checkout of commit 1b9d39e with an empty build folder
(7,719 s): it rebuilt the release 1.0 and 1.2 DEFs byte for byte and the
release 1.3 DEF as in the working build, its landing steps ended with 57
passed, 1 open as listed and 0 failed, and the whole sign-off of release 1.3
passed 29 checks with the release bars, its record check comparing the
figures of run 49 (`runs/release_1_3.rst`).

Releases 1.0 (run 33, commit 6afac47), 1.1 (run 39, commit fc5cb34) and 1.2
(run 45, commit 8a96bbd) were signed off with the release bars. Their IR
figures rest on a bump plan of two separate 50 um arrays, one a rail, that
feeds each rail from a bump every 35.4 um, some of them off the die; under
the shared array the release 1.2 layout drops 2.38% on VDD and 2.83% on VSS
(run 46), so those releases do not show an IR margin under the
requirement's bumps. The outline is that of release 1.0: core 340.74 x
170.37 um, die 342.90 x 172.53 um (59,160.5 um2).

## Targets and results

The targets of the specification and what the runs measured on release 1.3
are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 640 ps | 0 ps | +22.1 ps (sign-off, functional mode); +17.8 ps in the flow's report | run 49, run 48 |
| Hold at FF | 0 ps | +6.3 ps (sign-off, both modes); +6.6 ps in the flow's report | run 49, run 48 |
| Router violations | 0 | 0 after repair and after the arrival stage; sign-off's routing and DRC checks pass | runs 48 and 49 |
| Frozen release 1.2 layout | pins, pin order, outline unchanged | 0 changes to each | run 49 |
| Full-load event rate | at least 1,350 M/s | 1,350.4 M/s with planned keys (see below) | bench `workload`, run 49 |
| Dropped events at full load | 0 | 0 with planned keys | bench `workload`, run 49 |
| Size | about 86,000 placed cells | 103,454 synthesized with the 24 macros, 124,550 routed (two lanes) | run 48 |
| SRAM macros | 28 planned | 24 (two lanes) | `runs/trial_synthesis.rst` |
| Starting utilization, outline | 62%, 2:1 | 62.0% at the freeze; core 340.74 x 170.37 um, die 342.90 x 172.53 um | freeze synthesis |
| SLVT share | at most 32% | 16.2% of routed cells | `scripts/slvt_share.py`, run 48 |
| Flip-flops behind clock gates | at least 92% | 97.5% (27,640 of 28,342) | `scripts/gating_share.py`, run 48 |
| Scan chains | 16, none crossing a clock | 15 x 1,844 and 1 x 670 flip-flops; the routed netlist shifts through each | `make r13_scan_shift`, run 48 |
| Clock-pin slew at TT | at most 60 ps | 41.8 ps worst (sign-off's clocks check) | run 49 |
| Clock tree slew, every tree pin, both modes | at most 70 ps at each corner | 67.1 ps at SS, 58.9 ps at TT, 56.7 ps at FF | `make r13_clocks`, run 48 |
| Port registers about the mean arrival | within 32 ps | 25.0 ps at SS, 1,451 registers (sign-off) | run 49 |
| Mean register arrival against release 1.2 | within 5 ps | `clk_core` 301.6 / 229.1 / 189.6 ps, `clk_host` 153.4 / 115.9 / 95.4 ps at SS / TT / FF, at most 1.5 ps from release 1.2 | `make compare_clocks`, run 48 |
| SRAM enables only on access | none in idle | none in the idle window; every access has a known address | `make sram_enables` |
| Standard-cell power, idle / partial load | 15% / 35% of full load | 11.2% / 16.7% (6.33 and 9.45 mW against 56.71 mW, TT) | `make r13_power`, run 48 |
| Power at full load, TT | reported | 108.86 mW in the steady full-load window: 56.71 mW standard cells, 52.14 mW macro Liberty power; 147.15 mW in sign-off's IR model, which adds the macros' access power | `make r13_power`, run 48; run 49 |
| Static IR drop at full load | at most 2.4% per rail | 1.74% VDD, 2.00% VSS, fed at 14 bumps a rail of one 50 um array | runs 48 and 49 |
| Bench on RTL and gate-level netlists | every run passes | 11 of 11 runs on the RTL; 22 of 22 on the synthesized and routed netlists, random and all-ones starts | run 49 |
| Equivalence | proven | routed netlist equal to the reference synthesis register by register, and that to the RTL (`make r13_equiv`); sign-off's equiv and RTL checks pass, the RTL check with 44 of 88,816 compare points on random runs | run 48, run 49 |
| Line and branch coverage | 90% | 98.5% lines, 98.5% branches | run 49 |
| Mutants caught, all / control | 85% / 70% | 30 of 30, 20 of 20 | run 49 |
| Hand-off views | readable without the sign-off installation, equal to the block's timing | plain SDC; slack per group and port within 2 ps in a fresh timer, models within 3 ps at nine probed ports, 1,668 ports, 0 failures | `make r13_check_views`, run 48 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 29 checks pass, 5 have nothing to judge (the lock check only in the clean checkout, which lies outside the project's folder; run 49 passed it) | run 50, run 49 |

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

## Release 1.3

Three faults at the ports gave a wrong or lost answer to legal input at the
rated clocks. Release 1.3 mends each in the RTL, as further patches in
`eco/r13/` that `make r13_source` applies to the patched copy of release 1.1
in `build/r13/src`; the frozen RTL, testbench and cases and the release 1.1
patches are unchanged.

| Fault in release 1.2 | Mend | Directed test |
|---|---|---|
| The abort word that closes a cut report was sent with `rpt_tkeep` = 8'hFF, so a register read of -1 cut after its header looked like a complete read of -1 | the abort word is sent with `rpt_tkeep` = 8'h00, which no complete report carries; a host discards a report whose last word keeps no bytes (interface section 4.3) | `minus_one_read`, reset_core run |
| A packet cut by a core reset was answered before its rest had been discarded, and again after a second core reset during the discard | the status 3 report waits until the discard has taken the packet's `tlast` (specification section 4.2) | `cut_packet_report`, reset_core run |
| A domain slot given to another domain kept the old domain's d_ms | a write of register 0x0002 that changes a slot's domainNumber or valid bit clears that slot's d_ms at every port (specification section 2.7) | `slot_reuse`, pairing run |

Each test plays the input sequence of its fault. On the release 1.2 RTL
(`make r13_bench_release12`) each fails on a line that names it, for example
`minus_one_read: the complete read of -1 and the read cut after its header
are alike`, `cut_packet_report: 2 report words before the packet's tlast`
and `slot_reuse no_path of domain 121: got 0000000000000000, expected
0000000000000004`; on release 1.3 all eleven runs of the bench pass. The
testbench's own rule for cut reports follows the new mark.

The layout is a new run of the release 1.2 stage scripts on the reference
synthesis of the patched RTL in `build/r13`, with one script of its own,
`flow/r13/grid.tcl`. With one bump array of 50 um pitch shared by both rails,
each rail has a bump every 70.7 um, and the release 1.2 mesh dropped 2.43% on
VDD and 2.90% on VSS on this layout (run 47), in the queue row on the south
edge where a rail has a bump every 100 um. M8 and M9 straps of 2 um every
6 um a rail, in place of every 10 um, bring the drop to 1.74% and 2.00%
(run 48). Integration notes section 7.1 gives the bump places.

The releases compare as listed below. Power comes from `make r12_power` and
`make r13_power` (the workload of each release's copy at TT over the steady
window, activity of the routed netlist without delays, so glitch power is
modeled in neither). Sign-off figures come from run 43 (release 1.2) and
run 49 (release 1.3).

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Synthesized cells | 103,285 | 103,454 |
| Routed standard cells; cell area | 122,495; 19,698.5 um2 | 124,550; 19,953.2 um2 |
| Setup at SS, flow / sign-off | +11.6 ps / +16.6 ps | +17.8 ps / +22.1 ps |
| Hold at FF, flow / sign-off | +8.6 ps / +7.0 ps | +6.6 ps / +6.3 ps |
| Standard-cell power, full load / idle / partial, TT | 55.67 / 6.16 / 9.32 mW | 56.71 / 6.33 / 9.45 mW |
| Power in sign-off's IR model | 146.05 mW | 147.15 mW |
| Bump plan | two arrays, 28 bumps a rail, 7 of them off the die | one array, 14 bumps a rail, all over the die |
| M8 and M9 mesh | 2 um every 10 um a rail | 2 um every 6 um a rail |
| Static IR drop, VDD / VSS, one shared array | 2.38% / 2.83% (run 46) | 1.74% / 2.00% (runs 48 and 49) |
| SLVT share | 13.3% | 16.2% |
| Clock tree slew, SS / TT / FF | 64.7 / 51.5 / 47.4 ps | 67.1 / 58.9 / 56.7 ps |
| Capture-input hold at FF, views check | +8.0 ps | +14.5 ps |
| Port registers about the mean, SS, sign-off | 19.9 ps | 25.0 ps |
| Clock-pin slew at TT, sign-off | 42.4 ps | 41.8 ps |
| Wire length | 1,082,620 um | 1,109,816 um |
| Views check | one listed arc (slow model, `rpt_tvalid`) | 1,668 ports, 0 failures |

Release 1.3 has no power target of its own. Its standard cells spend
1.04 mW more than release 1.2 at full load. Its layout holds 2,055 more cells
and 2.9 points more SLVT cells, and its power was not broken down.

## Earlier releases

Release 1.2 (run 45, commit 8a96bbd) is a new layout of the release 1.1
netlist with a clock tree of 1,892 `clk_core` buffers in place of 3,243 and
an arrival stage that holds the mean register arrival of release 1.1. Its
standard-cell power at full load is 55.67 mW against 58.73 mW, 5.2% less
where 10% was its target, which stays open in `signoff/pending` after three
kinds of lever (run 41, `runs/release_1_2_levers.rst`). Its stage scripts in
`flow/r12` are those that release 1.3 runs, and its final DEF is the frozen
reference of release 1.3 (`runs/release_1_2.rst`).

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

- Release 1.3: `make r13` (which makes the patched copy and its reference
  synthesis first), `make r13_function`, `make r13_equiv`, `make r13_power`,
  `make r13_views` and `make r13_check_views`; `make signoff` builds
  releases 1.0, 1.2 and 1.3, runs every check and the whole sign-off of
  release 1.3 (`signoff/ptpm_r13.toml`).
- Release 1.2: `make r12`, `make r12_equiv`, `make r12_views`, `make
  r12_check_views`; `make signoff_1.2` runs every check with the whole
  sign-off of release 1.2.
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
  124,500 routed cells against the estimate of about 86,000 (specification
  section 6.5).
- The capture inputs carry about 3,000 hold cells, the cost of the 0 ps
  minimum input delay on the capture buses.
- With consecutive sequenceIds from several sources, keys of different
  sources still share lane sets, and the model's loss estimate of section
  2.4 of the specification stands.
- A host that holds `rpt_tready` low while a status 3 report waits, and
  opens a second packet that a core reset also cuts, gets one status 3
  report for both packets, with the first packet's opcode and tag. The cut
  report has one pending place, and no test plays this order.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ptpm.sv` (the frozen RTL of release 1.0) |
| `tb/` | self-checking testbench and the project's own macro and clock-gate models |
| `model/` | Python reference model, test-case generator, Murphi models |
| `eco/` | release 1.1 patches of RTL, model, testbench and cases, and its design file; `eco/r13/` holds the release 1.3 patches and design file |
| `tests/cases/` | generated test cases read by the testbench |
| `constraints/` | SDC for the `func` and `shift` modes, as sign-off reads them |
| `flow/` | one OpenROAD Tcl script per layout stage, views and reports; `flow/r12/` holds the stages of releases 1.2 and 1.3, and `flow/r13/` the release 1.3 grid |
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
`signoff run signoff/ptpm_r13.toml` (release 1.3), `signoff run
signoff/ptpm_r12.toml` (release 1.2), `signoff run signoff/ptpm_eco.toml`
(release 1.1) or `signoff run signoff/ptpm.toml` (release 1.0) counts as
signed off.

## Test command

```
make check
```

It runs `scripts/check.sh`, which prints one verdict a step and a closing
count. The steps are the model's self-checks, a comparison of the committed
test cases with a fresh generation, the release 1.0 flow at full size through
routing, the repair stage and the GDS, the model self-test and case freshness
check of the release 1.1 copy, the release 1.2 layout (`make r12`), release
1.3 on its copy (`signoff run signoff/ptpm_r13.toml --only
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
clock tree slew, its views check with its one listed arc, SLVT share), and
then those of release 1.3: the equivalence proof of its routed netlist, the
four-state runs of its RTL and testbench, its floorplan and chain checks,
scan shift, placed, clock-tree and routed slack, router counts after repair
and after the arrival stage, clock tree slew, the bump feed points of its
sign-off configuration, its views and their check, its power ratios, gating
and SLVT shares, sign-off's early check, and its clock arrival and macro
places against release 1.2 with their self-tests. A step listed in
`signoff/pending` as `check:NAME` counts as open only when its check exits
with 3, which it gives when the listed item alone fails; any other failure of
a listed step fails. The release 1.1 ECO layout and its checks are not run
(see "Earlier releases"), and neither are the release 1.1 sign-off subset
and the release 1.2 power targets against release 1.1. A run of
`.ci/run` from a fresh clone of commit 1b9d39e with an empty HOME ended with
56 passed, 1 open and 0 failed in 74 minutes on 15 cores, at a lower
priority beside the release run of run 50 for its first hour.
`make model` runs the Murphi models outside CI (about four minutes).

`make signoff` runs the same steps from a clean checkout and, once the
layouts are built, the whole sign-off run `signoff run
signoff/ptpm_r13.toml -j 5` beside them in place of the release 1.3 subset
run, and passes only on its `SIGNOFF PASS` line. `make signoff_1.2` and
`make signoff_1.0` do the same with the configurations of those releases.
`SIGNOFF_ARGS=--release` adds the release bars. A run takes one and a half
to two hours and up to 30 GB of memory.

## Closed and open

Closed in release 1.3: the three port mends as patches on a copy, with a
directed test each that fails on the release 1.2 RTL and passes on release
1.3; the documents' rules for the cut report's mark, the cut packet's one
report and the slot write's d_ms clear; one shared bump array of 50 um pitch
with only the bumps over the die, and a mesh that meets 2.4% from it; a new
layout with its own sign-off configuration, frozen against the release 1.2
pins, pin order and outline; the equivalence proofs, views and their check
with no failure; the views check of release 1.2 now names its one listed arc
and fails on any other failure; and the whole sign-off of release 1.3 with its figures recorded (run 49):
setup +22.1 ps at SS, hold +6.3 ps at FF, 147.15 mW in sign-off's IR model
and 1.74% / 2.00% IR drop, and the release run of `make signoff` with the
release bars, `SIGNOFF PASS` in run 50 at commit 1b9d39e.

Open:

- Release 1.2's standard-cell power at full load, 55.67 mW against its
  target of 52.9 mW, stays open in `signoff/pending` after three kinds of
  lever (run 41); release 1.3 spends 56.71 mW and has no power target.
- The release 1.2 slow timing model gives `rpt_tvalid` a late
  clock-to-output of 346.47 ps against the block's 349.80 ps, over the views
  check's 3 ps model tolerance, because its rise table has no load point
  between 2.88 and 11.52 fF. That arc alone stands in `signoff/pending`.
  The release 1.3 models pass.
- The IR figures of releases 1.0 to 1.2 rest on two bump arrays that feed
  more than one 50 um array can; under the shared array the release 1.2
  layout fails at 2.83% on VSS (run 46). Those releases were not laid out
  again.
- Hold at the fast corner is the smallest margin: +6.3 ps in sign-off for
  release 1.3. The VSS drop of 2.00% in the queue row is the closest IR
  figure to its limit.
- Glitch power is modeled in no release's figures, since the gate-level
  activity runs have no delays.
- With consecutive sequenceIds from several sources and ports that lag,
  keys of different sources still share lane sets (specification section
  2.4).
- A second cut packet whose report must wait behind the first one's status 3
  report shares that report (see the known limits above).
- Sign-off's RTL check rests a few of 88,804 compare points (the percentile
  adder) on random runs; the project's own equivalence proofs cover them in
  full. Its first RTL reader needs more than the machine's free memory and
  is stopped on every whole run, so the check passes on its second reader.
- Sign-off's DRC check runs the deck on a draw of 126 of the die's 630
  windows; windows outside the draw were not checked.
- The SRAMs have typical-only timing views and no layout, so paths, power
  and IR through them are estimates.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and about
  124,500 routed cells against the estimate of about 86,000 (specification
  section 6.5).
- The plain timer of the views check cannot time shift mode, because it
  passes no edge through a clock gate whose test enable is held, so shift
  timing is checked in the router alone.
