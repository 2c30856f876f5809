#!/usr/bin/env python3
# ==============================================================================
# layout_cells.py
# Cells added by the layout, by kind and by unit
# ==============================================================================

import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build/ptpm")
parser.add_argument("--cells", help="folder of the router's listings, by default BUILD/layout_cells")
arguments = parser.parse_args()

build = pathlib.Path(arguments.build)
folder = pathlib.Path(arguments.cells) if arguments.cells else build / "layout_cells"


def fail(message):
    print(f"layout cells: FAIL {message}")
    sys.exit(1)


inputs = {
    "synth_netlist": build / "1_synth.v",
    "final_netlist": build / "final.v",
    "synth_results": build / "reports" / "synth_results.txt",
    "final_summary": build / "reports" / "13_final_summary.txt",
    "stages": folder / "stages.tsv",
    "stage_counts": folder / "stage_counts.tsv",
    "master_pins": folder / "master_pins.tsv",
    "power": folder / "power.tsv",
}
for path in inputs.values():
    if not path.is_file():
        fail(f"{path} is missing")

STAGES = [
    "2_floorplan", "3_pins", "4_macros", "5_taps", "6_grid", "7_scan", "8_1_global_place",
    "8_2_chains", "9_detail_place", "10_cts", "11_global_route", "12_detail_route", "12_eco",
    "13_final",
]

# Planned cells per unit, scaled to two lanes
PLANNED = {
    "frontend": 4 * 4500,
    "queue": 4 * 700,
    "xbar": 4500,
    "lane": 2 * 14000,
    "stats": 10000,
    "host": 2000,
}

UNITS = [
    ("frontend", "Port front ends (4)"),
    ("queue", "Record queues (4)"),
    ("xbar", "Crossbar and key hash"),
    ("lane", "Match lanes (2)"),
    ("dms", "d_ms table"),
    ("stats", "Statistics"),
    ("host", "Host interface"),
    ("top", "Top level and resets"),
    ("clock", "Clock tree"),
    ("scan", "Scan"),
]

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
    ("removed_buffer", "Removed buffers and inverters"),
    ("removed_logic", "Gates replaced by repair logic"),
    ("removed_tie", "Ties removed at stitching"),
]

# ------------------------------------------------------------------------------
# Router listings
# ------------------------------------------------------------------------------


def plain(name):
    return name.replace("\\", "")


stage_cells = {stage: {} for stage in STAGES}
with open(inputs["stages"]) as listing:
    header = listing.readline().rstrip("\n").split("\t")
    if header != ["stage", "instance", "master", "type", "area_um2"]:
        fail(f"unexpected header in {inputs['stages']}: {header}")
    for line_number, line in enumerate(listing, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] not in stage_cells:
            fail(f"{inputs['stages']} line {line_number} cannot be read: {line.strip()!r}")
        stage, name, master, kind, area = fields
        stage_cells[stage][plain(name)] = (master, kind, float(area))

for stage, cells in stage_cells.items():
    if not cells:
        fail(f"{inputs['stages']} lists nothing for {stage}")

listed_counts = {}
for line in inputs["stage_counts"].read_text().splitlines()[1:]:
    stage, total, fillers = line.split("\t")
    listed_counts[stage] = (int(total), int(fillers))
for stage in STAGES:
    if stage not in listed_counts:
        fail(f"{inputs['stage_counts']} has no row for {stage}")
    if len(stage_cells[stage]) + listed_counts[stage][1] != listed_counts[stage][0]:
        fail(f"{stage}: {len(stage_cells[stage])} listed and {listed_counts[stage][1]} fillers, "
             f"not the {listed_counts[stage][0]} instances of the database")

directions = {}
for line in inputs["master_pins"].read_text().splitlines()[1:]:
    master, pin, direction, signal = line.split("\t")
    directions[(master, pin)] = direction


def is_core(entry):
    master, kind, _ = entry
    return kind not in ("BLOCK", "CORE_WELLTAP", "CORE_SPACER") and not master.startswith(("TAPCELL", "FILLER", "DECAP"))


