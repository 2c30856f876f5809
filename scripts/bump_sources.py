#!/usr/bin/env python3
# ==============================================================================
# bump_sources.py
# Bump feed points on the M9 straps
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

PITCH   = 50.0
LANDING = 16.0
POINTS  = 5

BEGIN = "# Bump feed points, written by scripts/bump_sources.py from the routed DEF"
END   = "# End of bump feed points"


def m9_straps(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit("no SPECIALNETS section in the DEF")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            if x1 != x2:
                sys.exit(f"an M9 strap of {net} is not vertical")
            straps.setdefault(net, []).append(
                (int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units,
                 int(width) / units))
    return straps


def die_area(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    return [int(value) / units for value in match.groups()]


def bumps(straps, die):
    """One array of 50 um pitch, centred on the die as closely as the M9
    straps allow, with VDD and VSS alternating from site to site along rows
    and columns and VDD at the south-west site. Only sites whose whole
    landing lies over the die carry a bump. A site lies midway between two
    VDD straps, so a VDD bump covers both and a VSS bump the VSS strap at its
    centre."""
    x0, y0, x1, y1 = die
    columns = int((x1 - x0 - LANDING) // PITCH) + 1
    rows = int((y1 - y0 - LANDING) // PITCH) + 1
    vdd = sorted({x for x, _, _, _ in straps["VDD"]})
    if len(vdd) < 2:
        sys.exit("fewer than two M9 straps of VDD")
    centred_x = (x0 + x1 - (columns - 1) * PITCH) / 2
    middles = [(a + b) / 2 for a, b in zip(vdd, vdd[1:])
               if x0 + LANDING / 2 <= (a + b) / 2 <= x1 - LANDING / 2 - (columns - 1) * PITCH]
    if not middles:
        sys.exit("no site between two VDD straps lets the array fit the die")
    start_x = min(middles, key=lambda x: abs(x - centred_x))
    start_y = (y0 + y1 - (rows - 1) * PITCH) / 2
    sites = {"VDD": [], "VSS": []}
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            sites[net].append((start_x + column * PITCH, start_y + row * PITCH))
    return sites


def feed_points(straps, sites):
    """Five points on each strap of the bump's net that lies wholly under
    its landing"""
    points = {}
    for net, places in sites.items():
        points[net] = []
        for bump_x, bump_y in places:
            low_y = bump_y - LANDING / 2 + 1.0
            high_y = bump_y + LANDING / 2 - 1.0
            under = [(x, max(low, low_y), min(high, high_y)) for x, low, high, width in straps[net]
                     if abs(x - bump_x) + width / 2 <= LANDING / 2 and low < high_y and high > low_y]
            if not under:
                sys.exit(f"the {net} bump at ({bump_x:.2f}, {bump_y:.2f}) covers no {net} strap")
            for x, low, high in under:
                for step in range(POINTS):
                    points[net].append((x, low + step * (high - low) / (POINTS - 1)))
    return points


def render(points, sites):
    lines = [BEGIN,
             f"# {len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps, {POINTS} points on each strap under each"]
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or check the bump feed points of sign-off's IR check.")
    parser.add_argument("def_file")
    parser.add_argument("--check", help="configuration whose feed points must equal the DEF's")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    straps = m9_straps(text)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"no M9 straps of {net} in the DEF")
    sites = bumps(straps, die_area(text))
    block = render(feed_points(straps, sites), sites)

    if not arguments.check:
        sys.stdout.write(block)
        return 0
    config = Path(arguments.check).read_text()
    match = re.search(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", config, re.S)
    if not match:
        print(f"FAIL: {arguments.check} holds no bump feed points")
        return 1
    if match.group(0) != block:
        print(f"FAIL: the bump feed points in {arguments.check} differ from the DEF's straps")
        return 1
    print(f"pass: {len(sites['VDD'])} VDD and {len(sites['VSS'])} VSS bumps each cover a strap of their net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
