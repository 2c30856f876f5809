#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off views against each other and the block
# ==============================================================================

import argparse
import bisect
import fnmatch
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("views", nargs="?", default="build/ptpm/views")
parser.add_argument("--netlist", default="build/ptpm/final.v")
parser.add_argument("--corners", default="fast,typical,slow")
parser.add_argument("--slew", type=float, default=40.0)
parser.add_argument("--load", type=float, default=10.0)
parser.add_argument("--timing", help="folder of the timing reports of make check_views")
parser.add_argument("--logs", help="folder of the session logs")
parser.add_argument("--tolerance", type=float, default=2.0)
parser.add_argument("--model-tolerance", type=float, default=3.0)
parser.add_argument("--listed", nargs=5, metavar=("CORNER", "PORT", "ARC", "MODEL", "BLOCK"),
                    help="one model arc that may fail, with its figures in ps as the check prints them")
arguments = parser.parse_args()

# A listed arc is named by corner, port, arc (late, early, setup or hold) and
# both figures to two decimals. The check exits 3 when that arc fails exactly
# as listed and nothing else fails, and 1 when the arc passes or moves.
listed = tuple(arguments.listed) if arguments.listed else None
if listed:
    if listed[2] not in ("late", "early", "setup", "hold"):
        sys.exit(f"--listed: arc {listed[2]} is none of late, early, setup and hold")
    for figure in listed[3:]:
        if not re.fullmatch(r"-?\d+\.\d\d", figure):
            sys.exit(f"--listed: figure {figure} is not written to two decimals")

views   = pathlib.Path(arguments.views)
corners = arguments.corners.split(",")
failures = []
listed_seen   = False
listed_failed = False


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

names = ["ptpm.gds", "ptpm.lef", "ptpm.v", "ptpm.spef", "ptpm_func.sdc", "ptpm_shift.sdc", "ptpm_func_model.sdc"]
names += [f"ptpm_{corner}.lib" for corner in corners]
for name in names:
    path = views / name
    if not path.exists():
        fail(f"{name}: missing")
    elif path.stat().st_size == 0:
        fail(f"{name}: empty")
if failures:
    sys.exit(1)


# ------------------------------------------------------------------------------
# Ports of the top module
# ------------------------------------------------------------------------------

# Declarations come ahead of the first wire, so reading stops there
def read_ports(path):
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if words and words[0] == "wire":
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
                continue
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


ports = read_ports(arguments.netlist)
if not ports:
    sys.exit(f"no ports read from {arguments.netlist}")
if read_ports(views / "ptpm.v") != ports:
    fail(f"ptpm.v: ports differ from {arguments.netlist}")

