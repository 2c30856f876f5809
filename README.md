# Spoonbill-PTPM

Spoonbill-PTPM is the PTP monitoring probe engine of a 400GbE network timing
analyzer. It watches four timestamped 256-bit capture buses, finds IEEE 1588
event and general messages over Ethernet, UDP/IPv4 and UDP/IPv6, pairs them in
hashed match lanes, and keeps statistics and histograms of residence-time
error, time error, mean path delay and asymmetry for eight streams. A host
configures it and reads reports over two 64-bit AXI4-Stream interfaces on an
asynchronous clock. The block is one flat level, `ptpm`, on ASAP7 at
1.5625 GHz.

![Routed layout, registers coloured by unit](runs/layout.png)

**Status: signed off, `SIGNOFF PASS` with the release bars in run 23 at
commit d65c12d.** RTL freeze is declared at commit c9866ec with the outline
fixed (section 12 of the specification). The block is placed,
scan-stitched, clock-tree synthesized, routed, repaired on its extracted
wires and merged to a GDS, and its hand-off views build by `make views`. The
current layout is that of commit 374fa05 (run 22), whose SRAM clock gates
are ICGx5 cells so that every clock tree pin meets the tree's 70 ps slew
limit at the slow corner (`runs/clock_tree_slew.rst`). Run 23 is `make
signoff` from a clean checkout: the flow to the GDS, the project's own
checks and `signoff run signoff/ptpm.toml --release`, all passing
(`runs/signoff_release.rst`). Run 24, a whole run with `--record` on the
same checkout, passed too and wrote the recorded figures `runs/signoff.csv`.
The figures below come from that layout and run 23 unless a row names
another source; the items left open are listed at the end of this page.

## Targets and results

