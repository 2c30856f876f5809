#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py
# Placed design held to the floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

ASPECT          = 2.0
ASPECT_TOLERANCE = 0.02
UTILIZATION     = 62.0
UTILIZATION_MAX = 72.0
HALO_UM         = 2.0
PIN_LAYERS      = ("M5", "M7")
TOP_SIGNAL      = 7
ROTATED         = {"E", "W", "FE", "FW"}
SRAMS           = ("fakeregfile_64x64", "fakeram7_256x256", "fakeram_256x64")
SCAN_CHAINS     = 16
HOST_CHAIN      = 15
CHAIN_SPREAD    = 1
ROW_HEIGHT      = 270
PASS_THROUGH    = {"A": "Y"}
FIRST_STAGE     = re.compile(r"\.stage1(\\?\[\d+\\?\])?\$")
RESET_SYNC      = re.compile(r"reset_sync|_reset_\w*_sync")


# ------------------------------------------------------------------------------
# Port order, west to east
# ------------------------------------------------------------------------------

def port_order():
    capture = [("tdata", 256), ("tuser", 80), ("tkeep", 32), ("tvalid", 0), ("tlast", 0)]
    groups = []
    for port in (0, 1):
        groups += [(f"cap{port}_{name}", width) for name, width in capture]
    groups += [("clk_core", 0), ("rst_core_n", 0)]
    for port in (2, 3):
        groups += [(f"cap{port}_{name}", width) for name, width in capture]
    groups += [("cfg_tdata", 64), ("cfg_tkeep", 8), ("cfg_tvalid", 0), ("cfg_tlast", 0), ("cfg_tready", 0)]
    groups += [("rpt_tdata", 64), ("rpt_tkeep", 8), ("rpt_tvalid", 0), ("rpt_tlast", 0), ("rpt_tready", 0)]
    groups += [("clk_host", 0), ("rst_host_n", 0), ("scan_en", 0), ("test_mode", 0)]
    groups += [("scan_in", 16), ("scan_out", 16)]
    names = []
    for name, width in groups:
        names += [f"{name}[{bit}]" for bit in range(width)] if width else [name]
    return names


# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

def cell_sizes():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    sizes = {}
    for lef in platform.glob("*.lef"):
        master = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "routed_layers": set()}

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", rest)
        design["components"][name] = {
            "master": master,
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            "halo": tuple(int(v) for v in halo.groups()) if halo else None,
        }

    for statement in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", statement)
        if not match or "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "box": tuple(int(v) for v in layer.groups()[1:]) if layer else None,
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
        }

    for statement in section("BLOCKAGES").split(";"):
        if "PLACEMENT" in statement and "SOFT" in statement:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            design["blockages"].append(tuple(int(v) for v in box.groups()))

    for statement in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    return design


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def box_of(component, sizes, dbu):
    x, y, orientation = component["place"]
    width, height = sizes[component["master"]]
    if orientation in ROTATED:
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(design, sizes, core, failures, figures, above_only=False, most=UTILIZATION_MAX):
    dbu = design["dbu"]
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    figures["die_um"] = f"{(x2 - x1) / dbu:.3f} x {(y2 - y1) / dbu:.3f}"
    figures["core_aspect"] = f"{core_aspect:.3f}"
    if abs(core_aspect - ASPECT) > ASPECT_TOLERANCE or abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"outline: core {core_aspect:.3f}:1 and die {aspect:.3f}:1, not {ASPECT}:1 with the long edge south")

    used = 0.0
    for component in design["components"].values():
        if component["place"] is None:
            failures.append("placement: unplaced instances")
            break
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    utilization = 100.0 * used / core_area
    figures["utilization_pct"] = f"{utilization:.1f}"
    if above_only:
        if utilization > most:
            failures.append(f"utilization: {utilization:.1f}% of the core, over {most}%")
    elif not UTILIZATION <= utilization <= most:
        failures.append(f"utilization: {utilization:.1f}% of the core, outside {UTILIZATION} to {most}%")


