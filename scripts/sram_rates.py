#!/usr/bin/env python3
# ==============================================================================
# sram_rates.py
# SRAM access rates and IR power of a run
# ==============================================================================

import re
import sys

# Power at one access per clk_core cycle, in mW
FULL_RATE_MW = {
    "fakeram7_256x256":  5.0,
    "fakeregfile_64x64": 2.5,
    "fakeram_256x64":    2.0,
}

LINE = re.compile(r"^SRAM (\S+) (\S+) reads (\d+) writes (\d+) cycles (\d+)$")


def fail(text):
    print(f"sram rates: FAIL, {text}")
    sys.exit(1)


def macro_instance(checker):
    name = re.sub(r"^ptpm_tb\.dut\.", "", checker)
    return re.sub(r"u_sram_check$", "u_macro", name)


def main():
    if len(sys.argv) != 2:
        print("usage: scripts/sram_rates.py LOG", file=sys.stderr)
        sys.exit(2)
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        fail(str(error))

    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"{sys.argv[1]} does not end with the bench's pass line")

    # Counts
    rows = []
    for line in lines:
        match = LINE.match(line.strip())
        if not match:
            continue
        checker, macro, reads, writes, cycles = match.groups()
        if macro not in FULL_RATE_MW:
            fail(f"unknown macro {macro}")
        reads, writes, cycles = int(reads), int(writes), int(cycles)
        if cycles <= 0:
            fail(f"{checker} counted no cycles")
        rate = (reads + writes) / cycles
        rows.append((macro_instance(checker), macro, reads, writes, cycles, rate, rate * FULL_RATE_MW[macro]))
    if not rows:
        fail("no SRAM count lines, was a window given?")
    if len({row[4] for row in rows}) != 1:
        fail("the instances counted different windows")
    if len({row[0] for row in rows}) != len(rows):
        fail("an instance is counted twice")

    # Per instance
    rows.sort(key=lambda row: (row[1], row[0]))
    width = max(len(row[0]) for row in rows)
    print(f"{'instance':<{width}}  {'macro':<17}  {'reads':>6}  {'writes':>6}  {'rate':>6}  {'mW':>6}")
    for instance, macro, reads, writes, cycles, rate, power in rows:
        print(f"{instance:<{width}}  {macro:<17}  {reads:>6}  {writes:>6}  {rate:>6.3f}  {power:>6.3f}")
    print(f"{len(rows)} instances over {rows[0][4]} clk_core cycles; rate is reads plus writes per cycle")

    # Highest rate of each macro
    print()
    for macro in sorted({row[1] for row in rows}):
        top = max((row for row in rows if row[1] == macro), key=lambda row: row[5])
        print(f"macro_mw.{macro:<17} = {top[6]:.3f}    # rate {top[5]:.3f} at {top[0]}")


if __name__ == "__main__":
    main()
