#!/usr/bin/env python3
# ==============================================================================
# release_targets.py
# Release 1.2 figures against release 1.1 and its targets
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratios import ReportError, read_report  # noqa: E402

RUNS = ("workload", "idle", "partial_load")

# Specification, section 13
FULL_LOAD_SHARE = 0.90
FULL_LOAD_MW    = 52.9
IDLE_SHARE      = 0.15
PARTIAL_SHARE   = 0.35
SETUP_PS        = 10.0
HOLD_PS         = 5.0


def cell_power(folder, run):
    path = os.path.join(folder, "reports", f"power_{run}.rpt")
    name, cells, macros, total = read_report(path)
    if name != run:
        raise ReportError(f"{path}: the report is of run {name}, not {run}")
    return 1000.0 * cells


def summary(folder):
    path = os.path.join(folder, "reports", "13_final_summary.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    figures = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}: line {number} unread: {line!r}")
        figures[words[0]] = float(words[1])
    for key in ("setup_wns_ps", "hold_wns_ps", "cells", "cell_area_um2"):
        if key not in figures:
            raise ReportError(f"{path}: no {key}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="release 1.1 layout folder")
    parser.add_argument("layout", help="release 1.2 layout folder")
    args = parser.parse_args()

    try:
        before = {run: cell_power(args.reference, run) for run in RUNS}
        after  = {run: cell_power(args.layout, run) for run in RUNS}
        old    = summary(args.reference)
        new    = summary(args.layout)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    full = after["workload"]
    rows = [
        ("full load, mW", before["workload"], full,
         min(FULL_LOAD_MW, FULL_LOAD_SHARE * before["workload"]), "max"),
        ("idle, mW", before["idle"], after["idle"], before["idle"], "max"),
        ("partial load, mW", before["partial_load"], after["partial_load"], before["partial_load"], "max"),
        ("idle, share of full load", before["idle"] / before["workload"], after["idle"] / full, IDLE_SHARE, "max"),
        ("partial load, share of full load", before["partial_load"] / before["workload"],
         after["partial_load"] / full, PARTIAL_SHARE, "max"),
        ("flow setup at SS, ps", old["setup_wns_ps"], new["setup_wns_ps"], SETUP_PS, "min"),
        ("flow hold at FF, ps", old["hold_wns_ps"], new["hold_wns_ps"], HOLD_PS, "min"),
        ("routed standard cells", old["cells"], new["cells"], old["cells"], "max"),
        ("cell area, um2", old["cell_area_um2"], new["cell_area_um2"], old["cell_area_um2"], "max"),
    ]

    failed = 0
    print(f"{'figure':<34} {'1.1':>10} {'1.2':>10} {'bound':>14}  verdict")
    for name, reference, value, bound, kind in rows:
        met = value <= bound if kind == "max" else value >= bound
        failed += not met
        shown = f"{kind} {bound:.4g}"
        print(f"{name:<34} {reference:>10.4g} {value:>10.4g} {shown:>14}  {'pass' if met else 'FAIL'}")
    print(f"release targets: {len(rows) - failed} of {len(rows)} met")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
