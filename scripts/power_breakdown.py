#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py
# Standard-cell power by clock class, unit and added kind
# ==============================================================================

import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from clock_tree_summary import TableError, Tree, read_rows  # noqa: E402

RUNS = [("workload", "Full load"), ("idle", "Idle"), ("partial_load", "Partial load")]
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
TOLERANCE = 0.005

CLOCK_CLASSES = [
    ("trunk_buffer", "Trunk buffers"),
    ("root_gate", "Root gates"),
    ("branch_buffer", "Branch buffers"),
    ("leaf_gate", "Leaf gates"),
    ("leaf_buffer", "Leaf buffers"),
    ("capture_gate", "Capture gates"),
    ("sram_gate", "SRAM gates"),
    ("flop_pins", "Flip-flop clock pins"),
    ("capture_pins", "Capture clock pins"),
    ("sram_pins", "SRAM clock pins"),
    ("clk_host", "clk_host"),
]

# Units of layout_cells.py and the instances of rtl/ptpm.sv that they hold
UNITS = [
    ("frontend", "g_port[N].u_frontend", "u_frontend"),
    ("queue", "g_port[N].u_queue", "u_queue"),
    ("xbar", "u_xbar", "u_xbar"),
    ("lane", "g_lane[N].u_lane", "u_lane"),
    ("dms", "u_dms_table", "u_dms_table"),
    ("stats", "u_stats", "u_stats"),
    ("host", "u_host", "u_host"),
    ("top", "top level", "u_core_reset_sync"),
    ("clock", "clock tree", None),
    ("scan", "scan", None),
]
UNIT_LABEL = {unit: label for unit, label, _ in UNITS}

KINDS = [
    ("hold_capture", "Capture input hold cells"),
    ("hold_scan", "Scan shift hold cells (SI)"),
    ("hold_sram", "SRAM input hold cells"),
    ("hold_other", "Other hold cells"),
    ("setup_buffer", "Setup repair buffers"),
    ("setup_logic", "Setup repair logic"),
    ("electrical", "Slew and load buffers"),
    ("port_buffer", "Port buffers"),
    ("clock_buffer", "Clock tree buffers"),
    ("clock_delay", "Clock arrival delay"),
    ("clock_gate", "Cloned clock gates"),
    ("scan_buffer", "Scan port buffers"),
    ("scan_repeater", "Scan repeaters"),
    ("tie", "Tie cells"),
    ("antenna", "Antenna diodes"),
    ("eco", "ECO cells"),
]
REMOVED_KINDS = ("removed_buffer", "removed_logic", "removed_tie")


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def watts(text, where):
    try:
        return float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is no number")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def rtl_units(path):
    """Instances of the top level, each of which must belong to a known unit"""
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    found = sorted(set(re.findall(r"\)?\s*\b(u_\w+)\s*\(", text)))
    if not found:
        raise BreakdownError(f"{path}: no unit instances found")
    known = {instance for _, _, instance in UNITS if instance}
    unknown = [name for name in found if name not in known]
    if unknown:
        raise BreakdownError(f"{path}: instances of no known unit: {', '.join(unknown)}")
    return found


def read_report(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    notes = {}
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] in GROUPS:
            if len(fields) < 5:
                raise BreakdownError(f"{path}: cannot read '{line}'")
            groups[fields[0]] = [watts(value, path) for value in fields[1:5]]
        elif fields[0] in ("run", "corner", "window_ns", "unannotated_pins", "annotated_pins"):
            notes[fields[0]] = " ".join(fields[1:])
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise BreakdownError(f"{path}: no {', '.join(missing)} line")
    return groups, notes


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    columns = ["instance", "master", "group", "root", "area_um2", "internal_w", "switching_w",
               "leakage_w", "total_w"]
    instances = {}
    closed = False
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 2:
                if fields[1] != str(len(instances)):
                    raise BreakdownError(f"{path}: closing row counts {fields[1]}, the table {len(instances)}")
                closed = True
                continue
            if closed or len(fields) != len(columns):
                raise BreakdownError(f"{path} line {number} cannot be read: {line.strip()!r}")
            name, master, group, root = fields[:4]
            if group not in ("sequential", "combinational", "clock", "macro", "none"):
                raise BreakdownError(f"{path} line {number}: unknown group '{group}'")
            where = f"{path} line {number}"
            instances[plain(name)] = {
                "name": name, "master": master, "group": group, "root": root,
                "area": watts(fields[4], where), "total": watts(fields[8], where),
            }
    if not closed:
        raise BreakdownError(f"{path}: no closing row with the count, the table is cut short")
    return instances