def check_keepouts(design, sizes, failures, figures):
    dbu = design["dbu"]
    halo = round(HALO_UM * dbu)
    keepouts = []
    for name, component in design["components"].items():
        if component["master"] not in SRAMS:
            continue
        if component["halo"] is None or min(component["halo"]) < halo:
            failures.append(f"keep-out: {name} has a halo under {HALO_UM} um")
        x1, y1, x2, y2 = box_of(component, sizes, dbu)
        keepouts.append((name, (x1 - halo, y1 - halo, x2 + halo, y2 + halo)))

    intruders = 0
    for name, component in design["components"].items():
        if component["master"] in SRAMS or component["master"].startswith("TAPCELL"):
            continue
        box = box_of(component, sizes, dbu)
        for sram, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    failures.append(f"keep-out: {name} lies within {HALO_UM} um of {sram}")
    figures["cells_in_keepouts"] = intruders

    # One mouth under each lane channel and the histogram channel, and one at
    # the north end of each queue channel, whose south end is the core edge
    lanes = {re.search(r"g_lane\\?\[(\d+)", name).group(1)
             for name, component in design["components"].items()
             if component["master"] == "fakeram7_256x256"}
    slices = sum(1 for component in design["components"].values() if component["master"] == "fakeregfile_64x64")
    mouths = len(lanes) + 1 + slices // 2
    figures["soft_blockages"] = len(design["blockages"])
    if len(design["blockages"]) < mouths:
        failures.append(f"keep-out: {len(design['blockages'])} soft blockages at channel mouths, {mouths} expected")


def check_pins(design, failures, figures):
    expected = port_order()
    pins = design["pins"]
    missing = [name for name in expected if name not in pins]
    extra = [name for name in pins if name not in expected]
    if missing or extra:
        failures.append(f"pins: {len(missing)} ports missing (such as {missing[:3]}), {len(extra)} unknown (such as {extra[:3]})")
        return

    south = design["die"][1]
    placed = []
    off_edge = []
    for name in expected:
        pin = pins[name]
        if pin["place"] is None or pin["box"] is None:
            failures.append(f"pins: {name} is not placed")
            return
        x, y, _ = pin["place"]
        if y + min(pin["box"][1], pin["box"][3]) != south:
            off_edge.append(name)
        placed.append((x, name, pin["layer"]))
    if off_edge:
        failures.append(f"pins: {len(off_edge)} pins off the south edge, such as {off_edge[0]}")

    west_to_east = [name for _, name, _ in sorted(placed)]
    if west_to_east != expected:
        first = next(i for i, (a, b) in enumerate(zip(west_to_east, expected)) if a != b)
        failures.append(f"pins: order breaks at position {first}: {west_to_east[first]} where {expected[first]} belongs")

    layers = [layer for _, _, layer in sorted(placed)]
    wrong = [i for i, layer in enumerate(layers) if layer != PIN_LAYERS[i % 2]]
    if wrong:
        failures.append(f"pins: {len(wrong)} pins off the M5 and M7 alternation, first at position {wrong[0]} on {layers[wrong[0]]}")
    figures["pins"] = len(placed)


def check_orientations(design, failures, figures):
    ways = {}
    for name, component in design["components"].items():
        if component["master"] not in SRAMS or component["place"] is None:
            continue
        orientation = component["place"][2]
        if orientation in ROTATED:
            failures.append(f"macros: {name} is turned by 90 degrees ({orientation})")
        lane = re.search(r"g_lane\\?\[(\d+)", name)
        if component["master"] == "fakeram7_256x256" and lane:
            ways.setdefault(int(lane.group(1)), []).append((name, orientation))

    for lane, members in sorted(ways.items()):
        members.sort()
        if [orientation for _, orientation in members] != ["S", "FS"]:
            failures.append(f"macros: lane {lane} ways are {[o for _, o in members]}, not way 0 S and way 1 FS")
    figures["lanes"] = len(ways)


def check_layers(design, failures, figures):
    setup = (ROOT / "flow" / "setup.tcl").read_text()
    match = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", setup)
    if not match:
        failures.append("layers: the flow sets no signal routing layers")
    else:
        low, high = int(match.group(1)), int(match.group(2))
        figures["signal_layers"] = f"M{low}-M{high}"
        if low < 1 or high > TOP_SIGNAL:
            failures.append(f"layers: signals may route on M{low} to M{high}, beyond M1 to M{TOP_SIGNAL}")
    above = sorted(layer for layer in design["routed_layers"] if int(layer[1:]) > TOP_SIGNAL)
    if above:
        failures.append(f"layers: signal wires on {', '.join(above)}")