synth = {name: entry for name, entry in stage_cells["2_floorplan"].items() if is_core(entry)}
final = {name: entry for name, entry in stage_cells["13_final"].items() if is_core(entry)}
scanned = stage_cells["7_scan"]

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        return name[1:] + rest.strip()
    return text.replace(" ", "")


def read_netlist(path):
    """Instances with master and pins, and the direction of each port bit"""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    instances = {}
    ports = {}
    in_module = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("module"):
            in_module = True
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            in_module = False
            if not statement:
                continue
        if not in_module:
            fail(f"{path}: statement outside the module: {statement[:80]!r}")
        if statement.startswith("wire"):
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not read: {statement[:80]!r}")
        declared = DECLARATION.match(statement)
        if declared:
            direction, high, low, name = declared.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        found = STATEMENT.match(statement)
        if not found:
            fail(f"{path}: cannot read {statement[:80]!r}")
        master, name, body = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith("{"):
                # Concatenations list the most significant bit first
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        instances[plain(name).strip()] = (master, pins)
    return instances, ports


synth_netlist, synth_ports = read_netlist(inputs["synth_netlist"])
final_netlist, final_ports = read_netlist(inputs["final_netlist"])

# ------------------------------------------------------------------------------
# Counts against the flow's own figures
# ------------------------------------------------------------------------------


def figure(path, key):
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == key:
            return float(fields[1])
    fail(f"{path} has no {key} line")


if len(synth_netlist) != int(figure(inputs["synth_results"], "cells")):
    fail(f"{len(synth_netlist)} instances in the synthesized netlist, "
         f"{int(figure(inputs['synth_results'], 'cells'))} in the synthesis results")
if set(synth_netlist) != set(stage_cells["2_floorplan"]):
    fail("the floorplan database does not hold the instances of the synthesized netlist")

macro_masters = {master for master, kind, _ in stage_cells["13_final"].values() if kind == "BLOCK"}
final_core = {name for name, (master, _) in final_netlist.items()
              if master not in macro_masters and not re.match(r"(FILLER|TAPCELL|DECAP)", master)}
if final_core != set(final):
    fail(f"the final netlist has {len(final_core)} standard cells and the final database {len(final)}")
summary_cells = int(figure(inputs["final_summary"], "cells"))
if summary_cells != len(final):
    fail(f"the final summary counts {summary_cells} cells, the final database {len(final)}")
for name, (master, _) in final_netlist.items():
    if name in final and final[name][0] != master:
        fail(f"{name} is {master} in the final netlist and {final[name][0]} in the final database")

# ------------------------------------------------------------------------------
# Connectivity of the final netlist
# ------------------------------------------------------------------------------