def read_units(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    units = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "instance\tunit":
        raise BreakdownError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in UNIT_LABEL:
            raise BreakdownError(f"{path} line {number} cannot be read: {line!r}")
        units[fields[0]] = fields[1]
    return units


def read_added(path):
    """Added cells that remain in the routed layout, with kind, unit and area"""
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    known = dict(KINDS)
    added = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "stage", "kind", "unit", "area_um2", "power_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise BreakdownError(f"{path} line {number} cannot be read: {line.strip()!r}")
            name, _, _, kind, unit, area, power = fields
            if kind in REMOVED_KINDS:
                continue
            if kind not in known:
                raise BreakdownError(f"{path} line {number}: unknown kind '{kind}'")
            if not power:
                raise BreakdownError(f"{path} line {number}: added cell without power")
            added[name] = {"kind": kind, "unit": unit, "area": watts(area, path)}
    return added


# ------------------------------------------------------------------------------
# One workload
# ------------------------------------------------------------------------------

class Rows:
    """Cells, area and watts of each (group, class, unit)"""

    def __init__(self):
        self.rows = collections.defaultdict(lambda: [0, 0.0, 0.0])

    def add(self, group, kind, unit, cells, area, power):
        row = self.rows[(group, kind, unit)]
        row[0] += cells
        row[1] += area
        row[2] += power

    def total(self, groups=("sequential", "combinational", "clock")):
        return sum(row[2] for key, row in self.rows.items() if key[0] in groups)

    def by(self, group, index):
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for key, row in self.rows.items():
            if key[0] == group:
                for position in range(3):
                    sums[key[index]][position] += row[position]
        return sums


def check_close(part, whole, what):
    if whole <= 0.0 or abs(part - whole) > TOLERANCE * whole:
        raise BreakdownError(f"{what}: {part * 1e3:.4f} mW against {whole * 1e3:.4f} mW, "
                             f"beyond {TOLERANCE * 100:.1f}%")


def breakdown(run, folder, tree, names, units, added):
    groups, notes = read_report(folder / "reports" / f"power_{run}.rpt")
    if notes.get("unannotated_pins") != "0":
        raise BreakdownError(f"{run}: {notes.get('unannotated_pins', 'no count of')} pins without activity")
    instances = read_instances(folder / f"instances_{run}.tsv")
    clock_rows = read_rows(folder / f"clock_power_{run}.csv",
                           ("name", "internal_w", "switching_w", "leakage_w", "total_w", "sink_pin_w"))

    pin_power = {}
    tree_power = 0.0
    for row in clock_rows:
        if row["name"] == "clock_group":
            continue
        if row["name"] == "unannotated_pins":
            if float(row["sink_pin_w"]) != 0.0:
                raise BreakdownError(f"{run}: the clock power run left {row['sink_pin_w']} pins without activity")
            continue
        name = plain(row["name"])
        if name not in instances:
            raise BreakdownError(f"{run}: clock cell {name} is not in the layout")
        pin_power[name] = watts(row["sink_pin_w"], f"clock_power_{run}.csv")
        tree_power += watts(row["total_w"], f"clock_power_{run}.csv")
    check_close(tree_power, sum(instances[name]["total"] for name in pin_power),
                f"{run}: clock tree cells in the clock power table and the instance table")

    # The report's own groups must come out of the instance table
    for group in ("Sequential", "Combinational", "Clock", "Macro"):
        listed = sum(entry["total"] for entry in instances.values() if entry["group"] == group.lower())
        check_close(listed, groups[group][3], f"{run}: {group.lower()} instances against the report")

    rows = Rows()
    off_tree = 0
    for name, entry in instances.items():
        group = entry["group"]
        if group == "macro":
            rows.add("macro", "macro", "-", 1, entry["area"], entry["total"])
            continue
        if group == "none":
            if entry["total"] != 0.0:
                raise BreakdownError(f"{run}: {name} has power but no Liberty cell")
            continue
        if name not in units:
            raise BreakdownError(f"{run}: {name} has no unit in the layout cells listing")
        unit = units[name]
        if group != "clock":
            rows.add(group, group, unit, 1, entry["area"], entry["total"])
            off_tree += name in pin_power
            continue
        if entry["root"] == "clk_host":
            rows.add("clock", "clk_host", unit, 1, entry["area"], entry["total"])
            continue
        node = names.get(name)
        if entry["root"] != "clk_core" or node is None or node["type"] != "cell" or name not in pin_power:
            raise BreakdownError(f"{run}: clock cell {name} ({entry['master']}) is of no known class")
        # The sink pins' share of the driver's switching is counted apart
        pins = pin_power[name]
        rows.add("clock", node["class"], unit, 1, entry["area"], entry["total"] - pins)
        sinks = [child for child in tree.children[node["name"]] if tree.nodes[child]["type"] == "sink"]
        for sink in sinks:
            rows.add("clock", tree.nodes[sink]["class"] + "_pins", unit, 1, 0.0, pins / len(sinks))

    known = {kind for kind, _ in CLOCK_CLASSES}
    for (group, kind, _), _ in rows.rows.items():
        if group == "clock" and kind not in known:
            raise BreakdownError(f"{run}: unknown clock class '{kind}'")

    standard = groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3]
    parts = rows.total()
    check_close(parts, standard, f"{run}: the parts against the report's standard-cell total")

    for name, cell in added.items():
        if name not in instances:
            raise BreakdownError(f"{run}: added cell {name} is not in the layout")
        rows.add("added", cell["kind"], cell["unit"], 1, cell["area"], instances[name]["total"])

    return {"rows": rows, "standard": standard, "parts": parts, "macro": groups["Macro"][3],
            "window": " to ".join(notes.get("window_ns", "? ?").split()), "off_tree": off_tree, "groups": groups}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def table(header, body, widths, right):
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(f"{text:>{width}}" if index in right else f"{text:<{width}}"
                         for index, (text, width) in enumerate(zip(cells, widths))).rstrip()

    return [rule, line(header), rule] + [line(cells) for cells in body] + [rule]


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}%"