# Inputs that reach no instance pin and no assign have no arc to carry
netlist   = (views / "ptpm.v").read_text()
connected = set(re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", netlist))
for match in re.finditer(r"^\s*assign\s+(.*?);", netlist, re.M):
    connected.update(re.findall(r"\w+(?:\[\d+\])?", match.group(1)))
unloaded = {port for port, direction in ports.items() if direction == "input" and port not in connected}
print(f"{len(unloaded)} inputs drive nothing: {', '.join(sorted(unloaded)[:4])} ...")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

lef = (views / "ptpm.lef").read_text()
lef_pins = {}
for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    use = re.search(r"\bUSE\s+(\w+)", match.group(2))
    lef_pins[match.group(1)] = use.group(1) if use else "SIGNAL"

missing = sorted(set(ports) - set(lef_pins))
if missing:
    fail(f"ptpm.lef: {len(missing)} ports missing, first {missing[0]}")
for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    if lef_pins.get(supply) != use:
        fail(f"ptpm.lef: no {supply} pin of use {use}")
if not re.search(r"^\s*OBS\b", lef, re.M):
    fail("ptpm.lef: no obstructions")


with open(views / "ptpm.spef") as spef:
    if '*DESIGN "ptpm"' not in spef.read(4096):
        fail("ptpm.spef: no design ptpm in the header")


# ------------------------------------------------------------------------------
# Constraints of the model
# ------------------------------------------------------------------------------

# Clock ports and ports under case analysis need no data arcs
sdc = (views / "ptpm_func_model.sdc").read_text()
clocks = set(re.findall(r"^create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", sdc, re.M))
static = set(re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?(\w+)\}?\]", sdc, re.M))
if not clocks:
    fail("ptpm_func_model.sdc: no clock on a port")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Groups as (kind, argument, attributes, children); values as raw text
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.finditer(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^()]*)\)\s*;', text)
    root  = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1][2][token.group(5)] = token.group(6).strip()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def lookup(table, templates, slew, load):
    name  = table[1]
    index = dict(templates.get(name, {}))
    for key in ("index_1", "index_2"):
        if key in table[2]:
            index[key] = table[2][key]
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', table[2]["values"])]
    axes = []
    for key in ("index_1", "index_2"):
        if key in index:
            variable = index.get(key.replace("index", "variable"), "")
            point = load if "capacitance" in variable else slew
            axes.append((numbers(index[key]), point))
    values = rows if len(axes) == 2 else [rows[0]]
    if len(axes) == 1:
        axes.insert(0, ([0.0], 0.0))

    def weights(axis, point):
        if len(axis) == 1:
            return [(0, 1.0)]
        i = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
        share = (point - axis[i]) / (axis[i + 1] - axis[i])
        return [(i, 1.0 - share), (i + 1, share)]

    return sum(w1 * w2 * values[i][j]
               for i, w1 in weights(*axes[0])
               for j, w2 in weights(*axes[1]))


# Late clock-to-output, and the early one the writer marks with sdf_cond
def read_liberty(corner):
    name = f"ptpm_{corner}.lib"
    root = parse_liberty((views / name).read_text())
    library = next((group for group in root[3] if group[0] == "library"), None)
    cell = next((group for group in library[3] if group[0] == "cell"), None) if library else None
    if cell is None or cell[1] != "ptpm":
        fail(f"{name}: no cell ptpm")
        return {}

    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1]] = group[2]

    pins = {}
    for group in cell[3]:
        members = group[3] if group[0] == "bus" else [group]
        for pin in members:
            if pin[0] == "pin":
                pins[pin[1]] = pin
    libraries[corner] = (pins, templates)

    missing = sorted(set(ports) - set(pins))
    if missing:
        fail(f"{name}: {len(missing)} ports missing, first {missing[0]}")

    outputs = {}
    for port, direction in sorted(ports.items()):
        if port not in pins or port in clocks or port in unloaded or port.split("[")[0] in static:
            continue
        arcs = [group for group in pins[port][3]
                if group[0] == "timing" and group[2].get("related_pin") in clocks]
        kinds = {arc[2].get("timing_type", "") for arc in arcs}
        if direction == "output":
            wanted = {"rising_edge", "falling_edge"}
        else:
            wanted = {"setup_rising", "hold_rising", "setup_falling", "hold_falling",
                      "recovery_rising", "removal_rising"}
        if not kinds & wanted:
            fail(f"{name}: {port} has no clocked arc")
            continue
        if direction != "output":
            continue
        for arc in arcs:
            side = "early" if "sdf_cond" in arc[2] else "late"
            for table in arc[3]:
                if table[0] in ("cell_rise", "cell_fall"):
                    key = (port, arc[2]["related_pin"], side, table[0])
                    outputs[key] = lookup(table, templates, arguments.slew, arguments.load)
    return outputs


libraries = {}
delays = {corner: read_liberty(corner) for corner in corners}


# ------------------------------------------------------------------------------
# Corner order
# ------------------------------------------------------------------------------

