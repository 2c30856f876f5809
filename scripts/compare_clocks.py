#!/usr/bin/env python3
# ==============================================================================
# compare_clocks.py
# Clock arrival of a layout against a reference release
# ==============================================================================

import argparse
import bisect
import pathlib
import re
import sys

CLOCKS  = ("clk_core", "clk_host")
CORNERS = ("slow", "typical", "fast")
SOURCES = ("report mean", "func SDC midpoint", "shift SDC midpoint", "model min tree", "model max tree")

parser = argparse.ArgumentParser()
parser.add_argument("reference", help="reference layout folder, or one of its clock reports or views")
parser.add_argument("layout", help="layout folder, or the matching file")
parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, in ps")
parser.add_argument("--slew", type=float, default=40.0, help="clock slew at which the models are read, in ps")
parser.add_argument("--names", default="1.1,1.2", help="column titles of the reference and the layout")
# The parent balances to the mean register arrival. The models' tree paths
# are the earliest and latest clock pins, SRAM pins among them, so they are
# shown beside it and judged only when asked.
parser.add_argument("--judge-tree", action="store_true", help="hold the models' tree paths to the limit too")
arguments = parser.parse_args()

names = arguments.names.split(",")
if len(names) != 2:
    parser.error("--names takes two titles separated by a comma")

problems = []


class Unread(Exception):
    pass


# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Only the first table is read. It ends at the first blank line, and every
# row of it must read in full.
def read_report(path):
    lines = path.read_text().splitlines()
    if not lines:
        raise Unread(f"{path}: empty")
    header = lines[0].split()
    for column in ("clock", "corner", "mean_ps"):
        if column not in header:
            raise Unread(f"{path}: line 1: no column {column}")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        if len(fields) != len(header):
            raise Unread(f"{path}: line {number}: {len(fields)} fields, not {len(header)}: {line.strip()}")
        row = dict(zip(header, fields))
        try:
            mean = float(row["mean_ps"])
        except ValueError:
            raise Unread(f"{path}: line {number}: mean_ps is not a number: {row['mean_ps']}")
        key = (row["clock"], row["corner"], "report mean")
        if key in figures:
            raise Unread(f"{path}: line {number}: {row['clock']} {row['corner']} listed twice")
        figures[key] = mean
    else:
        raise Unread(f"{path}: the first table has no end")
    return figures


# ------------------------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------------------------

# The header names one reference pin a clock, with its early and late
# arrival at each corner. Their midpoint stands for the mean register arrival.
def read_sdc(path, source):
    lines = path.read_text().splitlines()
    start = next((number for number, line in enumerate(lines)
                  if "Port delays count from the clock arrival" in line), None)
    if start is None:
        raise Unread(f"{path}: no clock arrival in the header")
    pins = {}
    figures = {}
    for number in range(start + 2, len(lines)):
        line = lines[number]
        if line.strip() == "#":
            break
        match = re.fullmatch(r"#\s+(\w+)\s+(\S+)((?:\s+\w+\s+-?\d+\.\d+:-?\d+\.\d+)+)\s*", line)
        if not match:
            raise Unread(f"{path}: line {number + 1}: cannot read: {line.strip()}")
        clock, pin, arrivals = match.groups()
        if clock in pins:
            raise Unread(f"{path}: line {number + 1}: a second reference pin of {clock}")
        pins[clock] = pin
        for corner, early, late in re.findall(r"(\w+)\s+(-?\d+\.\d+):(-?\d+\.\d+)", arrivals):
            figures[(clock, corner, source)] = (float(early) + float(late)) / 2.0
    else:
        raise Unread(f"{path}: the header has no end")
    if not pins:
        raise Unread(f"{path}: no reference pin in the header")
    return figures


# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

def group_body(text, start, path, what):
    opening = text.find("{", start)
    if opening < 0:
        raise Unread(f"{path}: {what} has no body")
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Unread(f"{path}: {what} is not closed")


def numbers(text, path, what):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unread(f"{path}: {what}: cannot read {text}")


def interpolate(axis, values, point):
    if len(axis) < 2:
        return values[0]
    i = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + share * (values[i + 1] - values[i])