def top_split(result):
    rows = result["rows"]
    whole = result["standard"]
    body = []
    for group in ("sequential", "combinational"):
        cells, area, power = [sum(row[index] for row in rows.by(group, 2).values()) for index in range(3)]
        body.append([group.capitalize(), f"{cells:,}", f"{area:,.1f}", milliwatts(power), share(power, whole)])
    classes = rows.by("clock", 1)
    clock = [sum(row[index] for row in classes.values()) for index in range(3)]
    clock[0] -= sum(row[0] for kind, row in classes.items() if kind.endswith("_pins"))
    body.append(["Clock", f"{clock[0]:,}", f"{clock[1]:,.1f}", milliwatts(clock[2]), share(clock[2], whole)])
    for kind, label in CLOCK_CLASSES:
        cells, area, power = classes.get(kind, [0, 0.0, 0.0])
        count = f"{cells:,} pins" if kind.endswith("_pins") else f"{cells:,}"
        body.append(["  " + label, count, f"{area:,.1f}" if area else "", milliwatts(power), share(power, whole)])
    body.append(["Standard cells", "", "", milliwatts(result["parts"]), share(result["parts"], whole)])
    return table(["Part", "Cells", "Area (um2)", "mW", "Share"], body, [24, 12, 10, 8, 6], {1, 2, 3, 4})


def largest(result, count=10):
    whole = result["standard"]
    entries = []
    for (group, kind, unit), (cells, area, power) in result["rows"].rows.items():
        if group in ("sequential", "combinational", "clock"):
            label = dict(CLOCK_CLASSES).get(kind, kind)
            entries.append((power, UNIT_LABEL[unit], label, cells))
    entries.sort(key=lambda entry: -entry[0])
    body = [[unit, label, f"{cells:,}", milliwatts(power), share(power, whole)]
            for power, unit, label, cells in entries[:count]]
    return table(["Unit", "Class", "Cells", "mW", "Share"], body, [20, 22, 11, 8, 6], {2, 3, 4})


def unit_table(result):
    rows = result["rows"]
    whole = result["standard"]
    sequential = rows.by("sequential", 2)
    combinational = rows.by("combinational", 2)
    clock = rows.by("clock", 2)
    body = []
    for unit, label, _ in UNITS:
        line = [label]
        power = 0.0
        for sums in (sequential, combinational):
            cells, area, watts_ = sums.get(unit, [0, 0.0, 0.0])
            line += [f"{cells:,}", f"{area:,.1f}", milliwatts(watts_)]
            power += watts_
        clock_power = clock.get(unit, [0, 0.0, 0.0])[2]
        line += [milliwatts(clock_power), share(power + clock_power, whole)]
        body.append(line)
    return table(["Unit", "Seq cells", "Area (um2)", "Seq mW", "Comb cells", "Area (um2)", "Comb mW",
                  "Clock mW", "Share"], body, [20, 9, 10, 7, 10, 10, 7, 8, 6], set(range(1, 9)))