# A model written with several corners loaded carries the slow
# clock-to-output at every corner, so each corner must be strictly faster
# than every corner after it
for step, faster in enumerate(corners):
    for slower in corners[step + 1:]:
        shared = sorted(set(delays[faster]) & set(delays[slower]))
        wrong  = [key for key in shared if not delays[faster][key] < delays[slower][key]]
        if not shared:
            fail(f"no clock-to-output shared by {faster} and {slower}")
        elif wrong:
            port, clock, side, table = wrong[0]
            fail(f"{faster} not faster than {slower} on {len(wrong)} of {len(shared)} arcs, first {port} "
                 f"{side} {table}: {delays[faster][wrong[0]]:.1f} ps against {delays[slower][wrong[0]]:.1f} ps")
        else:
            print(f"{faster} faster than {slower} on all {len(shared)} clock-to-output arcs")

# Worst late clock-to-output of each clock
for clock in sorted(clocks):
    figures = []
    for corner in corners:
        late = [(value, key[0]) for key, value in delays[corner].items() if key[1] == clock and key[2] == "late"]
        if late:
            value, port = max(late)
            figures.append(f"{corner} {value:.1f} ps ({port})")
    print(f"clock-to-output from {clock} at {arguments.slew:g} ps, {arguments.load:g} fF: " + ", ".join(figures))

# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_propagated_clock",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_input_transition", "set_load",
    "set_case_analysis", "set_timing_derate", "set_false_path", "set_max_delay", "set_min_delay",
    "set_multicycle_path", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "list"}


# Statements with their continued lines joined, and their first line number
def statements(text):
    joined, start = "", 0
    for number, line in enumerate(text.splitlines(), 1):
        if not joined:
            start = number
        if line.endswith("\\"):
            joined += line[:-1] + " "
            continue
        joined += line
        if joined.strip() and not joined.lstrip().startswith("#"):
            yield start, " ".join(joined.split())
        joined = ""
    if joined.strip():
        yield start, " ".join(joined.split())


def port_names(statement):
    return re.findall(r"get_ports \{([^{}]+)\}", statement)


# An integrator's timer has neither sign-off's procedures nor the flow's
# variables, so only SDC commands and object queries may stand in the file,
# and every name must be written out
def read_plain_sdc(name):
    found, wrong = [], []
    for number, statement in statements((views / name).read_text()):
        command = statement.split()[0]
        bare = re.sub(r"\{[^{}]*\}", "{}", statement)
        queries = set(re.findall(r"\[(\w+)", bare)) - SDC_QUERIES
        if command not in SDC_COMMANDS:
            wrong.append(f"line {number}: {command} is not an SDC command")
        elif "$" in bare or ";" in bare:
            wrong.append(f"line {number}: Tcl substitution left in")
        elif queries:
            wrong.append(f"line {number}: {', '.join(sorted(queries))} is not an SDC query")
        elif command == "set_driving_cell" and "-library" in statement.split():
            wrong.append(f"line {number}: set_driving_cell names the library of one corner")
        found.append(statement)
    for text in wrong[:5]:
        fail(f"{name} {text}")
    if len(wrong) > 5:
        fail(f"{name}: {len(wrong) - 5} more statements that are not plain SDC")
    return found


