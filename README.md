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

**Status: signed off, `SIGNOFF PASS` in run 21 at commit 63844cf.** RTL freeze
is declared at commit c9866ec with the outline fixed (section 12 of the
specification). The block is placed, scan-stitched, clock-tree synthesized,
routed, repaired on its extracted wires and merged to a GDS, and its hand-off
views build by `make views`. The whole sign-off runs in both modes on the
layout of commit de909f6 are recorded in `runs/signoff_whole_frozen.rst` (run
19) and `runs/signoff_recorded.rst` (runs 20 and 21). Run 20, at commit
64cf695, wrote the recorded figures `runs/signoff.csv`; run 21, at commit
63844cf, is the sign-off run. The figures below come from that layout and
those runs unless a row names another source; the items left open are listed
at the end of this page.

## Targets and results

The targets of the specification and what the runs measured are listed
below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 640 ps | 0 ps | +15.1 ps (sign-off, functional mode); +13.3 ps in the flow's report | sign-off runs 19 to 21, flow run 18 |
| Hold at FF | 0 ps | +5.7 ps (sign-off, both modes) | runs 19 to 21 |
| Router violations | 0 | 0; sign-off's routing check passes | runs 19 to 21 |
| Full-load event rate | at least 1,350 M/s | 1,350.4 M/s | bench `workload` |
| Dropped events at full load | 0 | 0 | bench `workload` |
| Size | about 86,000 placed cells | 102,588 synthesized, 128,497 routed (two lanes) | freeze synthesis, run 18 |
| SRAM macros | 28 planned | 24 (two lanes) | `runs/trial_synthesis.rst` |
| Starting utilization, outline | 62%, 2:1 | 62.0%; core 340.74 x 170.37 um, die 342.90 x 172.53 um (59,160.5 um2) | freeze synthesis |
| SLVT share | at most 32% | 11.0% of routed cells | `scripts/slvt_share.py`, run 18 |
| Flip-flops behind clock gates | at least 92% | 97.5% | `scripts/gating_share.py` |
| Scan chains | 16, none crossing a clock | 15 x 1,844 and 1 x 670 flip-flops, each shifts its pattern | `make scan_shift`, `scripts/check_floorplan.py --chains` |
| Clock-pin slew at TT | at most 60 ps | 38.8 ps worst (sign-off's clocks check); 50.3 ps in the flow's clock report | run 20, run 18 |
| SRAM enables only on access | none in idle | none in the idle window; every access has a known address | `make sram_enables` |
| Standard-cell power, idle / partial load | 15% / 35% of full load | 12.7% / 18.3% (7.52 and 10.82 mW against 59.18 mW, TT) | `make power`, `runs/power_workloads.rst` |
| Static IR drop at full load | at most 2.4% | 2.15% VDD, 2.38% VSS, fed at 28 bumps a rail with access-rate macro power | runs 19 to 21 |
| Bench on gate-level netlists | every run passes | 22 of 22, synthesized and routed netlists, random and all-ones starts | runs 19 to 21 |
| Equivalence | proven | routed netlist equal to the synthesized one and to the RTL (`make equiv`); sign-off's equiv and RTL checks pass | runs 19 to 21, CI |
| Line and branch coverage | 90% | 98.5% lines, 98.5% branches | runs 20 and 21, CI |
| Mutants caught, all / control | 85% / 70% | 30 of 30, 20 of 20 (29 of 30 and 17 of 20 in run 19, on the bench before the four new tests) | runs 20 and 21, CI |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, 5 have nothing to judge; `runs/signoff.csv` from run 20 | run 21, `runs/signoff_recorded.rst` |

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
`signoff/pending`, the bump feed points, the hand-off views, the workload
power ratios, the scan shift simulation of the placed netlist, the
clock-gating and SLVT shares, and sign-off's early check of the placed DEF.
A full run from a fresh clone took 16 to 18 minutes on 15 cores. `make
model` runs the Murphi models outside CI (about four minutes), and the whole
sign-off run (`signoff run signoff/ptpm.toml`) takes 110 to 140
minutes with `-j 5` and up to 30 GB of memory.

## Closed and open

Closed: the specification and interface, the design review table, the
reference model and both Murphi models, the frozen RTL with its 24 macros,
the testbench with eleven runs passing on RTL and gate-level netlists, both
constraint sets, the flow through scan stitching, the clock tree, routing and
the repair stage to a GDS with no router violation, the hand-off views (GDS,
LEF, Liberty for three corners, netlist, SPEF, SDC), the power of the three
workloads, the bump-fed IR drop, the equivalence proof of the routed netlist
in CI, and the whole sign-off: `SIGNOFF PASS` on the layout of commit de909f6
(run 21, with the figures of run 20 recorded in `runs/signoff.csv`).
`signoff/pending` is empty.

Open:

- Margins are small in two places: the VSS drop is 2.38% against 2.4%, and
  hold at the fast corner is +5.7 ps. A parent that times the block flat
  may read its hold a few ps worse than the block's own timing does.
- Sign-off's RTL check rests 49 of 88,804 compare points (the percentile
  adder) on random runs; the project's own equivalence proof covers them in
  full. Its first RTL reader needs more than the machine's free memory and
  was stopped in each of runs 19 to 21, so the check passed on its second
  reader.
- Sign-off's DRC check runs the deck on a draw of 126 of the die's 630
  windows. Runs 20 and 21 used the default draw; three further draws
  (`--only drc --seed 2`, `3` and `4`) passed, and windows that none of the
  draws took were not checked.
- The SRAMs have typical-only timing views and no layout, so paths, power
  and IR through them are estimates.
- At two lanes the block has 24 SRAM macros, not the 28 planned, and 128,497
  routed cells against the estimate of about 86,000 (run record "Trial
  synthesis").