def check_scan(design, require_chains, failures, figures):
    masters = {name: component["master"] for name, component in design["components"].items()}
    plain = [name for name, master in masters.items() if master.startswith("DFFHQ")]
    scan = [name for name, master in masters.items() if master.startswith("SDFH")]
    figures["scan_flops"] = len(scan)
    if plain:
        failures.append(f"scan: {len(plain)} flops were not swapped for scan flops, such as {plain[0]}")

    driver = {}
    readers = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if pin == "QN" and masters.get(instance, "").startswith("SDFH"):
                driver[instance] = net
            if pin == "SI":
                readers.setdefault(net, []).append(instance)

    looped = sum(1 for flop in scan if flop in readers.get(driver.get(flop), []))
    figures["unstitched_flops"] = looped
    if require_chains and looped:
        failures.append(f"scan: {looped} scan flops still read their own output, the chains are not stitched")
    if require_chains and not looped:
        starts = sum(1 for net, pins in design["nets"].items()
                     if any(instance == "PIN" and pin.startswith("scan_in") for instance, pin in pins))
        if starts < SCAN_CHAINS:
            failures.append(f"scan: {starts} of {SCAN_CHAINS} scan inputs start a chain")


# ------------------------------------------------------------------------------
# Scan chain trace
# ------------------------------------------------------------------------------

def connectivity(design):
    pins_of = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_of.setdefault(instance, {})[pin] = net
    return pins_of