inputs   = {port for port, direction in ports.items() if direction == "input"}
outputs  = {port for port, direction in ports.items() if direction == "output"}
sdc_statements = {}
case_ports = {}
for mode in ("func", "shift", "func_model"):
    name  = f"ptpm_{mode}.sdc"
    found = read_plain_sdc(name)
    sdc_statements[mode] = found

    def named(command):
        return {port for statement in found if statement.split()[0] == command for port in port_names(statement)}

    clock_ports = named("create_clock")
    clock_names = {match for statement in found for match in re.findall(r"^create_clock -name (\S+)", statement)}
    case_ports[mode] = named("set_case_analysis")
    wanted = [
        ("set_input_delay", inputs - clock_ports),
        ("set_output_delay", outputs),
        ("set_load", outputs),
    ]
    if mode == "func_model":
        if named("set_driving_cell"):
            fail(f"{name}: set_driving_cell left in")
    else:
        wanted.append(("set_driving_cell", inputs))
    for command, needed in wanted:
        missing = sorted(needed - named(command))
        if missing:
            fail(f"{name}: {len(missing)} ports without {command}, first {missing[0]}")
    for clock in sorted(clock_names):
        for option in ("-setup", "-hold"):
            if not any(re.match(rf"set_clock_uncertainty {option} \S+ {clock}$", statement) for statement in found):
                fail(f"{name}: no {option[1:]} uncertainty on {clock}")
        if f"set_propagated_clock [get_clocks {{{clock}}}]" not in found:
            fail(f"{name}: {clock} not propagated")
    for option in ("-early", "-late"):
        if not any(re.fullmatch(rf"set_timing_derate(?: -\w+)* {option} [\d.]+", statement) for statement in found):
            fail(f"{name}: no {option[1:]} derate on the whole design")

    # The instance of each reference pin must stand in the hand-off netlist
    references = {match for statement in found for match in re.findall(r"-reference_pin \[get_pins \{([^{}]+)\}\]", statement)}
    if not references:
        fail(f"{name}: no port delay refers to a register pin")
    for pin in sorted(references):
        instance = pin.rsplit("/", 1)[0]
        if f"\\{instance} " not in netlist and not re.search(rf"\s{re.escape(instance)}\s*\(", netlist):
            fail(f"{name}: reference pin {pin} is not in ptpm.v")

# The port delays' reference, as the writer of the views measured it
for line in (views / "ptpm_func.sdc").read_text().splitlines():
    if re.match(r"#\s+clk_\w+\s+\S+/CLK\s+slow", line):
        print("reference" + line[1:])


# ------------------------------------------------------------------------------
# Timing of the views against the block's own
# ------------------------------------------------------------------------------

def show(value):
    return "none" if value is None else f"{value:.2f}"


# Figures by (kind, name, check); a report must end with its end line and
# every line before it must read
def read_report(name, pattern):
    path = timing / name
    if not path.exists():
        fail(f"{name}: missing")
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{name}: no end line, so the session stopped early")
        return None
    figures = {}
    for number, line in enumerate(lines[:-1], 1):
        match = re.fullmatch(pattern, line)
        if not match:
            fail(f"{name} line {number}: cannot read '{line}'")
            continue
        *key, value = match.groups()
        figures[tuple(key)] = None if value == "none" else float(value)
    return figures


def compare(label, reference, other, keys, tolerance):
    wrong = []
    for key in keys:
        if key not in reference or key not in other:
            wrong.append(f"{' '.join(key)} missing")
        elif (reference[key] is None) != (other[key] is None):
            wrong.append(f"{' '.join(key)}: {show(reference[key])} against {show(other[key])}")
        elif reference[key] is not None and abs(reference[key] - other[key]) > tolerance:
            wrong.append(f"{' '.join(key)}: {show(reference[key])} against {show(other[key])} ps")
    for text in wrong[:5]:
        fail(f"{label}: {text}")
    if len(wrong) > 5:
        fail(f"{label}: {len(wrong) - 5} more")
    spread = [abs(reference[key] - other[key]) for key in keys
              if reference.get(key) is not None and other.get(key) is not None]
    print(f"{label}: {len(keys)} figures, {len(wrong)} apart, largest gap {max(spread, default=0):.2f} ps")


# Constraints as a session wrote them back, with the reference pins and the
# library of the input driver left out, because each session picks its own
def constraint_set(path):
    found = set()
    for number, statement in statements(path.read_text()):
        statement = re.sub(r"-reference_pin \[get_pins \{[^{}]+\}\]", "-reference_pin PIN", statement)
        found.add(re.sub(r" -library \S+", "", statement))
    return found


