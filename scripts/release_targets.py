#!/usr/bin/env python3
# ==============================================================================
# release_targets.py
# A release's figures against the targets of specification section 14.3
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratios import ReportError, read_report  # noqa: E402

RUNS = ("workload", "idle", "partial_load")

# Specification, section 14.3: the figures of release 1.1 that its targets
# name, with its full-load power as the release 1.1 run record gives it
# (58.73 mW). Without a measured reference, the section's bound of 52.9 mW
# stands for the 10% under release 1.1.
RELEASE_11 = {
    "workload":      58.73,
    "idle":          7.18,
    "partial_load":  10.43,
    "cells":         123372,
    "cell_area_um2": 19918.9,
}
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
    parser.add_argument("layout", help="layout folder of the release judged")
    parser.add_argument("--release", required=True, help="release judged, as in its pending rows (1.2, 1.4)")
    parser.add_argument("--reference", help="release 1.1 layout folder measured again in the same build; "
                                            "without it the release 1.1 figures of section 14.3 stand")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items")
    args = parser.parse_args()

    try:
        after = {run: cell_power(args.layout, run) for run in RUNS}
        new   = summary(args.layout)
        if args.reference:
            before = {run: cell_power(args.reference, run) for run in RUNS}
            old    = summary(args.reference)
        else:
            before = {run: RELEASE_11[run] for run in RUNS}
            old    = {"setup_wns_ps": float("nan"), "hold_wns_ps": float("nan"),
                      "cells": RELEASE_11["cells"], "cell_area_um2": RELEASE_11["cell_area_um2"]}
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    full = after["workload"]
    rows = [
        ("full_load_mw", before["workload"], full,
         min(FULL_LOAD_MW, FULL_LOAD_SHARE * before["workload"]) if args.reference else FULL_LOAD_MW, "max"),
        ("idle_mw", before["idle"], after["idle"], before["idle"], "max"),
        ("partial_load_mw", before["partial_load"], after["partial_load"], before["partial_load"], "max"),
        ("idle_share", before["idle"] / before["workload"], after["idle"] / full, IDLE_SHARE, "max"),
        ("partial_load_share", before["partial_load"] / before["workload"], after["partial_load"] / full,
         PARTIAL_SHARE, "max"),
        ("flow_setup_ps", old["setup_wns_ps"], new["setup_wns_ps"], SETUP_PS, "min"),
        ("flow_hold_ps", old["hold_wns_ps"], new["hold_wns_ps"], HOLD_PS, "min"),
        ("routed_cells", old["cells"], new["cells"], old["cells"], "max"),
        ("cell_area_um2", old["cell_area_um2"], new["cell_area_um2"], old["cell_area_um2"], "max"),
    ]

    try:
        pending = read_pending(args.pending, args.release)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    unknown = sorted(set(pending) - {row[0] for row in rows})
    if unknown:
        print(f"FAIL {args.pending}: no target named {', '.join(unknown)}")
        return 1

    failed = 0
    opened = 0
    source = "measured again in this build" if args.reference else "as section 14.3 gives them"
    print(f"release {args.release} against the targets of specification section 14.3, "
          f"with the release 1.1 figures {source}")
    print(f"{'figure':<20} {'1.1':>10} {args.release:>10} {'bound':>14}  verdict")
    for name, reference, value, bound, kind in rows:
        met = value <= bound if kind == "max" else value >= bound
        if met and name in pending:
            print(f"FAIL {args.pending}: {name} is met, so its row must go")
            failed += 1
        verdict = "pass" if met else ("OPEN" if name in pending else "FAIL")
        failed += verdict == "FAIL"
        opened += verdict == "OPEN"
        shown = f"{kind} {bound:.6g}"
        given = f"{reference:.6g}" if reference == reference else "-"
        print(f"{name:<20} {given:>10} {value:>10.6g} {shown:>14}  {verdict}")
        if verdict == "OPEN":
            print(f"{'':<20} open: {pending[name]}")
    print(f"release {args.release} targets: {len(rows) - failed - opened} of {len(rows)} met, "
          f"{opened} open, {failed} failed")
    return 1 if failed else 0


# Open items of a release stand in the sign-off pending list under the
# release's own name, a row each: release-N:FIGURE and the reason
def read_pending(path, release):
    rows = {}
    prefix = f"release-{release}:"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(str(error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or not line.startswith(prefix):
            continue
        words = line.split(None, 1)
        if len(words) != 2:
            raise ReportError(f"{path}: line {number} has no reason")
        rows[words[0].split(":", 1)[1]] = words[1].strip()
    return rows


if __name__ == "__main__":
    sys.exit(main())
