"""Supply feed points on the top's M9 straps, under the bumps of the package.

Each rail has bumps 50 um apart in both directions, the two rails staggered by
half that, and each bump is a 16 um pad over the M9 straps of its net that it
covers (the nearest one where it covers none). A point every 2 um along those
straps under the pad stands for the pad's contact. Writes one source file a net for
the router's drop analysis, and prints the sign-off [power] sources.

    python3 flow/dibr/bumps.py DEF OUT_DIR VOLTS
"""

import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 16.0
STEP = 2.0
OFFSET = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def straps(def_text):
    """{net: [x of each vertical M9 strap]} and the die's size, in um."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( \S+ \S+ \) \( (\S+) (\S+) \)", def_text).groups()]
    section = def_text[def_text.index("SPECIALNETS"):def_text.index("END SPECIALNETS")]
    found = {}
    for block in section.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            if x0 == x1:
                found.setdefault(name.group(1), []).append(float(x0) / units)
    return {net: sorted(xs) for net, xs in found.items()}, die


def bumps(xs, die, offset):
    """The feed points of each bump, a list a bump."""
    width, height = die
    result = []
    y = offset[1]
    while y + PAD / 2 <= height:
        x = offset[0]
        while x + PAD / 2 <= width:
            under = [value for value in xs if abs(value - x) <= PAD / 2] or [min(xs, key=lambda value: abs(value - x))]
            steps = int(PAD / STEP)
            result.append([(strap, y - PAD / 2 + k * STEP) for strap in under for k in range(steps + 1)])
            x += PITCH
        y += PITCH
    return result


def main():
    def_path, out_dir, volts = sys.argv[1], Path(sys.argv[2]), float(sys.argv[3])
    found, die = straps(Path(def_path).read_text())
    for net, offset in OFFSET.items():
        if net not in found:
            sys.exit(f"bumps: no M9 straps of {net} in {def_path}")
        feed = bumps(found[net], die, offset)
        level = volts if net == "VDD" else 0.0
        (out_dir / f"bumps_{net}.loc").write_text("".join(f"{x:.3f},{y:.3f},0.5,{level}\n" for bump in feed for x, y in bump))
        print(f"sources.{net} = [")
        for bump in feed:
            print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in bump) + ",")
        print("]")

if __name__ == "__main__":
    main()
