#!/usr/bin/env python3
"""Measure the floorplan and size targets that the sign-off command does not measure,
from the laid-out DEFs and netlists of both levels; exit 1 on a miss or an unread input."""

import argparse
import glob
import os
import re
import sys
import tomllib

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def read_file(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path) as file:
        return file.read()


def read_lef_sizes_file(path, sites=None):
    sizes = {}
    for match in re.finditer(r"^(MACRO|SITE) (\S+)(.*?)^END \2", read_file(path), re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(3))
        if size:
            target = sizes if match.group(1) == "MACRO" else sites if sites is not None else {}
            target[match.group(2)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_sizes(directory):
    sizes, sites = {}, {}
    paths = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not paths:
        raise Failure(f"no LEF in {directory}")
    for path in paths:
        sizes.update(read_lef_sizes_file(path, sites))
    return sizes, sites


def read_def(path):
    text = read_file(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
        if not match:
            raise Failure(f"{path}: unparsed row {line}")
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(?: \+ (?:SOURCE|WEIGHT) \S+)* \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not match:
            raise Failure(f"{path}: unparsed or unplaced component {entry[:100]}")
        name, master, status, x, y, orient = match.groups()
        components.append((name, master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        raise Failure(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    return die, rows, components


def read_netlist_cells(path, top):
    """Cell masters instantiated in the module TOP."""
    text = read_file(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\\\S+", "ESCAPED", text)
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{path}: no module {top}")
    masters = {}
    for statement in module.group(1).split(";")[1:]:
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            continue
        if not re.match(r"[A-Za-z_]\w* \S+ \(", statement):
            raise Failure(f"{path}: unparsed statement {statement[:100]}")
        masters[word] = masters.get(word, 0) + 1
    return masters


def logic_cells(masters):
    """Kit cells of a level without taps, fill and decaps, and how many of them are SLVT."""
    cells = sum(count for master, count in masters.items() if KIT_CELL.search(master) and not PHYSICAL.match(master))
    slvt = sum(count for master, count in masters.items() if SLVT.search(master) and not PHYSICAL.match(master))
    return cells, slvt


def locked_cells(path):
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    if "cells" not in limits:
        raise Failure(f"{path} has no cells entry")
    return int(limits["cells"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-lef", required=True, help="the engine outline that the top was laid out with")
    parser.add_argument("--lef-dir", required=True, help="the kit's LEF files, with the SRAM macros")
    parser.add_argument("--engine-limits", default="signoff/view_engine.limits.toml")
    parser.add_argument("--top-limits", default="signoff/dibr.limits.toml")
    parser.add_argument("--report", required=True)
    parser.add_argument("--engine-floorplan", required=True, help="the engine floorplan's settings")
    parser.add_argument("--engine-placed-def", required=True)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--utilization-tolerance", type=float, default=0.02)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--slvt-max", type=float, default=0.32)
    parser.add_argument("--engine-planned", type=int, default=23000)
    parser.add_argument("--top-planned", type=int, default=16000)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--aspect-tolerance", type=float, default=0.2)
    parser.add_argument("--stage-fractions", default="0.25,0.75")
    parser.add_argument("--stage-tolerance", type=float, default=0.05, help="as a fraction of the die width")
    args = parser.parse_args()

    sizes, sites = read_lef_sizes(args.lef_dir)
    engine_die, engine_rows, engine_components = read_def(args.engine_def)
    top_die, top_rows, top_components = read_def(args.top_def)
    engine_masters = read_netlist_cells(args.engine_netlist, "view_engine")
    top_masters = read_netlist_cells(args.top_netlist, "dibr")
    results = []

    def result(name, figure, limit, passed):
        results.append((name, figure, limit, "PASS" if passed is True else "FAIL" if passed is False else "REPORT"))

    # partition utilization: 54% is set at the floorplan, by the scan netlist's cells and
    # macros over the frozen core; the band allows a netlist change of about 5% of the
    # engine's logic before the outline must be derived again. Placement and routing add
    # taps, the clock tree and repair buffers, and their figures are reported alone.
    settings = {}
    for line in read_file(args.engine_floorplan).splitlines():
        if "=" not in line:
            raise Failure(f"{args.engine_floorplan}: unparsed line {line}")
        key, value = line.split("=", 1)
        settings[key] = value
    if "scan_utilization" not in settings:
        raise Failure(f"{args.engine_floorplan}: no scan_utilization")
    utilization = float(settings["scan_utilization"])
    result("engine utilization at the floorplan", f"{100 * utilization:.1f}% (scan netlist and macros over the core)",
           f"{100 * args.utilization:.0f}% +- {100 * args.utilization_tolerance:.0f}",
           abs(utilization - args.utilization) <= args.utilization_tolerance)
    for stage, path in (("placement", args.engine_placed_def), ("routing", args.engine_def)):
        die, rows, components = (engine_die, engine_rows, engine_components) if path == args.engine_def else read_def(path)
        if not rows:
            raise Failure(f"{path}: no rows")
        x0 = min(row[1] for row in rows)
        y0 = min(row[2] for row in rows)
        missing = {row[0] for row in rows} - set(sites)
        if missing:
            raise Failure(f"{path}: no LEF gives the site {', '.join(sorted(missing))}")
        x1 = max(row[1] + row[3] * (row[5] or sites[row[0]][0]) for row in rows)
        y1 = max(row[2] + sites[row[0]][1] for row in rows)
        used = 0.0
        for name, master, x, y, orient in components:
            if PHYSICAL.match(master) and not master.startswith("TAPCELL"):
                continue
            if master not in sizes:
                raise Failure(f"{path}: {name} has master {master}, which no LEF gives")
            used += sizes[master][0] * sizes[master][1]
        result(f"engine utilization after {stage}",
               f"{100 * used / ((x1 - x0) * (y1 - y0)):.1f}% (cells with taps, and macros, over a {x1 - x0:.3f} x {y1 - y0:.3f} um core)",
               "reported", None)

    # channels between neighboring engines of a row, with the outline that the top was laid out with
    outline = read_lef_sizes_file(args.engine_lef).get("view_engine")
    if not outline:
        raise Failure(f"{args.engine_lef} gives no size of view_engine")
    engine_width, engine_height = outline
    notes = []
    if abs(engine_width - (engine_die[2] - engine_die[0])) > 1e-3 or abs(engine_height - (engine_die[3] - engine_die[1])) > 1e-3:
        notes.append(f"the engine outline in {args.engine_lef} ({engine_width:.3f} x {engine_height:.3f} um) differs from "
                     f"the die of {args.engine_def} ({engine_die[2] - engine_die[0]:.3f} x {engine_die[3] - engine_die[1]:.3f} um)")
    engines = [(x, y, orient) for name, master, x, y, orient in top_components if master == "view_engine"]
    if len(engines) != 8:
        raise Failure(f"{args.top_def}: {len(engines)} engines placed, not 8")
    rows = {}
    for x, y, orient in engines:
        if orient not in ("N", "S", "FN", "FS"):
            raise Failure(f"{args.top_def}: an engine at ({x}, {y}) is turned {orient}")
        # a top placed around an older engine outline gives no true channel
        if x < top_die[0] or y < top_die[1] or x + engine_width > top_die[2] or y + engine_height > top_die[3]:
            raise Failure(f"{args.top_def}: the engine at ({x}, {y}) reaches past the die with the outline of {args.engine_lef} "
                          f"({engine_width:.3f} x {engine_height:.3f} um), so the top was laid out around another engine")
        rows.setdefault(y, []).append(x)
    levels = sorted(rows)
    if any(upper - lower < engine_height for lower, upper in zip(levels, levels[1:])):
        raise Failure(f"{args.top_def}: engine rows overlap with the outline of {args.engine_lef}")
    gaps = []
    for y, xs in sorted(rows.items()):
        xs.sort()
        gaps += [right - (left + engine_width) for left, right in zip(xs, xs[1:])]
    if not gaps:
        raise Failure(f"{args.top_def}: no two engines share a row")
    result("channels between engines", f"{min(gaps):.3f} to {max(gaps):.3f} um in {len(rows)} rows",
           f"0 to {args.channel_max:g} um", min(gaps) >= 0 and max(gaps) <= args.channel_max)

    # thresholds and sizes per level
    engine_cells, engine_slvt = logic_cells(engine_masters)
    top_cells, top_slvt = logic_cells(top_masters)
    for level, cells, slvt in (("engine", engine_cells, engine_slvt), ("top", top_cells, top_slvt)):
        if not cells:
            raise Failure(f"the {level} netlist holds no kit cells")
        result(f"{level} SLVT cells", f"{100 * slvt / cells:.1f}% ({slvt} of {cells})",
               f"at most {100 * args.slvt_max:.0f}%", slvt / cells <= args.slvt_max)

    # the netlist and the DEF must be of one stage
    for level, path, cells, components in (("engine", args.engine_def, engine_cells, engine_components),
                                           ("top", args.top_def, top_cells, top_components)):
        placed = sum(1 for name, master, x, y, orient in components if KIT_CELL.search(master) and not PHYSICAL.match(master))
        if placed != cells:
            raise Failure(f"the {level} netlist holds {cells} cells and {path} {placed}")

    engine_ceiling = locked_cells(args.engine_limits)
    top_ceiling = locked_cells(args.top_limits)
    for level, cells, planned, ceiling in (("engine", engine_cells, args.engine_planned, engine_ceiling),
                                           ("top", top_cells, args.top_planned, top_ceiling)):
        result(f"{level} cells", f"{cells} ({100 * cells / planned:.0f}% of the planned {planned}, taps and fill left out)",
               f"at most {ceiling}", cells <= ceiling)

    # die outline of the top
    width = top_die[2] - top_die[0]
    height = top_die[3] - top_die[1]
    aspect = width / height
    result("die aspect ratio", f"{aspect:.3f} ({width:.3f} x {height:.3f} um)",
           f"{args.aspect:g} +- {args.aspect_tolerance:g}", abs(aspect - args.aspect) <= args.aspect_tolerance)

    # fabric stages, by the mean centre of their cells
    for stage, fraction in enumerate(float(value) for value in args.stage_fractions.split(",")):
        centres = []
        for name, master, x, y, orient in top_components:
            if re.match(rf"u_fabric_stage{stage}[./]", name):
                if master not in sizes:
                    raise Failure(f"{args.top_def}: {name} has master {master}, which no LEF gives")
                centres.append(x + sizes[master][0] / 2)
        if not centres:
            raise Failure(f"{args.top_def}: no cells of u_fabric_stage{stage}")
        position = (sum(centres) / len(centres) - top_die[0]) / width
        result(f"fabric stage {stage}", f"{position:.3f} of the die width (x {sum(centres) / len(centres):.1f} um, "
               f"{len(centres)} cells from {min(centres):.1f} to {max(centres):.1f})",
               f"{fraction:g} +- {args.stage_tolerance:g}", abs(position - fraction) <= args.stage_tolerance)

    lines = [f"{name}: {figure}, limit {limit}: {verdict}" for name, figure, limit, verdict in results]
    lines[0:0] = [f"inputs: {args.engine_def} {args.engine_netlist} {args.top_def} {args.top_netlist} {args.engine_lef}"]
    lines[1:1] = [f"note: {note}" for note in notes]
    failed = [line for line in lines if line.endswith(": FAIL")]
    judged = [entry for entry in results if entry[3] != "REPORT"]
    lines.append(f"targets: {'FAIL' if failed else 'PASS'}: {len(judged) - len(failed)} of {len(judged)} met")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"targets: {line}" for line in lines[:-1]))
    print(lines[-1])
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        print(f"targets: FAIL: {error}")
        sys.exit(1)