def connectivity(netlist, ports):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                fail(f"no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("PORT", port)
        else:
            loads[port].append(("PORT", port))
    return drivers, loads


final_drivers, final_loads = connectivity(final_netlist, final_ports)
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")


def inputs_of(netlist, name):
    master, pins = netlist[name]
    return [net for pin, net in pins.items() if directions.get((master, pin)) == "INPUT"]


def outputs_of(netlist, name):
    master, pins = netlist[name]
    return [net for pin, net in pins.items() if directions.get((master, pin)) == "OUTPUT"]


def source_port(name):
    """Input port reached backward through buffers, inverters and delay cells"""
    seen = set()
    while name not in seen:
        seen.add(name)
        nets = inputs_of(final_netlist, name)
        if len(nets) != 1 or nets[0] not in final_drivers:
            return None
        driver, pin = final_drivers[nets[0]]
        if driver == "PORT":
            return pin
        if not PASSING.match(final_netlist[driver][0]):
            return None
        name = driver
    return None


def end_loads(name):
    """Pins at the end of a cell's fan-out through buffers, inverters and delay cells"""
    ends = set()
    pending = [name]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for net in outputs_of(final_netlist, name):
            for load, pin in final_loads.get(net, []):
                if load == "PORT":
                    ends.add(("PORT", pin))
                elif PASSING.match(final_netlist[load][0]):
                    pending.append(load)
                else:
                    ends.add((final_netlist[load][0], pin))
    return ends


# ------------------------------------------------------------------------------
# Kind of each added and removed cell
# ------------------------------------------------------------------------------


def first_stage(name):
    """Stage from which a cell stays in every database to the end"""
    stage = STAGES[-1]
    for earlier in reversed(STAGES):
        if name not in stage_cells[earlier]:
            break
        stage = earlier
    return stage


def removed_at(name):
    for stage in STAGES:
        if name not in stage_cells[stage]:
            return stage
    return None


def added_kind(name, master, stage):
    if name.startswith("eco_") and stage == "13_final":
        return "eco"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    if re.fullmatch(r"hold\d+", name):
        port = source_port(name)
        if port is not None and re.match(r"cap\d_", port):
            return "hold_capture"
        ends = end_loads(name)
        if any(pin == "SI" for _, pin in ends):
            return "hold_scan"
        if any(master in macro_masters for master, _ in ends):
            return "hold_sram"
        return "hold_other"
    if name.startswith("clkbuf_"):
        return "clock_buffer"
    if re.fullmatch(r"clk_(core|host)_arrival_\d+", name):
        return "clock_delay"
    if re.fullmatch(r"sram_clock_buffer_\d+", name):
        # The release 1.4 repair stage's buffer before far SRAM clock gates
        return "clock_buffer"
    if re.fullmatch(r"scan_(in|out)_buffer_\d+", name):
        return "scan_buffer"
    if re.fullmatch(r"scan_hop_buffer_\d+", name):
        return "scan_repeater"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port_buffer"
    if re.fullmatch(r"load_slew\d+", name):
        return "electrical"
    if re.fullmatch(r"rebuffer\d+", name):
        # Timing-driven global placement repairs slew and load alone; from
        # detailed placement on the prefix belongs to setup repair
        return "electrical" if stage == "8_1_global_place" else "setup_buffer"
    if re.fullmatch(r"remap\d+", name):
        return "setup_logic"
    if master.startswith("ICG"):
        return "clock_gate"
    return None


def removed_kind(name, master, stage):
    if master.startswith("TIELO") and stage == "8_2_chains":
        return "removed_tie"
    if PASSING.match(master):
        return "removed_buffer"
    return "removed_logic"


rows = []
unclassified = []
for name, (master, _, area) in final.items():
    if name in synth:
        continue
    stage = first_stage(name)
    kind = added_kind(name, master, stage)
    if kind is None:
        unclassified.append(f"{name} ({master}, {stage})")
        continue
    rows.append({"name": name, "master": master, "stage": stage, "kind": kind, "area": area, "sign": 1})

for name, (master, _, area) in synth.items():
    if name in final:
        continue
    stage = removed_at(name)
    rows.append({"name": name, "master": master, "stage": stage, "kind": removed_kind(name, master, stage),
                 "area": -area, "sign": -1})

if unclassified:
    print(f"layout cells: {len(unclassified)} added cells of no known kind, the first ones:")
    for line in unclassified[:20]:
        print(f"  {line}")
    fail("unclassified cells")

# ------------------------------------------------------------------------------
# Resized cells
# ------------------------------------------------------------------------------

resized = {"scan_swap": [0, 0.0], "gate_resize": [0, 0.0], "resize": [0, 0.0]}
for name, (master, _, area) in synth.items():
    if name not in final:
        continue
    scan_master, _, scan_area = scanned[name]
    final_master, _, final_area = final[name]
    if scan_master != master:
        resized["scan_swap"][0] += 1
        resized["scan_swap"][1] += scan_area - area
    if final_master != scan_master:
        key = "gate_resize" if final_master.startswith("ICG") else "resize"
        resized[key][0] += 1
        resized[key][1] += final_area - scan_area

# ------------------------------------------------------------------------------
# Power under the workload
# ------------------------------------------------------------------------------

power = {}
power_notes = {}
with open(inputs["power"]) as table:
    for line in table:
        if line.startswith("#"):
            key, _, value = line[1:].strip().partition(" ")
            power_notes[key] = value
            continue
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            fail(f"{inputs['power']}: cannot read {line.strip()!r}")
        power[plain(fields[0])] = float(fields[5])
missing = [name for name in final if name not in power]
if missing:
    fail(f"{len(missing)} routed cells have no power in {inputs['power']}, for one {missing[0]}")

# ------------------------------------------------------------------------------
# Sums by kind
# ------------------------------------------------------------------------------

difference = len(final) - len(synth)
by_kind = {kind: [0, 0.0, 0.0] for kind, _ in KINDS}
for row in rows:
    entry = by_kind[row["kind"]]
    entry[0] += row["sign"]
    entry[1] += row["area"]
    if row["sign"] > 0:
        entry[2] += power[row["name"]]

counted = sum(entry[0] for entry in by_kind.values())
if counted != difference:
    fail(f"the kinds add up to {counted}, the layout added {difference}")

synth_area = sum(area for _, _, area in synth.values())
final_area = sum(area for _, _, area in final.values())
explained = sum(entry[1] for entry in by_kind.values()) + sum(entry[1] for entry in resized.values())
if abs(explained - (final_area - synth_area)) > 0.01:
    fail(f"the kinds and resizes explain {explained:.2f} um2 of {final_area - synth_area:.2f} um2")
summary_area = figure(inputs["final_summary"], "cell_area_um2")
if abs(final_area - summary_area) > 0.1:
    fail(f"the final summary gives {summary_area} um2 of cells, the final database {final_area:.1f}")

# ------------------------------------------------------------------------------
# Capture hold cells per port and bus
# ------------------------------------------------------------------------------

capture = collections.Counter()
capture_bits = collections.defaultdict(set)
for row in rows:
    if row["kind"] == "hold_capture":
        port = source_port(row["name"])
        bus = re.sub(r"\[\d+\]$", "", port)
        capture[bus] += 1
        capture_bits[bus].add(port)
capture_power = sum(power[row["name"]] for row in rows if row["kind"] == "hold_capture")

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

PREFIXES = [
    (r"g_port\[\d+\]\.u_frontend\.", "frontend"),
    (r"g_port\[\d+\]\.u_queue\.", "queue"),
    (r"u_xbar\.", "xbar"),
    (r"g_lane\[\d+\]\.u_lane\.", "lane"),
    (r"u_dms_table\.", "dms"),
    (r"u_stats\.", "stats"),
    (r"u_host\.", "host"),
    (r"u_core_reset_sync\.", "top"),
    (r"(reset_\w+|core_ready)(\[\d+\])?\$", "top"),
]


def named_unit(name):
    for pattern, unit in PREFIXES:
        if re.match(pattern, name):
            return unit
    return None


def port_unit(port):
    if port.startswith(("rpt_", "cfg_")):
        return "host"
    if port.startswith("scan_out"):
        return "scan"
    return None


def attribute(netlist, ports, fixed):
    """Unit of each cell: fixed, by name, or the unit most of its loads belong to"""
    drivers, loads = connectivity(netlist, ports)
    units = dict(fixed)
    for name in netlist:
        if name not in units:
            unit = named_unit(name)
            if unit:
                units[name] = unit

    # Loads first: cells are settled in the reverse order of a walk from the
    # named cells, which are the registers, gates and macros
    open_cells = [name for name in netlist if name not in units]
    fanout = {}
    waiting = collections.Counter()
    users = collections.defaultdict(list)
    for name in open_cells:
        sinks = []
        for net in outputs_of(netlist, name):
            for load, pin in loads.get(net, []):
                sinks.append(("PORT", pin) if load == "PORT" else (load, None))
        fanout[name] = sinks
        for load, _ in sinks:
            if load != "PORT" and load not in units:
                waiting[name] += 1
                users[load].append(name)
    ready = [name for name in open_cells if waiting[name] == 0]
    while ready:
        name = ready.pop()
        votes = collections.Counter()
        for load, port in fanout[name]:
            unit = port_unit(port) if load == "PORT" else units.get(load)
            if unit:
                votes[unit] += 1
        if votes:
            units[name] = max(sorted(votes), key=lambda unit: votes[unit])
        else:
            units[name] = None
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)

    # Cells whose loads give no unit take the unit of their drivers
    for _ in range(8):
        changed = False
        for name in open_cells:
            if units.get(name):
                continue
            votes = collections.Counter()
            for net in inputs_of(netlist, name):
                driver, _ = drivers.get(net, ("PORT", None))
                if driver != "PORT" and units.get(driver):
                    votes[units[driver]] += 1
            if votes:
                units[name] = max(sorted(votes), key=lambda unit: votes[unit])
                changed = True
        if not changed:
            break
    lost = [name for name in netlist if not units.get(name)]
    return units, lost


