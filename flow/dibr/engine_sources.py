"""Supply feed points of the view engine where the top's M7 straps cross its M6 pins.

Each crossing of an M7 strap of the top with an M6 supply pin of an engine, on the
same net, gives one point at the middle of the overlap, in the engine's own
coordinates, and must carry an M6-to-M7 via in the top's layout. The engine is
signed off once for all its instances, so they must give one set of points. Where
they differ, each set is printed with its instances and the script fails, unless
--instance names the instance whose set is written.

    python3 flow/dibr/engine_sources.py TOP.def ENGINE.lef OUT.toml [--instance NAME]
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

MASTER = "view_engine"
NETS = ("VDD", "VSS")
PIN_LAYER = "M6"
STRAP_LAYER = "M7"
ORIENTS = ("N", "FN", "FS", "S")


def fail(message):
    sys.exit(f"engine_sources: FAIL, {message}")


def read_top(path):
    """Units, engine placements, and the M7 straps and M6-to-M7 vias of each supply net."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no units in {path}")
    places = {name: (int(x), int(y), orient) for name, x, y, orient in re.findall(
        rf"^\s*-\s+(\S+)\s+{MASTER}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M)}
    if not places:
        fail(f"no placed {MASTER} in {path}")
    start, end = text.find("\nSPECIALNETS"), text.find("END SPECIALNETS")
    if start < 0 or end < 0:
        fail(f"no special nets in {path}")

    straps, vias = {}, {}
    for block in text[start:end].split(";"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name or name.group(1) not in NETS:
            continue
        net = name.group(1)
        for width, x0, y0, x1, y1 in re.findall(
                rf"{STRAP_LAYER} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            half = int(width) // 2
            x0, x1 = sorted((int(x0), int(x1)))
            y0, y1 = sorted((int(y0), int(y1)))
            if x0 == x1:
                straps.setdefault(net, []).append((x0 - half, y0, x1 + half, y1))
            elif y0 == y1:
                straps.setdefault(net, []).append((x0, y0 - half, x1, y1 + half))
            else:
                fail(f"diagonal {STRAP_LAYER} wire of {net} in {path}")
        for x, y in re.findall(r"M6 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) via6_7_", block):
            vias.setdefault(net, {}).setdefault(int(y), []).append(int(x))
    for net in NETS:
        if not straps.get(net):
            fail(f"no {STRAP_LAYER} straps of {net} in {path}")
    for rows in vias.values():
        for xs in rows.values():
            xs.sort()
    return int(units.group(1)), places, straps, vias


def read_engine(path, units):
    """Size and M6 pin rectangles of each supply net, in the engine's coordinates and the top's units."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {MASTER}\b(.*?)^END {MASTER}\b", text, re.M | re.S)
    if not macro:
        fail(f"no macro {MASTER} in {path}")
    body = macro.group(1)
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"{MASTER} has an origin other than 0 0 in {path}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        fail(f"no size of {MASTER} in {path}")

    def scale(value):
        return round(float(value) * units)

    pins = {}
    for net in NETS:
        pin = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", body, re.M | re.S)
        if not pin:
            fail(f"no pin {net} in {path}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == PIN_LAYER:
                pins.setdefault(net, []).append(tuple(scale(value) for value in words[1:5]))
        if not pins.get(net):
            fail(f"no {PIN_LAYER} shapes in pin {net} of {path}")
    return (scale(size.group(1)), scale(size.group(2))), pins


def transform(box, place, size, inverse):
    """A rectangle from the engine's coordinates into the top's, or back with inverse."""
    x, y, orient = place
    x0, y0, x1, y1 = box
    if inverse:
        x0, y0, x1, y1 = x0 - x, y0 - y, x1 - x, y1 - y
    if orient in ("FN", "S"):
        x0, x1 = size[0] - x1, size[0] - x0
    if orient in ("FS", "S"):
        y0, y1 = size[1] - y1, size[1] - y0
    if not inverse:
        x0, y0, x1, y1 = x0 + x, y0 + y, x1 + x, y1 + y
    return x0, y0, x1, y1


def has_via(rows, box):
    """An M6-to-M7 via stands with its center inside box."""
    for y, xs in rows.items():
        if box[1] <= y <= box[3]:
            index = bisect.bisect_left(xs, box[0])
            if index < len(xs) and xs[index] <= box[2]:
                return True
    return False


def crossings(place, size, pins, straps, vias, units):
    """{net: points in um, engine coordinates} of one instance, and the crossings without a via."""
    found, bare = {}, []
    for net in NETS:
        rows = vias.get(net, {})
        points = set()
        for strap in straps[net]:
            sx0, sy0, sx1, sy1 = transform(strap, place, size, inverse=True)
            for px0, py0, px1, py1 in pins[net]:
                box = (max(sx0, px0), max(sy0, py0), min(sx1, px1), min(sy1, py1))
                if box[0] >= box[2] or box[1] >= box[3]:
                    continue
                top = transform(box, place, size, inverse=False)
                if not has_via(rows, top):
                    bare.append(f"{net} ({(top[0] + top[2]) / 2 / units:.3f}, {(top[1] + top[3]) / 2 / units:.3f})")
                points.add((round((box[0] + box[2]) / 2 / units, 3), round((box[1] + box[3]) / 2 / units, 3)))
        found[net] = tuple(sorted(points, key=lambda point: (-point[1], point[0])))
    return found, bare


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_def")
    parser.add_argument("engine_lef")
    parser.add_argument("out")
    parser.add_argument("--instance", help="write this instance's set where the instances differ")
    args = parser.parse_args()

    units, places, straps, vias = read_top(args.top_def)
    size, pins = read_engine(args.engine_lef, units)
    for name, place in places.items():
        if place[2] not in ORIENTS:
            fail(f"{name} is placed {place[2]}, a rotation that the engine's pins do not allow")
    if args.instance and args.instance not in places:
        fail(f"no engine instance {args.instance} in {args.top_def}")

    # one set of points per instance, grouped
    sets, bare = {}, []
    for name in sorted(places):
        found, missing = crossings(places[name], size, pins, straps, vias, units)
        sets.setdefault(tuple(found[net] for net in NETS), []).append(name)
        bare += [f"{name} {point}" for point in missing]
        counts = ", ".join(f"{len(found[net])} {net}" for net in NETS)
        print(f"engine_sources: {name} {places[name][2]} at ({places[name][0] / units:.3f}, "
              f"{places[name][1] / units:.3f}): {counts}")
    for line in bare[:10]:
        print(f"engine_sources: crossing without a via: {line}")
    if bare:
        fail(f"{len(bare)} strap crossings carry no via")

    groups = sorted(sets.items(), key=lambda item: item[1])
    if len(groups) > 1:
        for points, names in groups:
            first = ", ".join(f"{net} x {points[index][0][0]:.3f}" for index, net in enumerate(NETS) if points[index])
            print(f"engine_sources: set of {' '.join(names)}: "
                  f"{' + '.join(str(len(net_points)) for net_points in points)} points, first at {first}")
        if not args.instance:
            fail(f"the {len(places)} instances give {len(groups)} different sets")
        print(f"engine_sources: the instances give {len(groups)} different sets; writing that of {args.instance}")
    chosen = next(points for points, names in groups if not args.instance or args.instance in names)

    over = args.instance if len(groups) > 1 else "every engine"
    lines = [f"# crossings of the top's {STRAP_LAYER} straps with the {PIN_LAYER} supply pins of {over}, in the engine's",
             f"# coordinates; written by flow/dibr/engine_sources.py from {args.top_def} and {args.engine_lef}"]
    for net, points in zip(NETS, chosen):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{PIN_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"engine_sources: {' + '.join(str(len(points)) for points in chosen)} points written to {args.out}")


if __name__ == "__main__":
    main()