if arguments.timing:
    timing = pathlib.Path(arguments.timing)
    modes  = ("func", "shift")
    check_corners = ("slow", "fast")
    slack_line = r"(group|port|arrival) (\S+) (setup|hold) (none|-?\d+\.\d+)"

    # Port groups as the sessions define them
    groups_tcl  = pathlib.Path("flow/views_groups.tcl").read_text()
    port_groups = {name: patterns.split() for name, side, patterns
                   in re.findall(r"^\s+(\w+)\s+-(from|to)\s+\{([^}]*)\}", groups_tcl, re.M)}
    path_groups = re.search(r"set path_groups \{(.*?)\}\n", groups_tcl, re.S).group(1)
    path_groups = [name.replace(" ", "_") for name in re.findall(r"\{[^}]*\}|\S+", path_groups)]
    path_groups = [name.strip("{}") for name in path_groups]
    output_groups = [name for name in port_groups
                     if any(fnmatch.fnmatchcase(port, pattern) for port in outputs for pattern in port_groups[name])]
    if not port_groups or not output_groups:
        fail("flow/views_groups.tcl: no port groups read")

    table = []
    for mode in modes:
        quiet = unloaded | case_ports[mode]
        clock_ports = {"clk_core", "clk_host"}
        for corner in check_corners:
            block    = read_report(f"block_{mode}_{corner}.txt", slack_line)
            resolved = read_report(f"resolved_{mode}_{corner}.txt", slack_line)
            handoff  = read_report(f"handoff_{mode}_{corner}.txt", slack_line)
            if None in (block, resolved, handoff):
                continue
            group_keys = [("group", name, check) for name in path_groups for check in ("setup", "hold")]
            for key in group_keys:
                if key not in block:
                    fail(f"block_{mode}_{corner}.txt: {' '.join(key)} missing")

            # Timers differ in the clock arrival that an output captures
            # against at its reference pin. OpenSTA takes the pin's late
            # arrival for setup and its early one for hold, with no credit for
            # the shared tree. The router takes the early one for setup and the
            # late one for hold, less the shared tree, which then depends on
            # where the pin sits. Outputs are therefore judged by the data
            # arrival at the port, and the worst arrival stands for each output
            # group; their slack is shown.
            for figures in (block, resolved, handoff):
                for name in output_groups:
                    for check in ("setup", "hold"):
                        values = [figures.get(("arrival", port, check)) for port in outputs
                                  if any(fnmatch.fnmatchcase(port, pattern) for pattern in port_groups[name])]
                        values = [value for value in values if value is not None]
                        figures[("worst_arrival", name, check)] = \
                            (max(values) if check == "setup" else min(values)) if values else None

            judged = [key for key in group_keys if key[1] not in output_groups]
            judged += [("worst_arrival", name, check) for name in output_groups for check in ("setup", "hold")]
            judged += [key for key in block if key[0] == "arrival"]
            shown = [key for key in group_keys if key[1] in output_groups]
            shown += [("port", port, check) for port in sorted(outputs) for check in ("setup", "hold")]

            def output_slack(label, other):
                gaps = [other[key] - block[key] for key in shown
                        if block.get(key) is not None and other.get(key) is not None]
                if gaps:
                    print(f"{label}: output slack {min(gaps):+.2f} to {max(gaps):+.2f} ps from the router's, not judged")

            # The hand-off constraints in the router, against sign-off's
            # A clock port's slack is the worst of every path its clock
            # reaches, groups to other clocks and outputs included, not a
            # port budget, so the clock ports are judged by their groups
            label = f"{mode} {corner}, hand-off constraints in the router"
            inputs_judged = [("port", port, check) for port in sorted(inputs - clock_ports)
                             for check in ("setup", "hold")]
            compare(label, block, resolved, judged + inputs_judged, arguments.tolerance)
            output_slack(label, resolved)

            # The hand-off views in the plain timer. Inputs that drive nothing
            # and those held by case analysis have no path, yet the plain timer
            # gives them a slack, so they and the clock ports are left out.
            label = f"{mode} {corner}, hand-off views in the plain timer"
            inputs_judged = [("port", port, check) for port in sorted(inputs - quiet - clock_ports)
                             for check in ("setup", "hold")]
            if mode == "func":
                compare(label, block, handoff, judged + inputs_judged, arguments.tolerance)
                output_slack(label, handoff)
            else:
                # The plain timer passes no rising edge through a clock gate
                # whose SE is held at 1, so shift mode is shown, not judged
                keys = judged + inputs_judged
                untimed = sum(1 for key in keys if block.get(key) is not None and handoff.get(key) is None)
                print(f"{label}: not judged, {untimed} of {len(keys)} figures have no path there")

            for key in group_keys + [("worst_arrival", name, check) for name in output_groups
                                     for check in ("setup", "hold")]:
                table.append((mode, corner, key, block.get(key), resolved.get(key), handoff.get(key)))

            # Constraints as each session read them
            original = constraint_set(timing / f"block_{mode}_{corner}.sdc")
            for kind in ("resolved", "handoff"):
                path = timing / f"{kind}_{mode}_{corner}.sdc"
                if not path.exists():
                    fail(f"{path.name}: missing")
                    continue
                written = constraint_set(path)
                reader  = "router" if kind == "resolved" else "plain timer"
                if written != original:
                    extra, lost = sorted(written - original), sorted(original - written)
                    fail(f"{mode} {corner}, constraints as the {reader} read them: {len(extra) + len(lost)} statements "
                         f"differ from sign-off's, first {(lost or extra)[0][:160]}")
                else:
                    print(f"{mode} {corner}, constraints as the {reader} read them: {len(written)} statements, "
                          f"as sign-off's")

            # The plain timer must read every line of the hand-off constraints
            if arguments.logs:
                log = pathlib.Path(arguments.logs) / f"views_handoff_{mode}_{corner}.log"
                if not log.exists():
                    fail(f"{log.name}: missing")
                else:
                    for line in log.read_text().splitlines():
                        if re.match(r"(Warning|Error)\b", line) and ".sdc" in line:
                            fail(f"{log.name}: {line[:160]}")

    print()
    print(f"{'mode':6} {'corner':6} {'figure':30} {'block':>10} {'resolved':>10} {'hand-off':>10}")
    for mode, corner, key, *values in table:
        label = f"{key[1]} {key[2]}" if key[0] == "group" else f"{key[1]} {key[2]} arrival"
        print(f"{mode:6} {corner:6} {label:30} " + " ".join(f"{show(value):>10}" for value in values))
    print()