macros = {name for name, (master, kind, _) in stage_cells["2_floorplan"].items() if kind == "BLOCK"}
synth_units, lost = attribute(synth_netlist, synth_ports, {})
if [name for name in lost if name not in macros]:
    fail(f"{len(lost)} synthesized cells belong to no unit, for one {lost[0]}")

fixed = {name: synth_units[name] for name in final_netlist if name in synth_units}
kind_of = {row["name"]: row["kind"] for row in rows if row["sign"] > 0}
for name, kind in kind_of.items():
    if kind == "clock_buffer":
        fixed[name] = "clock"
    elif kind in ("scan_buffer", "scan_repeater", "hold_scan"):
        fixed[name] = "scan"
final_units, lost = attribute({name: final_netlist[name] for name in final_netlist if name in final or name in macros},
                              final_ports, fixed)
lost = [name for name in lost if name in final]
if lost:
    fail(f"{len(lost)} routed cells belong to no unit, for one {lost[0]}")

unit_sizes = {unit: [0, 0.0, 0, 0.0, 0.0] for unit, _ in UNITS}
for name, (_, _, area) in synth.items():
    unit_sizes[synth_units[name]][0] += 1
    unit_sizes[synth_units[name]][1] += area
for name, (_, _, area) in final.items():
    unit_sizes[final_units[name]][2] += 1
    unit_sizes[final_units[name]][3] += area
    unit_sizes[final_units[name]][4] += power[name]