def kind_table(results):
    body = []
    totals = [0, 0.0] + [0.0] * len(results)
    for kind, label in KINDS:
        sums = [result["rows"].by("added", 1).get(kind, [0, 0.0, 0.0]) for _, result in results]
        cells, area = sums[0][0], sums[0][1]
        line = [label, f"{cells:,}", f"{area:,.1f}"]
        line += [milliwatts(entry[2]) if cells else "" for entry in sums]
        totals[0] += cells
        totals[1] += area
        for index, entry in enumerate(sums):
            totals[2 + index] += entry[2]
        body.append(line)
    body.append(["Total", f"{totals[0]:,}", f"{totals[1]:,.1f}"] + [milliwatts(value) for value in totals[2:]])
    header = ["Kind", "Cells", "Area (um2)"] + [f"{label} mW" for (_, label) in RUNS]
    return table(header, body, [28, 7, 10] + [len(f"{label} mW") for _, label in RUNS], {1, 2, 3, 4, 5})


def write_csv(path, results):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["workload", "group", "class", "unit", "cells", "area_um2", "power_mw", "share_pct"])
        for run, result in results:
            whole = result["standard"]
            for (group, kind, unit), (cells, area, power) in sorted(result["rows"].rows.items()):
                share_pct = "" if group == "macro" else f"{100.0 * power / whole:.3f}"
                writer.writerow([run, group, kind, unit, cells, f"{area:.3f}", f"{power * 1e3:.4f}", share_pct])
            writer.writerow([run, "total", "standard_cells", "-", "", "", f"{result['parts'] * 1e3:.4f}", "100.000"])


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Break the standard-cell power of a routed layout down")
    parser.add_argument("--folder", required=True, help="output folder of make power_breakdown")
    parser.add_argument("--layout", help="routed layout folder, whose own power reports are compared")
    parser.add_argument("--rtl", default="rtl/ptpm.sv")
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)

    try:
        rtl_units(pathlib.Path(args.rtl))
        tree = Tree(str(folder / "reports" / "13_final_clock_tree.csv"))
        names = {plain(name): node for name, node in tree.nodes.items()}
        units = read_units(folder / "layout_cells" / "units.tsv")
        added = read_added(folder / "layout_cells" / "cells.tsv")
        results = [(run, breakdown(run, folder, tree, names, units, added)) for run, _ in RUNS]
        notes = []
        for run, result in results:
            reference = pathlib.Path(args.layout or "") / "reports" / f"power_{run}.rpt"
            if args.layout and reference.is_file():
                groups, _ = read_report(reference)
                layout_total = groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3]
                check_close(result["parts"], layout_total, f"{run}: the parts against {reference}")
                notes.append(f"{run}: layout report {layout_total * 1e3:.3f} mW, this run "
                             f"{result['standard'] * 1e3:.3f} mW, parts {result['parts'] * 1e3:.3f} mW")
            else:
                notes.append(f"{run}: no power report of the layout itself to compare with")
    except (BreakdownError, TableError) as error:
        print(f"power breakdown: FAIL {error}")
        return 1

    summary = []
    full = []
    for (run, label), (_, result) in zip(RUNS, results):
        title = (f"{label} ({run}), window {result['window']} ns, typical corner: standard cells "
                 f"{result['standard'] * 1e3:.3f} mW, parts {result['parts'] * 1e3:.3f} mW "
                 f"({100.0 * (result['parts'] - result['standard']) / result['standard']:+.3f}%), "
                 f"macros apart {result['macro'] * 1e3:.3f} mW")
        summary += [title, ""] + top_split(result) + ["", "Ten largest (unit, class) entries"] + largest(result) + [""]
        full += [title, ""] + top_split(result) + [""] + unit_table(result) + [""] + largest(result) + [""]
        if result["off_tree"]:
            full.append(f"{result['off_tree']} cells of the clk_core tree are outside the clock group")
    full += ["Cells added by the layout, by kind", ""] + kind_table(results) + [""] + notes

    (folder / "power_breakdown.txt").write_text("\n".join(full) + "\n")
    write_csv(folder / "power_breakdown.csv", results)
    print("\n".join(summary))
    print("\n".join(notes))
    print(f"power breakdown: pass, tables in {folder / 'power_breakdown.txt'}, rows in {folder / 'power_breakdown.csv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
