#!/usr/bin/env python3
"""Tabulate every signal port of the engine and the top: its place in the LEF and, for
each mode, its clock and budget as the timer wrote them from the constraints.
Exit 1 on an unread input, a port without a place, or a table that differs from --check."""

import argparse
import difflib
import os
import re
import sys


class Failure(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"no file {path}")
    with open(path) as file:
        return file.read()


def bit_key(name):
    match = re.match(r"^(.*?)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def read_lef(path, macro):
    text = read_text(path)
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not block:
        raise Failure(f"{path}: no MACRO {macro}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", block.group(1), re.M)
    if not size:
        raise Failure(f"{path}: {macro} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", block.group(1), re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\w+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+) ;", body)
        port = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if not direction or not port:
            raise Failure(f"{path}: pin {name} has no direction or shape")
        layer = port.group(1)
        x0, y0, x1, y1 = (float(value) for value in port.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(distances, key=distances.get)
        pins[name] = {"direction": direction.group(1).lower(), "edge": edge, "layer": layer, "x": x, "y": y}
    if not pins:
        raise Failure(f"{path}: {macro} has no signal pin")
    return pins


def objects(text, kind):
    return re.findall(rf"\[get_{kind} \{{([^}}]+)\}}\]", text)


def read_budgets(path):
    """Clocks, port delays and exceptions of one mode, from the timer's write_sdc (ps)."""
    text = read_text(path).replace("\\\n", " ")
    clocks, delays, notes = {}, {}, {}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            match = re.search(r"-name (\S+) -period ([\d.]+)", line)
            if not match:
                raise Failure(f"{path}: unparsed line {line}")
            for port in objects(line, "ports"):
                notes.setdefault(port, []).append(f"clock {match.group(1)}, {float(match.group(2)):g} ps")
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.match(r"\S+ (-?[\d.]+) -clock \[get_clocks \{([^}]+)\}\](.*)$", line)
            ports = objects(line, "ports")
            if not match or len(ports) != 1 or "reference_pin" in line:
                raise Failure(f"{path}: unparsed line {line}")
            value, clock, rest = float(match.group(1)), match.group(2), match.group(3)
            sides = ["max"] if " -max" in rest else ["min"] if " -min" in rest else ["max", "min"]
            entry = delays.setdefault(ports[0], {"clock": clock})
            if entry["clock"] != clock:
                raise Failure(f"{path}: {ports[0]} has delays on {entry['clock']} and {clock}")
            for side in sides:
                entry[side] = value
        elif command == "set_case_analysis":
            match = re.match(r"set_case_analysis (\S+)", line)
            for port in objects(line, "ports"):
                notes.setdefault(port, []).append(f"held at {match.group(1)}")
        elif command in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            kind = command[4:]
            value = re.search(r"\] (-?[\d.]+)\s*$", line)
            label = kind + (" -hold" if " -hold" in line else " -setup" if " -setup" in line else "")
            label += f" {float(value.group(1)):g} ps" if value and kind != "false_path" else ""
            for side in ("from", "to", "through"):
                part = re.search(rf"-{side} (\[list .*?\]\]|\[get_ports \{{[^}}]+\}}\])", line)
                if part:
                    for port in objects(part.group(1), "ports"):
                        notes.setdefault(port, []).append(f"{label} ({side})")
    if not delays:
        raise Failure(f"{path}: no port delay")
    return delays, notes


def number(value):
    return "" if value is None else f"{value:g}"


def table(levels, modes, budgets):
    rows = []
    for level, pins in levels:
        for name in sorted(pins, key=bit_key):
            pin = pins[name]
            for mode in modes:
                delays, notes = budgets[(level, mode)]
                entry = delays.get(name, {})
                rows.append({"level": level, "port": name, **pin, "mode": mode, "clock": entry.get("clock", ""),
                             "max": entry.get("max"), "min": entry.get("min"), "note": "; ".join(notes.get(name, []))})
        for level_mode, (delays, notes) in budgets.items():
            if level_mode[0] == level:
                missing = sorted(set(delays) - set(pins))
                if missing:
                    raise Failure(f"{level} {level_mode[1]}: delays on ports that the LEF lacks: {', '.join(missing[:5])}")
    return rows


def write_tsv(path, rows):
    with open(path, "w") as file:
        file.write("level\tport\tdirection\tedge\tlayer\tx_um\ty_um\tmode\tclock\tdelay_max_ps\tdelay_min_ps\tnote\n")
        for row in rows:
            file.write(f"{row['level']}\t{row['port']}\t{row['direction']}\t{row['edge']}\t{row['layer']}\t"
                       f"{row['x']:.3f}\t{row['y']:.3f}\t{row['mode']}\t{row['clock']}\t"
                       f"{number(row['max'])}\t{number(row['min'])}\t{row['note']}\n")


def mode_text(row):
    if row["clock"]:
        text = f"{row['clock']}, {number(row['max'])} / {number(row['min'])} ps"
    else:
        text = ""
    return "; ".join(part for part in (text, row["note"]) if part) or "unconstrained"


def groups(rows, modes):
    """Runs of one bus's bits, in bit order, that share every column but the position and layer."""
    by_port = {}
    for row in rows:
        by_port.setdefault((row["level"], row["port"]), {})[row["mode"]] = row
    found = []
    for (level, port), per_mode in by_port.items():
        first = per_mode[modes[0]]
        base, bit = bit_key(port)
        along = "x" if first["edge"] in ("north", "south") else "y"
        key = (level, base, first["direction"], first["edge"]) + tuple(mode_text(per_mode[mode]) for mode in modes)
        if found and found[-1]["key"] == key and bit >= 0 and found[-1]["last"] == bit - 1:
            group = found[-1]
            group["last"] = bit
            group["positions"].append(first[along])
            group["layers"].add(first["layer"])
        else:
            found.append({"key": key, "base": base, "first": bit, "last": bit, "along": along,
                          "positions": [first[along]], "layers": {first["layer"]}})
    return found


def write_groups(path, rows, modes, sources):
    lines = [f".. Generated by scripts/port_table.py from {sources}.",
             "   A fresh build is compared with this file by make check-port-table, and make port-table-doc",
             "   rewrites it.", ""]
    for level in dict.fromkeys(row["level"] for row in rows):
        lines += [f".. list-table:: ``{level}``", "   :header-rows: 1", "",
                  "   * - port", "     - dir", "     - edge", "     - layer", "     - position (um)"]
        lines += [f"     - ``{mode}``" for mode in modes]
        level_groups = [group for group in groups(rows, modes) if group["key"][0] == level]
        level_groups.sort(key=lambda group: (["south", "west", "north", "east"].index(group["key"][3]), min(group["positions"])))
        for group in level_groups:
            _, base, direction, edge, *texts = group["key"]
            layer = ", ".join(sorted(group["layers"]))
            name = base if group["first"] < 0 else f"{base}[{group['first']}]" if group["first"] == group["last"] \
                else f"{base}[{group['last']}:{group['first']}]"
            low, high = min(group["positions"]), max(group["positions"])
            where = f"{group['along']} {low:.3f}" if low == high else f"{group['along']} {low:.3f} to {high:.3f}"
            lines += [f"   * - ``{name}``", f"     - {direction}", f"     - {edge}", f"     - {layer}", f"     - {where}"]
            lines += [f"     - {text}" for text in texts]
        lines.append("")
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, metavar="LEVEL=LEF")
    parser.add_argument("--sdc", action="append", required=True, metavar="LEVEL:MODE=SDC")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--groups", required=True, help="the reader's table, reStructuredText")
    parser.add_argument("--sources", default="the LEF views and the budget constraints of both levels")
    parser.add_argument("--check", help="a committed table that --groups must equal")
    arguments = parser.parse_args()
    try:
        levels = []
        for item in arguments.lef:
            level, path = item.split("=", 1)
            levels.append((level, read_lef(path, level)))
        budgets, modes = {}, []
        for item in arguments.sdc:
            level_mode, path = item.split("=", 1)
            level, mode = level_mode.split(":")
            budgets[(level, mode)] = read_budgets(path)
            if mode not in modes:
                modes.append(mode)
        for level, _ in levels:
            for mode in modes:
                if (level, mode) not in budgets:
                    raise Failure(f"no constraints of {level} in {mode}")
        rows = table(levels, modes, budgets)
        write_tsv(arguments.tsv, rows)
        write_groups(arguments.groups, rows, modes, arguments.sources)
        unconstrained = [row for row in rows if not row["clock"] and not row["note"]]
        print(f"port table: {len(rows)} rows, {len({(row['level'], row['port']) for row in rows})} ports, "
              f"{len(unconstrained)} rows without a delay or exception, {arguments.tsv}")
        if arguments.check:
            committed = read_text(arguments.check).splitlines()
            fresh = read_text(arguments.groups).splitlines()
            if committed != fresh:
                diff = list(difflib.unified_diff(committed, fresh, arguments.check, arguments.groups, lineterm="", n=1))
                print("\n".join(diff[:60]))
                raise Failure(f"{arguments.check} differs from the fresh build in {sum(1 for line in diff if line[:1] in '+-') - 2} lines")
            print(f"port table: {arguments.check} equals the fresh build")
    except Failure as failure:
        print(f"port table: FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
