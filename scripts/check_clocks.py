#!/usr/bin/env python3
# ==============================================================================
# check_clocks.py
# Clock tree slew against its limit, every corner and mode
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+")
parser.add_argument("--corners", default="slow,typical,fast")
arguments = parser.parse_args()

corners  = arguments.corners.split(",")
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL {text}")


for path in arguments.reports:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
        continue

    limit = re.search(r"^tree_slew_limit_ps\s+([0-9.]+)\s*$", text, re.M)
    if not limit:
        fail(f"{path}: no tree_slew_limit_ps line")
        continue

    rows = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "tree_slew" or words[1] == "corner":
            continue
        match = re.fullmatch(r"tree_slew\s+(\w+)\s+(\d+)\s+([0-9.]+)\s+(\d+)\s+(\d+)", line.strip())
        if not match:
            fail(f"{path}: unread line '{line.strip()}'")
            continue
        corner, pins, worst, over, unread = match.groups()
        rows[corner] = (int(pins), float(worst), int(over), int(unread))

    for corner in corners:
        if corner not in rows:
            fail(f"{path}: no tree_slew row for the {corner} corner")
            continue
        pins, worst, over, unread = rows[corner]
        verdict = f"{path} {corner}: {pins} pins, worst {worst:.1f} ps, {over} over {limit.group(1)} ps, {unread} unread"
        if pins == 0 or over or unread:
            fail(verdict)
        else:
            print(f"pass {verdict}")

print(f"clock slew: {failures} failure(s)")
sys.exit(1 if failures else 0)