unit_kinds = collections.defaultdict(collections.Counter)
for name, kind in kind_of.items():
    unit_kinds[final_units[name]][kind] += 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------


def table(header, body, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
    for line in body:
        lines.append("  ".join(f"{text:<{width}}" for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


stage_short = {stage: stage.split("_", 1)[1] if "_" in stage else stage for stage in STAGES}
kind_stages = collections.defaultdict(collections.Counter)
for row in rows:
    kind_stages[row["kind"]][row["stage"]] += row["sign"]

total_power = sum(power[name] for name in final)
kind_lines = []
for kind, label in KINDS:
    count, area, watts = by_kind[kind]
    # A layout without an ECO keeps the table of release 1.0
    if kind == "eco" and not kind_stages[kind]:
        continue
    stages = ", ".join(f"{stage} {number(abs(value))}" for stage, value in
                       sorted(kind_stages[kind].items(), key=lambda item: STAGES.index(item[0])))
    kind_lines.append([label, number(count), f"{area:,.1f}", f"{watts * 1e3:.3f}" if count > 0 else "",
                       stages or "none"])
kind_lines.append(["Total", number(counted), f"{sum(entry[1] for entry in by_kind.values()):,.1f}",
                   f"{sum(entry[2] for entry in by_kind.values()) * 1e3:.3f}", ""])

resize_lines = [
    ["Flip-flops swapped for scan flip-flops", number(resized["scan_swap"][0]), f"{resized['scan_swap'][1]:+,.1f}"],
    ["Clock gates resized", number(resized["gate_resize"][0]), f"{resized['gate_resize'][1]:+,.1f}"],
    ["Other cells resized or changed in flavour", number(resized["resize"][0]), f"{resized['resize'][1]:+,.1f}"],
]

capture_lines = [[bus, number(len(capture_bits[bus])), number(capture[bus])] for bus in sorted(capture)]

unit_lines = []
for unit, label in UNITS:
    cells, area, routed, routed_area, watts = unit_sizes[unit]
    planned = number(PLANNED[unit]) if unit in PLANNED else ""
    growth = f"{100.0 * (routed - cells) / cells:+.0f}%" if cells >= 1000 else ""
    unit_lines.append([label, planned, number(cells), f"{area:,.0f}", number(routed), f"{routed_area:,.0f}", growth])
unit_lines.append(["Total", number(sum(PLANNED.values())), number(len(synth)), f"{synth_area:,.0f}",
                   number(len(final)), f"{final_area:,.0f}", f"{100.0 * difference / len(synth):+.0f}%"])

kind_label = dict(KINDS)
unit_cause_lines = []
for unit, label in UNITS:
    leading = ", ".join(f"{kind_label[kind]} {number(count)}" for kind, count in unit_kinds[unit].most_common(3))
    unit_cause_lines.append([label, leading or "none"])

stage_lines = []
previous = None
for stage in STAGES:
    cells = {name: entry for name, entry in stage_cells[stage].items() if is_core(entry)}
    if previous is None:
        stage_lines.append([stage, number(len(cells)), "", "", ""])
    else:
        added = sum(1 for name in cells if name not in previous)
        removed = sum(1 for name in previous if name not in cells)
        changed = sum(1 for name in cells if name in previous and previous[name][0] != cells[name][0])
        stage_lines.append([stage, number(len(cells)), number(added), number(removed), number(changed)])
    previous = cells

report = []
report.append(f"Synthesized standard cells  {number(len(synth))} (with {len(macros)} macros {number(len(synth_netlist))})")
report.append(f"Routed standard cells       {number(len(final))}")
report.append(f"Added by the layout         {number(difference)}")
report.append(f"Cell area                   {synth_area:,.1f} um2 to {final_area:,.1f} um2")
report.append(f"Power of the routed cells   {total_power * 1e3:.3f} mW, window {power_notes.get('window_ns', '?')} ns, "
              f"corner {power_notes.get('corner', '?')}")
report.append("")
report.append(table(["Stage", "Cells", "Added", "Removed", "New master"], stage_lines, [16, 8, 6, 7, 10]))
report.append("")
report.append(table(["Kind", "Cells", "Area (um2)", "Power (mW)", "Stages"], kind_lines, [36, 7, 10, 10, 60]))
report.append("")
report.append(table(["Change of master", "Cells", "Area (um2)"], resize_lines, [42, 7, 10]))
report.append("")
report.append(f"Capture hold cells: {number(sum(capture.values()))} on {number(sum(len(bits) for bits in capture_bits.values()))} "
              f"input bits, {capture_power * 1e3:.3f} mW")
report.append("")
report.append(table(["Bus", "Bits", "Cells"], capture_lines, [14, 6, 6]))
report.append("")
report.append(table(["Unit", "Planned", "Synthesized", "Area (um2)", "Routed", "Area (um2)", "Growth"],
                    unit_lines, [24, 8, 11, 10, 8, 10, 6]))
report.append("")
report.append(table(["Unit", "Most added kinds"], unit_cause_lines, [24, 90]))
text = "\n".join(report) + "\n"

(folder / "layout_cells.txt").write_text(text)
with open(folder / "cells.tsv", "w") as listing:
    listing.write("instance\tmaster\tstage\tkind\tunit\tarea_um2\tpower_w\n")
    for row in sorted(rows, key=lambda row: (row["kind"], row["name"])):
        unit = final_units.get(row["name"], synth_units.get(row["name"], ""))
        watts = f"{power[row['name']]:.6e}" if row["sign"] > 0 else ""
        listing.write(f"{row['name']}\t{row['master']}\t{row['stage']}\t{row['kind']}\t{unit}\t"
                      f"{row['area']:.4f}\t{watts}\n")

with open(folder / "units.tsv", "w") as listing:
    listing.write("instance\tunit\n")
    for name in sorted(final):
        listing.write(f"{name}\t{final_units[name]}\n")

print(text, end="")
print(f"layout cells: pass, {number(difference)} added cells in {len(kind_lines) - 1} kinds, listed in {folder}")