The targets of the specification and what the runs measured are listed
below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 640 ps | 0 ps | +12.1 ps (sign-off, functional mode); +10.1 ps in the flow's report | run 23, flow run 22 |
| Hold at FF | 0 ps | +6.5 ps (sign-off, both modes) | run 23 |
| Router violations | 0 | 0; sign-off's routing check passes | runs 22 and 23 |
| Full-load event rate | at least 1,350 M/s | 1,350.4 M/s | bench `workload` |
| Dropped events at full load | 0 | 0 | bench `workload` |
| Size | about 86,000 placed cells | 102,588 synthesized with the 24 macros, 127,569 routed (two lanes) | freeze synthesis, run 23 |
| SRAM macros | 28 planned | 24 (two lanes) | `runs/trial_synthesis.rst` |
| Starting utilization, outline | 62%, 2:1 | 62.0%; core 340.74 x 170.37 um, die 342.90 x 172.53 um (59,160.5 um2) | freeze synthesis |
| SLVT share | at most 32% | 12.7% of routed cells | `scripts/slvt_share.py`, run 22 |
| Flip-flops behind clock gates | at least 92% | 97.5% | `scripts/gating_share.py` |
| Scan chains | 16, none crossing a clock | 15 x 1,844 and 1 x 670 flip-flops, each shifts its pattern | `make scan_shift`, `scripts/check_floorplan.py --chains` |
| Clock-pin slew at TT | at most 60 ps | 38.9 ps worst (sign-off's clocks check) | run 23 |
| Clock tree slew, every tree pin, both modes | at most 70 ps at each corner | 66.4 ps at SS, 50.0 ps at TT, 46.5 ps at FF | `scripts/check_clocks.py`, run 22 |
| Port register skew, SS | within 32 ps of the mean | 13.9 ps | run 23 |
| SRAM enables only on access | none in idle | none in the idle window; every access has a known address | `make sram_enables` |
| Standard-cell power, idle / partial load | 15% / 35% of full load | 12.7% / 18.3% (7.55 and 10.86 mW against 59.33 mW, TT) | `make power`, run 22 |
| Power at full load, TT | reported | 82.43 mW, of which SRAMs 58.19 mW | run 23 |
| Static IR drop at full load | at most 2.4% | 2.15% VDD, 2.38% VSS, fed at 28 bumps a rail with access-rate macro power | run 23 |
| Bench on gate-level netlists | every run passes | 22 of 22, synthesized and routed netlists, random and all-ones starts | run 23 |
| Equivalence | proven | routed netlist equal to the synthesized one and to the RTL (`make equiv`); sign-off's equiv and RTL checks pass | run 23, CI |
| Line and branch coverage | 90% | 98.5% lines, 98.5% branches | run 23, CI |
| Mutants caught, all / control | 85% / 70% | 30 of 30, 20 of 20 | run 23, CI |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars: 29 checks pass, 5 have nothing to judge | run 23, `runs/signoff_release.rst` |

All timing and power figures rest on the SRAMs' typical-only views derated by
10%, so paths and power through the macros are estimates. The level is flat,
so there is no hierarchy to time flat.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `ptpm.sv` |
| `tb/` | self-checking testbench and the project's own macro and clock-gate models |
| `model/` | Python reference model, test-case generator, Murphi models |
| `tests/cases/` | generated test cases read by the testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | one OpenROAD Tcl script per layout stage |
| `tools/` | synthesis script, tool commands and tool versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture, report excerpts |

## Tools

The flow needs the installed synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Python 3
and the sign-off command `signoff`. Only a `SIGNOFF PASS` from `signoff run
signoff/ptpm.toml` counts as signed off.

## Test command

```
make check
```

It runs `scripts/check.sh`, which prints one verdict a step and a closing
count. The steps are the model's self-checks, a comparison of the committed
test cases with a fresh generation, `signoff run signoff/ptpm.toml --only
lock,design,bench,coverage,mutants`, the four-state simulation of the reset
runs, the SRAM enable checks, the flow at full size through routing, the
repair stage and the GDS, the equivalence proof of the routed netlist, the
floorplan, scan-chain and scan-enable checks of the placed and routed DEFs,
placed, clock-tree and routed slack and the router's violations against
`signoff/pending`, the clock tree slew at every corner in both modes, the
bump feed points, the hand-off views, the workload
power ratios, the scan shift simulation of the placed netlist, the
clock-gating and SLVT shares, and sign-off's early check of the placed DEF.
A full run from a fresh clone took 16 to 18 minutes on 15 cores. `make
model` runs the Murphi models outside CI (about four minutes).

`make signoff` runs the same steps from a clean checkout, with the whole
sign-off run `signoff run signoff/ptpm.toml -j 5` in place of its subset run,
and passes only on a `SIGNOFF PASS` line. `SIGNOFF_ARGS=--release` adds the
release bars. It takes about two hours and up to 30 GB of memory.

## Closed and open

Closed: the specification and interface, the design review table, the
reference model and both Murphi models, the frozen RTL with its 24 macros,
the testbench with eleven runs passing on RTL and gate-level netlists, both
constraint sets, the flow through scan stitching, the clock tree, routing and
the repair stage to a GDS with no router violation, the clock tree slew
check at every corner in both modes, the hand-off views (GDS, LEF, Liberty
for three corners, netlist, SPEF, SDC), the power of the three workloads,
the bump-fed IR drop, the equivalence proof of the routed netlist in CI, and
the whole sign-off: `make signoff` with `SIGNOFF PASS` and the release bars
on the layout of commit 374fa05 (run 23), and the figures of that layout
recorded by run 24. `signoff/pending` is empty.

Open:

- Margins are small in two places: the VSS drop is 2.38% against 2.4%, and
  hold at the fast corner is +6.5 ps. A parent that times the block flat
  may read its hold a few ps worse than the block's own timing does.
- Sign-off's RTL check rests 46 of 88,804 compare points (the percentile
  adder) on random runs; the project's own equivalence proof covers them in
  full. Its first RTL reader needs more than the machine's free memory and
  was stopped in each of runs 19 to 24, so the check passed on its second
  reader.
- Sign-off's DRC check runs the deck on a draw of 126 of the die's 630
  windows, also with the release bars. Run 23 used the default draw, and
  three further draws on the same GDS (`--only drc --seed 2`, `3` and `4`)
  passed; windows that none of the draws took were not checked.
- The SRAMs have typical-only timing views and no layout, so paths, power
  and IR through them are estimates.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and 127,569
  routed cells against the estimate of about 86,000 (run record "Trial
  synthesis").