def is_repeater(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def forward(design, masters, pins_of, net, wanted):
    """Loads of a net that match wanted, through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if wanted(instance, pin):
                found.append((instance, pin))
            elif instance != "PIN" and pin == "A" and is_repeater(masters.get(instance, "")):
                output = pins_of[instance].get("Y")
                if output:
                    pending.append(output)
    return found


def clock_domains(design, pins_of):
    masters = {name: component["master"] for name, component in design["components"].items()}
    domain = {}
    for clock in ("clk_core", "clk_host"):
        pending = [net for net, pins in design["nets"].items() if ("PIN", clock) in pins]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design["nets"][net]:
                master = masters.get(instance, "")
                if master.startswith("SDFH") and pin == "CLK":
                    domain[instance] = clock
                elif is_repeater(master) and pin == "A" and "Y" in pins_of[instance]:
                    pending.append(pins_of[instance]["Y"])
                elif master.startswith("ICG") and pin == "CLK" and "GCLK" in pins_of[instance]:
                    pending.append(pins_of[instance]["GCLK"])
    return domain


def trace_chains(design):
    pins_of = connectivity(design)
    masters = {name: component["master"] for name, component in design["components"].items()}
    chains = {}
    faults = []
    for chain in range(SCAN_CHAINS):
        start = f"scan_in[{chain}]"
        nets = [net for net, pins in design["nets"].items() if ("PIN", start) in pins]
        if not nets:
            faults.append(f"chains: {start} drives nothing")
            continue
        flops = []
        net = nets[0]
        ending = None
        while True:
            steps = forward(design, masters, pins_of, net, lambda instance, pin: pin == "SI" or
                            (instance == "PIN" and pin.startswith("scan_out")))
            if len(steps) != 1:
                faults.append(f"chains: chain {chain} forks or stops after {len(flops)} flops "
                              f"({len(steps)} next stops)")
                break
            instance, pin = steps[0]
            if instance == "PIN":
                ending = pin
                break
            if instance in flops or len(flops) > len(masters):
                faults.append(f"chains: chain {chain} runs in a loop at {instance}")
                break
            flops.append(instance)
            net = pins_of[instance].get("QN")
            if net is None:
                faults.append(f"chains: {instance} has no QN net")
                break
        if ending is not None and ending != f"scan_out[{chain}]":
            faults.append(f"chains: chain {chain} from {start} ends at {ending}")
        chains[chain] = (flops, ending)
    return chains, faults, pins_of


def check_chains(design, listing, failures, figures):
    chains, faults, pins_of = trace_chains(design)
    failures += faults
    domain = clock_domains(design, pins_of)
    masters = {name: component["master"] for name, component in design["components"].items()}

    on_chain = {}
    for chain, (flops, ending) in chains.items():
        clock = "clk_host" if chain == HOST_CHAIN else "clk_core"
        crossing = [flop for flop in flops if domain.get(flop) != clock]
        if crossing:
            failures.append(f"chains: chain {chain} holds {len(crossing)} flops not on {clock}, such as {crossing[0]}")
        if flops and FIRST_STAGE.search(flops[-1]):
            failures.append(f"chains: chain {chain} ends on the synchronizer first stage {flops[-1]}")
        resets = [flop for flop in flops if RESET_SYNC.search(flop)]
        if resets:
            failures.append(f"chains: chain {chain} holds reset synchronizer flops, such as {resets[0]}")
        for flop in flops:
            if flop in on_chain:
                failures.append(f"chains: {flop} is on chains {on_chain[flop]} and {chain}")
            on_chain[flop] = chain

    core_lengths = [len(chains[chain][0]) for chain in chains if chain != HOST_CHAIN]
    figures["chain_lengths"] = " ".join(str(len(chains[chain][0])) for chain in sorted(chains))
    if core_lengths and max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        failures.append(f"chains: clk_core chains run from {min(core_lengths)} to {max(core_lengths)} flops, "
                        f"more than {CHAIN_SPREAD} apart")

    scan = [name for name, master in masters.items() if master.startswith("SDFH")]
    stray = [name for name in scan if name not in on_chain]
    figures["flops_on_chains"] = f"{len(on_chain)} of {len(scan)}"
    if stray:
        failures.append(f"chains: {len(stray)} scan flops are on no chain, such as {stray[0]}")

    if listing:
        listed = {}
        for line in Path(listing).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            chain, position, flop = line.split()
            listed.setdefault(int(chain), []).append(flop)
        for chain, (flops, ending) in chains.items():
            if listed.get(chain, []) != flops:
                failures.append(f"chains: chain {chain} differs from the chain list {listing}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def check_scan_enable(design, failures, figures):
    """Every scan flop's SE must follow scan_en through non-inverting buffers."""
    pins_of = connectivity(design)
    masters = {name: component["master"] for name, component in design["components"].items()}
    scan = {name for name, master in masters.items() if master.startswith("SDFH")}
    reached = set()
    inverted = []
    pending = [(net, False) for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins]
    seen = set()
    while pending:
        net, odd = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            master = masters.get(instance, "")
            if instance in scan and pin == "SE":
                if odd:
                    inverted.append(instance)
                else:
                    reached.add(instance)
            elif is_repeater(master) and pin == "A" and "Y" in pins_of[instance]:
                pending.append((pins_of[instance]["Y"], odd != master.startswith(("INV", "CKINV"))))
    figures["scan_enable"] = f"{len(reached)} of {len(scan)} SE pins follow scan_en"
    if inverted:
        failures.append(f"scan_enable: {len(inverted)} SE pins take scan_en inverted, such as {inverted[0]}")
    stray = sorted(scan - reached - set(inverted))
    if stray:
        failures.append(f"scan_enable: {len(stray)} SE pins do not follow scan_en, such as {stray[0]}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains and trace them")
    parser.add_argument("--report", help="chain list to compare with the traced chains")
    # The floor belongs to the freeze netlist that fixed the outline. A later
    # layout of that outline may need less area, so it is bounded from above.
    parser.add_argument("--above-only", action="store_true", help="no utilization floor, only the ceiling")
    parser.add_argument("--max-utilization", type=float, default=UTILIZATION_MAX, help="utilization ceiling in percent")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    sizes = cell_sizes()

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                      Path(arguments.def_file).read_text(), re.M)
    core = [min(int(r[0]) for r in rows), min(int(r[1]) for r in rows), 0, 0]
    core[2] = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
    core[3] = max(int(r[1]) for r in rows) + ROW_HEIGHT

    failures = []
    figures = {}
    check_outline(design, sizes, core, failures, figures, arguments.above_only, arguments.max_utilization)
    check_keepouts(design, sizes, failures, figures)
    check_pins(design, failures, figures)
    check_orientations(design, failures, figures)
    check_layers(design, failures, figures)
    check_scan(design, arguments.chains, failures, figures)
    if arguments.chains:
        check_chains(design, arguments.report, failures, figures)
        check_scan_enable(design, failures, figures)

    for name, value in figures.items():
        print(f"{name:20s} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'floorplan check':20s} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