# The clock tree paths of each clock pin, rising edge, at the given slew
def read_model(path, corner):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")

    library = re.search(r'^\s*library\s*\(\s*"?(\w+)"?\s*\)', text, flags=re.M)
    if not library:
        raise Unread(f"{path}: no library group")
    found = library.group(1).removeprefix("ptpm_")
    if corner is None:
        corner = found
    if found != corner or corner not in CORNERS:
        raise Unread(f"{path}: library {library.group(1)} is not ptpm_{corner}")

    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)', text):
        body = group_body(text, match.end(), path, f"template {match.group(1)}")
        variable = re.search(r"variable_1\s*:\s*(\w+)\s*;", body)
        index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
        if variable and index:
            templates[match.group(1)] = (variable.group(1),
                                         numbers(index.group(1), path, f"template {match.group(1)}"))

    figures = {}
    for clock in CLOCKS:
        pins = list(re.finditer(rf'\bpin\s*\(\s*"?{clock}"?\s*\)', text))
        if len(pins) != 1:
            raise Unread(f"{path}: {len(pins)} pin groups of {clock}, not one")
        pin = group_body(text, pins[0].end(), path, f"pin {clock}")
        for match in re.finditer(r"\btiming\s*\(\s*\)", pin):
            arc = group_body(pin, match.end(), path, f"timing arc of {clock}")
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            what = f"{clock} {kind.group(1)}"
            table = re.search(r"\bcell_rise\s*\(\s*(\w+)\s*\)", arc)
            if not table:
                raise Unread(f"{path}: {what} has no cell_rise")
            body = group_body(arc, table.end(), path, what)
            values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', body)
            if not values:
                raise Unread(f"{path}: {what} has no values")
            values = numbers(values.group(1), path, what)
            index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', body)
            if table.group(1) == "scalar":
                axis = [0.0]
            elif index:
                axis = numbers(index.group(1), path, what)
            elif table.group(1) in templates:
                variable, axis = templates[table.group(1)]
                if variable not in ("input_net_transition", "related_pin_transition"):
                    raise Unread(f"{path}: {what} is indexed by {variable}, not the clock slew")
            else:
                raise Unread(f"{path}: {what} names template {table.group(1)}, which is not defined")
            if len(axis) != len(values):
                raise Unread(f"{path}: {what} has {len(values)} values on {len(axis)} slews")
            source = "model min tree" if kind.group(1).startswith("min") else "model max tree"
            key = (clock, corner, source)
            if key in figures:
                raise Unread(f"{path}: {what} given twice")
            figures[key] = interpolate(axis, values, arguments.slew)
    return figures


# ------------------------------------------------------------------------------
# Figures of a folder or a file
# ------------------------------------------------------------------------------

def read_file(path, corner=None, source=None):
    if not path.is_file():
        raise Unread(f"{path}: missing")
    if path.suffix == ".txt":
        return read_report(path)
    if path.suffix == ".sdc":
        return read_sdc(path, source or ("shift SDC midpoint" if "shift" in path.name else "func SDC midpoint"))
    if path.suffix == ".lib":
        return read_model(path, corner)
    raise Unread(f"{path}: neither a clock report (.txt), constraints (.sdc) nor a model (.lib)")


def files_of(folder):
    views = folder / "views"
    files = [(folder / "reports" / "13_final_clocks.txt", None),
             (views / "ptpm_func.sdc", None),
             (views / "ptpm_shift.sdc", None)]
    files += [(views / f"ptpm_{corner}.lib", corner) for corner in CORNERS]
    return files


def gather(files, source=None):
    figures = {}
    for path, corner in files:
        try:
            figures.update(read_file(path, corner, source))
        except (Unread, OSError, UnicodeDecodeError) as error:
            problems.append(str(error))
            print(f"FAIL {error}")
    return figures


reference = pathlib.Path(arguments.reference)
layout    = pathlib.Path(arguments.layout)
if reference.is_dir() or layout.is_dir():
    before  = gather(files_of(reference))
    after   = gather(files_of(layout))
    corners = CORNERS
    sources = SOURCES
elif reference.suffix != layout.suffix:
    parser.error("the two files must be of one kind")
else:
    # A pair of constraints is compared under the reference's mode, and a
    # pair of models at the reference's corner
    sources = {".txt": ["report mean"], ".lib": ["model min tree", "model max tree"]}.get(
        reference.suffix, ["shift SDC midpoint" if "shift" in reference.name else "func SDC midpoint"])
    before  = gather([(reference, None)], sources[0])
    after   = gather([(layout, None)], sources[0])
    corners = CORNERS
    if reference.suffix == ".lib":
        corners = sorted({key[1] for key in before} or {key[1] for key in after})

wanted = [(clock, corner, source) for clock in CLOCKS for corner in corners for source in sources]
if not wanted and not problems:
    problems.append("no figure to compare")
    print("FAIL no figure to compare")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

print()
print(f"{'clock':<9} {'corner':<8} {'source':<19} {names[0]:>8} {names[1]:>8} {'diff':>7}  verdict")
over = 0
missing = 0
for key in wanted:
    clock, corner, source = key
    old = before.get(key)
    new = after.get(key)
    if old is None or new is None:
        missing += 1
        shown = [f"{value:8.2f}" if value is not None else f"{'-':>8}" for value in (old, new)]
        print(f"{clock:<9} {corner:<8} {source:<19} {shown[0]} {shown[1]} {'-':>7}  MISSING")
        continue
    difference = new - old
    verdict = "pass"
    if source.startswith("model") and not arguments.judge_tree:
        verdict = "shown"
    elif abs(difference) > arguments.limit + 1e-9:
        verdict = "FAIL"
        over += 1
    print(f"{clock:<9} {corner:<8} {source:<19} {old:8.2f} {new:8.2f} {difference:+7.2f}  {verdict}")

print()
judged = len([key for key in wanted if arguments.judge_tree or not key[2].startswith("model")])
print(f"{len(wanted)} figures, {judged} judged, {over} over {arguments.limit:.1f} ps, {missing} missing, "
      f"{len(problems)} unread files")
if over or missing or problems:
    print("compare_clocks: FAIL")
    sys.exit(1)
print("compare_clocks: PASS")
