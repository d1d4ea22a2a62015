#!/usr/bin/env python3
"""Sums the gap table's waits of a bench run, one line per engine."""
import argparse
import re
import sys

LINE = re.compile(r"^GAP_WAITS (\S+) waits (\d+) cycles (\d+) longest (\d+) parks (\d+) cycles (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--engines", type=int, default=8)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"gap_waits: FAIL, {error}")
    if not any(line.strip() == "BENCH PASS" for line in lines):
        sys.exit(f"gap_waits: FAIL, {args.log} has no BENCH PASS")
    engines = {}
    for line in lines:
        if not line.startswith("GAP_WAITS"):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f"gap_waits: FAIL, unparsed line {line}")
        engines[match.group(1)] = tuple(int(match.group(k)) for k in (2, 3, 4, 5, 6))
    if len(engines) != args.engines:
        sys.exit(f"gap_waits: FAIL, {len(engines)} engines reported, {args.engines} expected")

    cycles = re.search(r"^FIGURE line_cycles (\d+)", "\n".join(lines), re.M)
    for name in sorted(engines):
        waits, wait_cycles, longest, parks, parked_cycles = engines[name]
        print(f"gap_waits: {name}: {waits} waits, {wait_cycles} cycles, longest {longest}; "
              f"{parks} parked gaps, {parked_cycles} cycles")
    print(f"gap_waits: PASS, {sum(e[0] for e in engines.values())} waits and "
          f"{sum(e[1] for e in engines.values())} cycles, {sum(e[3] for e in engines.values())} parked gaps "
          f"in {len(engines)} engines"
          + (f", longest line {cycles.group(1)} cycles" if cycles else ""))


if __name__ == "__main__":
    main()
