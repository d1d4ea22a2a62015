#!/usr/bin/env python3
"""Hold a placed block to its floorplan and scan targets; exit 1 with one line a fault."""

import argparse
import glob
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                if "=" in line:
                    key, value = line.strip().split("=", 1)
                    settings[key] = value
    return settings


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [entry.strip() for entry in match.group(2).split(";") if entry.strip().startswith("-")]
    return found


def read_def(path):
    with open(path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = {}
    for entry in parts.get("COMPONENTS", []):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for entry in parts.get("PINS", []):
        name = entry.split()[1]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "box": [int(value) / scale for value in layer.groups()[1:]] if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    nets = {}
    for entry in parts.get("NETS", []):
        name = entry.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])

    special_layers = set()
    for entry in parts.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", entry))
    return die, components, pins, nets, special_layers


def pin_box(pin):
    # a pin shape is given relative to its place; N and S keep x and y as drawn here
    x0, y0, x1, y1 = pin["box"]
    if pin["orient"] in ("S", "FS", "N", "FN"):
        sign = -1 if pin["orient"] in ("S", "FN") else 1
        xs = sorted([pin["x"] + sign * x0, pin["x"] + sign * x1])
        sign = -1 if pin["orient"] in ("S", "FS") else 1
        ys = sorted([pin["y"] + sign * y0, pin["y"] + sign * y1])
    else:
        xs = sorted([pin["x"] + y0, pin["x"] + y1])
        ys = sorted([pin["y"] + x0, pin["y"] + x1])
    return xs[0], ys[0], xs[1], ys[1]