# ------------------------------------------------------------------------------
# Timing models against the block
# ------------------------------------------------------------------------------

# The model's checks carry the block's derates and leave out the clock
# uncertainty, and its delay arcs carry no derate: a top's timer derates them
# as it does any cell. So the block's own slack, with the probed ports counted
# from the clock ports' edges and no delay outside, is turned into setup,
# hold and clock-to-output, and each arc of the model is read at a 0 ps edge
# (the model's constraints set no driver) and the outputs' own load.
if arguments.timing:
    model_sdc = sdc_statements["func_model"]
    periods, setup_margin, hold_margin, derate, loads = {}, {}, {}, {}, {}
    for statement in model_sdc:
        if match := re.match(r"create_clock -name (\S+) -period ([\d.]+)", statement):
            periods[match.group(1)] = float(match.group(2))
        elif match := re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", statement):
            (setup_margin if match.group(1) == "setup" else hold_margin)[match.group(3)] = float(match.group(2))
        elif match := re.fullmatch(r"set_timing_derate((?: -\w+)*) -(early|late) ([\d.]+)", statement):
            kinds = set(match.group(1).split()) or {"-cell_delay", "-net_delay"}
            for kind in kinds:
                derate[(kind, match.group(2))] = float(match.group(3))
        elif match := re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{([^{}]+)\}\]", statement):
            loads[match.group(2)] = float(match.group(1))
    for side in ("early", "late"):
        if derate.get(("-cell_delay", side)) != derate.get(("-net_delay", side)):
            fail(f"ptpm_func_model.sdc: {side} cell and net derates differ, which the model's arcs cannot carry")

    if not periods:
        fail("ptpm_func_model.sdc: no clock read")
    for clock in list(periods):
        if clock not in setup_margin or clock not in hold_margin:
            fail(f"ptpm_func_model.sdc: no uncertainty on {clock}")
            periods.clear()

    probe_line = r"probe (\S+) (input|output) (\S+) (setup|hold) (none|-?\d+\.\d+)"
    print(f"{'corner':8} {'port':16} {'figure':16} {'block':>9} {'model':>9}")
    for corner in corners:
        probes = read_report(f"model_{corner}.txt", probe_line)
        if probes is None or corner not in libraries or not periods:
            continue
        pins, templates = libraries[corner]
        for (port, direction, clock, check), slack in sorted(probes.items()):
            if slack is None:
                fail(f"model_{corner}.txt: no path at {port}")
                continue
            if clock not in periods:
                fail(f"model_{corner}.txt: {port} is timed against {clock}, which the model's constraints lack")
                continue
            arcs = [group for group in pins.get(port, ("", "", {}, []))[3]
                    if group[0] == "timing" and group[2].get("related_pin") == clock]

            def read_arcs(wanted, tables):
                return [lookup(table, templates, 0.0, loads.get(port, 0.0))
                        for arc in arcs if wanted(arc[2]) for table in arc[3] if table[0] in tables]

            if direction == "input":
                kind  = f"{check}_rising"
                model = read_arcs(lambda attributes: attributes.get("timing_type") == kind,
                                  ("rise_constraint", "fall_constraint"))
                model = max(model) if model else None
                if check == "setup":
                    block = periods[clock] - setup_margin[clock] - slack
                else:
                    block = -slack - hold_margin[clock]
                figure = f"{check} time"
            else:
                late  = check == "setup"
                model = read_arcs(lambda attributes: attributes.get("timing_type") == "rising_edge"
                                  and ("sdf_cond" in attributes) != late, ("cell_rise", "cell_fall"))
                side  = "late" if late else "early"
                model = (max(model) if late else min(model)) * derate.get(("-cell_delay", side), 1.0) if model else None
                if late:
                    block = periods[clock] - setup_margin[clock] - slack
                else:
                    block = slack + hold_margin[clock]
                figure = f"{side} clock-to-out"
            if model is None:
                fail(f"ptpm_{corner}.lib: no {check} arc of {port} from {clock}")
                continue
            gap = model - block
            text = f"ptpm_{corner}.lib: {port} {figure} {model:.2f} ps against the block's {block:.2f} ps"
            print(f"{corner:8} {port:16} {figure:16} {block:9.2f} {model:9.2f}")
            if listed and not listed_seen and (corner, port, figure.split()[0]) == listed[:3]:
                listed_seen = True
                if abs(gap) > arguments.model_tolerance and (f"{model:.2f}", f"{block:.2f}") == listed[3:]:
                    listed_failed = True
                    print(f"LISTED {text}")
                    continue
                fail(f"{text}, listed as {listed[3]} ps against {listed[4]} ps")
            if abs(gap) > arguments.model_tolerance:
                fail(text)

if listed and not listed_seen:
    fail(f"listed arc {' '.join(listed[:3])} not reached")

print(f"{len(ports)} ports, {len(failures)} failures" + (", 1 listed" if listed_failed else ""))
if failures:
    sys.exit(1)
sys.exit(3 if listed_failed else 0)
