#!/usr/bin/env python3
# ==============================================================================
# power_ratios.py
# Idle and partial-load standard-cell power against full load
# ==============================================================================

import re
import sys

FULL   = "workload"
LIMITS = {
    "idle":         0.15,
    "partial_load": 0.35,
}

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
ALL_GROUPS  = CELL_GROUPS + ("Macro", "Pad")
NUMBER      = r"([-+0-9.eE]+)"
GROUP_LINE  = re.compile(rf"^(\w+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+[0-9.]+%$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(str(error))

    fields = {}
    totals = {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("run", "unannotated_pins"):
            fields[words[0]] = words[1]
        match = GROUP_LINE.match(line.strip())
        if match and match.group(1) in ALL_GROUPS + ("Total",) and match.group(1) not in totals:
            totals[match.group(1)] = float(match.group(5))

    if "run" not in fields:
        raise ReportError(f"{path}: no run line")
    missing = [group for group in ALL_GROUPS + ("Total",) if group not in totals]
    if missing:
        raise ReportError(f"{path}: no power of {', '.join(missing)}")
    if fields.get("unannotated_pins") != "0":
        raise ReportError(f"{path}: {fields.get('unannotated_pins', 'an unknown number of')} pins without activity")

    # The groups must add up to the total, or the table was misread
    summed = sum(totals[group] for group in ALL_GROUPS)
    if totals["Total"] <= 0.0 or abs(summed - totals["Total"]) > 0.005 * totals["Total"]:
        raise ReportError(f"{path}: groups add up to {summed:.4e} W, total is {totals['Total']:.4e} W")

    cells = sum(totals[group] for group in CELL_GROUPS)
    return fields["run"], cells, totals["Macro"], totals["Total"]


def main():
    if len(sys.argv) < 2:
        print("usage: scripts/power_ratios.py REPORT...", file=sys.stderr)
        sys.exit(2)

    # Reports
    runs = {}
    try:
        for path in sys.argv[1:]:
            run, cells, macros, total = read_report(path)
            runs[run] = (cells, macros, total)
        for run in (FULL,) + tuple(LIMITS):
            if run not in runs:
                raise ReportError(f"no report of run {run}")
    except ReportError as error:
        print(f"power ratios: FAIL, {error}")
        sys.exit(1)

    # Ratios
    full   = runs[FULL][0]
    missed = []
    if full <= 0.0:
        print(f"power ratios: FAIL, no standard-cell power in run {FULL}")
        sys.exit(1)
    print(f"{'run':<13}  {'cells mW':>9}  {'macros mW':>9}  {'total mW':>9}  {'of full':>7}  {'limit':>5}")
    for run in (FULL,) + tuple(LIMITS):
        cells, macros, total = runs[run]
        text = f"{run:<13}  {1e3 * cells:>9.2f}  {1e3 * macros:>9.2f}  {1e3 * total:>9.2f}"
        if run in LIMITS:
            share = cells / full
            verdict = "pass" if share <= LIMITS[run] else "MISS"
            if verdict == "MISS":
                missed.append(run)
            text += f"  {100 * share:>6.1f}%  {100 * LIMITS[run]:>4.0f}%  {verdict}"
        print(text)

    if missed:
        print(f"power ratios: FAIL, {', '.join(missed)} over the limit")
        sys.exit(1)
    print("power ratios: pass")


if __name__ == "__main__":
    main()