def trace_chains(pins, nets, components, chains):
    """Follow each chain from scan_in[c] over SI and QN, through buffers, to scan_out[c]."""
    loads = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net

    def next_flop(net, seen):
        # the SI pin reached from this net, or the port, through buffers and inverters
        inversions = 0
        frontier = [(net, 0)]
        while frontier:
            current, flips = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pins.get(pin, {}).get("direction") == "OUTPUT":
                        return ("PIN", pin, flips)
                    continue
                master = components.get(instance, {}).get("master", "")
                if pin == "SI":
                    return (instance, master, flips)
                if pin == "A" and re.match(r"(BUF|INV)", master):
                    output = net_of.get((instance, "Y"))
                    if output:
                        frontier.append((output, flips + (1 if master.startswith("INV") else 0)))
        return None

    found = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = net_of.get(("PIN", start))
        members = []
        inversions = 0
        end = None
        seen = set()
        while net:
            step = next_flop(net, seen)
            if step is None:
                break
            if step[0] == "PIN":
                end = step[1]
                inversions += step[2]
                break
            instance, master, flips = step
            if instance in members:
                break
            members.append(instance)
            inversions += flips + 1
            net = net_of.get((instance, "QN"))
        found.append((chain, members, end, inversions))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="+", help="key=value files that the flow writes beside the DEF")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--pin-layer", default="M5")
    parser.add_argument("--pin-edge", default="north", choices=["north", "south", "east", "west"])
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--orientations", default="N,FN")
    parser.add_argument("--sync-first", default=r"sync[^.]*\.stage\\\[0\\\]")
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.settings)
    sizes = read_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
    die, components, pins, nets, special_layers = read_def(args.def_file)

    # core and utilization
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if abs((core[2] - core[0]) - float(settings["core_width"])) > 0.01 or abs((core[3] - core[1]) - float(settings["core_height"])) > 0.01:
        faults.append(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um differs from the floorplan's {settings['core_width']} x {settings['core_height']}")
    used = 0.0
    macros = {}
    for name, component in components.items():
        if component["master"] not in sizes:
            faults.append(f"{name}: master {component['master']} has no LEF size")
            continue
        width, height, kind = sizes[component["master"]]
        used += width * height
        if kind == "BLOCK":
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros[name] = (component, (component["x"], component["y"], component["x"] + width, component["y"] + height))
        if component["status"] == "UNPLACED":
            faults.append(f"{name} is not placed")
    utilization = used / core_area
    if abs(utilization - args.utilization) > args.tolerance:
        faults.append(f"utilization {utilization:.3f} is outside {args.utilization} +- {args.tolerance}")

    # macros: orientation, inside the core, along the south edge, pins facing a channel
    allowed = args.orientations.split(",")
    halo = float(settings["macro_halo"])
    channel = float(settings["channel"])
    for name, (component, box) in macros.items():
        if component["orient"] not in allowed:
            faults.append(f"macro {name} is {component['orient']}, not one of {', '.join(allowed)}")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"macro {name} lies outside the core")
        if box[1] - core[1] > 0.1:
            faults.append(f"macro {name} is {box[1] - core[1]:.3f} um above the south edge of the core")
        # the SRAM pins are on the left edge as drawn, so on the right edge once mirrored
        if component["orient"] in ("FN", "S"):
            ahead = [other[0] - box[2] for other_component, other in macros.values()
                     if other[0] >= box[2] - 1e-6 and other[1] < box[3] and other[3] > box[1]]
            gap = min(ahead + [core[2] - box[2]])
        else:
            ahead = [box[0] - other[2] for other_component, other in macros.values()
                     if other[2] <= box[0] + 1e-6 and other[1] < box[3] and other[3] > box[1]]
            gap = min(ahead + [box[0] - core[0]])
        if gap < channel - 0.01:
            faults.append(f"macro {name} has {gap:.3f} um in front of its pins, the channel needs {channel}")

    # halos: no cell within the halo of a macro
    crowded = []
    for name, component in components.items():
        width, height, kind = sizes.get(component["master"], (0, 0, ""))
        if kind == "BLOCK" or component["x"] is None:
            continue
        x0, y0, x1, y1 = component["x"], component["y"], component["x"] + width, component["y"] + height
        for macro, (macro_component, box) in macros.items():
            if x0 < box[2] + halo - 1e-6 and x1 > box[0] - halo + 1e-6 and y0 < box[3] + halo - 1e-6 and y1 > box[1] - halo + 1e-6:
                crowded.append(f"{name} within {halo} um of {macro}")
    if crowded:
        faults.append(f"{len(crowded)} cells inside macro halos, such as {crowded[0]}")

    # pins: one edge, one layer, inputs in the first half along it and outputs in the second
    middle = (die[0] + die[2]) / 2 if args.pin_edge in ("north", "south") else (die[1] + die[3]) / 2
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["layer"] != args.pin_layer:
            faults.append(f"pin {name} is on {pin['layer']}, not {args.pin_layer}")
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x0, y0, x1, y1 = pin_box(pin)
        edge = {"north": abs(y1 - die[3]), "south": abs(y0 - die[1]), "east": abs(x1 - die[2]), "west": abs(x0 - die[0])}
        if edge[args.pin_edge] > 1e-3:
            side = min(edge, key=edge.get)
            faults.append(f"pin {name} is on the {side} edge at ({(x0 + x1) / 2:.3f}, {(y0 + y1) / 2:.3f}), not on the {args.pin_edge} edge")
        along = (x0 + x1) / 2 if args.pin_edge in ("north", "south") else (y0 + y1) / 2
        if pin["direction"] == "INPUT" and along > middle:
            faults.append(f"input {name} lies in the half of the outputs")
        if pin["direction"] == "OUTPUT" and along < middle:
            faults.append(f"output {name} lies in the half of the inputs")

    # routing layers
    top = LAYERS.index(args.top_layer)
    for key in ("max_routing_layer",):
        if key in settings and LAYERS.index(settings[key]) > top:
            faults.append(f"{key} is {settings[key]}, above {args.top_layer}")
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if LAYERS.index(high) > top:
            faults.append(f"{key} {settings[key]} reach above {args.top_layer}")
    above = sorted(layer for layer in special_layers if LAYERS.index(layer) > top)
    if above:
        faults.append(f"supply wires on {', '.join(above)}, above {args.top_layer}")

    # scan chains
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    chains = trace_chains(pins, nets, components, args.chains)
    chained = set()
    for chain, members, end, inversions in chains:
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} from scan_in[{chain}] ends at {end or 'nothing'} after {len(members)} flops, not at scan_out[{chain}]")
        if members and re.search(args.sync_first, members[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {members[-1]}")
        overlap = chained.intersection(members)
        if overlap:
            faults.append(f"chain {chain} passes {len(overlap)} flops of another chain")
        chained.update(members)
    if chained != scan_flops:
        faults.append(f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops are in no chain")
    extra = [port for port in pins if re.match(r"scan_(in|out)\[\d+\]$", port) and int(re.search(r"(\d+)", port).group(1)) >= args.chains]
    if extra:
        faults.append(f"{len(extra)} scan ports beyond {args.chains} chains")

    lengths = ", ".join(f"{len(members)}" for chain, members, end, inversions in chains)
    print(f"check_floorplan: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, utilization {utilization:.3f}, "
          f"{len(macros)} macros, {len(pins)} pins, chains {lengths}")
    for fault in faults:
        print(f"check_floorplan: FAIL: {fault}")
    if faults:
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
