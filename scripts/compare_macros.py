#!/usr/bin/env python3
# ==============================================================================
# compare_macros.py
# Macro places of a layout against a reference
# ==============================================================================

import argparse
import re
import sys

MACRO = re.compile(r"^\s*-\s+(\S+)\s+(fake\w+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_macros(path):
    macros = {}
    inside = False
    try:
        with open(path) as design:
            for line in design:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = MACRO.match(line)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        macros[name] = (master, status, int(x), int(y), orient)
    except OSError as error:
        sys.exit(f"FAIL {error}")
    if not inside:
        sys.exit(f"FAIL {path}: no COMPONENTS section")
    if not macros:
        sys.exit(f"FAIL {path}: no macro found")
    return macros


parser = argparse.ArgumentParser()
parser.add_argument("reference", help="DEF of the reference release")
parser.add_argument("layout", help="DEF of the new layout")
arguments = parser.parse_args()

before = read_macros(arguments.reference)
after  = read_macros(arguments.layout)

failures = 0
for name in sorted(set(before) | set(after)):
    old = before.get(name)
    new = after.get(name)
    if old == new:
        continue
    failures += 1
    print(f"FAIL {name}: {old} against {new}")

print(f"{len(before)} macros in the reference, {len(after)} in the layout, {failures} differ")
print(f"compare_macros: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
