#!/usr/bin/env python3
"""Account for every cell that the top's layout adds to its synthesized netlist.

Each cell of the routed DEF that the synthesized netlist does not hold (taps, end caps
and fillers aside) is assigned to the net group that it serves and to the reason that
the layout flow inserted it. The group comes from the pins that the cell's nets reach
through other added cells: ports, the engines' pins, scan and clock pins, and the
registers' module and name. The reason comes from the step that inserted the cell, told
by its name and by the first stage database that holds it, and for repair buffers from
what their net needs without them. A cell that it cannot assign is an error (exit 1).

For each group it also gives what the wires need: the nets as synthesized, their length
(half perimeter of their pins on the placement) and load, and the repeaters that the
transition limit and the fastest wire call for with the kit's buffers.

    cell_account.py --def ROUTED.def --netlist SYNTH.v --lef F.lef ... --liberty F.lib[.gz] ...
                    [--stage NAME=STAGE.def ...] [--placement PLACED.def] --out PREFIX
"""

import argparse
import collections
import gzip
import math
import os
import re
import sys

GROUPS = ["broadcast", "configuration", "credits and aligner control", "view outputs",
          "source and AXI4-Lite ports", "fabric", "scan", "resets and enables", "clocks", "spare cells"]
REASONS = ["slew", "capacitance", "fanout", "setup", "hold", "port isolation", "tree", "spare"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")


class Failure(Exception):
    pass


def opener(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---------------------------------------------------------------- inputs

def read_lef_pins(paths):
    """pin directions of every macro: {master: {pin: direction}}"""
    pins = {}
    for path in paths:
        with opener(path) as file:
            text = file.read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            table = pins.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                table[pin.group(1)] = direction.group(1) if direction else "INPUT"
    if not pins:
        raise Failure("no macro read from the LEF files")
    return pins


def read_liberty(paths):
    """input pin capacitance {master: {pin: fF}}, and the cells' timing tables where asked"""
    caps = {}
    tables = {}
    default_transition = None
    for path in paths:
        with opener(path) as file:
            text = file.read()
        match = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
        if match:
            value = float(match.group(1))
            default_transition = value if default_transition is None else min(default_transition, value)
        for cell in re.finditer(r"\n\s*cell \((\w+)\) \{(.*?)(?=\n\s*cell \(|\Z)", text, re.S):
            name, body = cell.group(1), cell.group(2)
            table = caps.setdefault(name, {})
            for pin in re.finditer(r"\n\s*pin \((\w+)\) \{(.*?)(?=\n\s*pin \(|\Z)", body, re.S):
                direction = re.search(r"direction : (\w+);", pin.group(2))
                cap = re.search(r"\n\s*capacitance : ([\d.]+);", pin.group(2))
                if direction and direction.group(1) == "input" and cap:
                    table[pin.group(1)] = float(cap.group(1))
                if direction and direction.group(1) == "output" and name.startswith("BUF"):
                    tables[name] = pin.group(2)
    if default_transition is None:
        raise Failure("no default_max_transition in the Liberty files")
    return caps, tables, default_transition


def table_values(body, kind):
    match = re.search(kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
    if not match:
        raise Failure(f"no {kind} table")
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    return slews, loads, rows


def buffer_model(body):
    """delay and transition of a buffer as lines in its load, at an input slew of 40 ps"""
    model = {}
    for kind in ("cell_rise", "rise_transition"):
        slews, loads, rows = table_values(body, kind)
        row = rows[min(range(len(slews)), key=lambda i: abs(slews[i] - 40.0))]
        # fit on the middle of the table, where the tables are near lines
        slope = (row[5] - row[3]) / (loads[5] - loads[3])
        model[kind] = (row[3] - slope * loads[3], slope)
    max_cap = re.search(r"max_capacitance : ([\d.]+);", body)
    model["max_capacitance"] = float(max_cap.group(1)) if max_cap else float("inf")
    return model


def read_synth_instances(path):
    names = set()
    with opener(path) as file:
        for line in file:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise Failure(f"no instance read from {path}")
    return names


def unescape(name):
    return name.replace("\\", "")


def read_def(path, connectivity=True):
    """components {name: (master, x, y)}, ports {name: (net, x, y)}, nets {name: [(inst, pin)]}"""
    components = {}
    ports = {}
    nets = {}
    section = None
    pending = ""
    units = 1000
    with opener(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                for key in ("COMPONENTS", "PINS", "NETS"):
                    if stripped.startswith(key + " "):
                        section = key
                        pending = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "NETS" and not connectivity:
                continue
            if section == "NETS" and pending == "" and not stripped.startswith("- "):
                continue
            pending += " " + stripped
            if section == "NETS":
                # a net's pins stand before its first '+'; the routing after it is skipped
                if "+" in stripped or stripped.endswith(";"):
                    head = pending.split("+")[0].split(";")[0]
                    words = head.split()
                    name = unescape(words[1])
                    pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    nets[name] = pins
                    pending = ""
                continue
            if not stripped.endswith(";"):
                continue
            words = pending.split()
            pending = ""
            if section == "COMPONENTS":
                name, master = unescape(words[1]), words[2]
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(words))
                x, y = (int(place.group(2)) / units, int(place.group(3)) / units) if place else (None, None)
                components[name] = (master, x, y)
            elif section == "PINS":
                text = " ".join(words)
                net = re.search(r"\+ NET (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                ports[unescape(words[1])] = (unescape(net.group(1)) if net else None,
                                              int(place.group(2)) / units if place else None,
                                              int(place.group(3)) / units if place else None)
    if not components:
        raise Failure(f"no components read from {path}")
    if connectivity and not nets:
        raise Failure(f"no nets read from {path}")
    return components, ports, nets


# ---------------------------------------------------------------- groups

ENGINE_PINS = [
    (r"^(in_valid|in_data)", "broadcast"),
    (r"^cfg_", "configuration"),
    (r"^(in_pop|out_valid|out_ready|stat_)", "credits and aligner control"),
    (r"^(out_data|out_marker)", "view outputs"),
    (r"^rst_n", "resets and enables"),
    (r"^scan_", "scan"),
    (r"^clk", "clocks"),
]
PORTS = [
    (r"^(src_|s_axi_(?!aclken))", "source and AXI4-Lite ports"),
    (r"^view_", "view outputs"),
    (r"^fab_", "fabric"),
    (r"^scan_", "scan"),
    (r"^(rst_n|axi_rst_n|s_axi_aclken)$", "resets and enables"),
    (r"^clk$", "clocks"),
]
# registers and gates by module, and by name where a module serves two groups
MODULES = [
    (r"^u_broadcast\.(cfg_|snap_|frame_width)", "configuration"),
    (r"^u_broadcast\.", "broadcast"),
    (r"^u_register_file\.", "configuration"),
    (r"^gen_credit\[\d+\]\.", "credits and aligner control"),
    (r"^u_core_status\.", "credits and aligner control"),
    (r"^gen_align\[\d+\]\.u_view_aligner\.(gen_entry|arrive_entry)", "view outputs"),
    (r"^gen_align\[\d+\]\.", "credits and aligner control"),
    (r"^u_view_output\.", "view outputs"),
    (r"^(u_source_input|u_depth_filter|u_axi_slave)\.", "source and AXI4-Lite ports"),
    (r"^u_fabric_stage\d\.", "fabric"),
    (r"^(u_core_reset|u_axi_reset_sync)\.", "resets and enables"),
    (r"^u_axi_clock\.", "resets and enables"),
    (r"^spare_", "spare cells"),
]


def first_match(rules, name):
    for pattern, group in rules:
        if re.search(pattern, name):
            return group
    return None


class Design:
    def __init__(self, components, ports, port_directions, nets, directions, synthesized, engine_master):
        self.components = components
        self.port_directions = port_directions
        self.ports = ports
        self.nets = nets
        self.directions = directions
        self.synthesized = synthesized
        self.engine_master = engine_master
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.clock_nets = set()
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if self.port_direction(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in components:
                    raise Failure(f"net {net} names {inst}, which is not a component")
                self.pin_net[(inst, pin)] = net
                direction = self.pin_direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        # nets of the clock: from the clock port through buffers and gates to clock pins
        for net, pins in nets.items():
            if any(pin in ("CLK", "clk", "GCLK") and self.pin_direction(inst, pin) == "INPUT" for inst, pin in pins if inst != "PIN"):
                self.clock_nets.add(net)
            if ("PIN", "clk") in pins:
                self.clock_nets.add(net)

    def port_direction(self, port):
        if port not in self.port_directions:
            raise Failure(f"no direction for port {port}")
        return self.port_directions[port]

    def pin_direction(self, inst, pin):
        master = self.components[inst][0]
        table = self.directions.get(master)
        if table is None or pin not in table:
            raise Failure(f"no direction for pin {pin} of {master} ({inst})")
        return table[pin]

    def master(self, inst):
        return self.components[inst][0]

    def is_added(self, inst):
        return inst not in self.synthesized

    def is_repeater(self, inst):
        return bool(REPEATER.match(self.master(inst)))

    def outputs(self, inst):
        return [net for (i, pin), net in self.pin_net_items(inst) if self.pin_direction(i, pin) == "OUTPUT"]

    def inputs(self, inst):
        return [net for (i, pin), net in self.pin_net_items(inst) if self.pin_direction(i, pin) != "OUTPUT"]

    def pin_net_items(self, inst):
        return self.by_inst.get(inst, [])

    def index(self):
        self.by_inst = collections.defaultdict(list)
        for key, net in self.pin_net.items():
            self.by_inst[key[0]].append((key, net))

    def terminal_group(self, inst, pin):
        """the group of one pin, or None where the pin alone does not tell"""
        if inst == "PIN":
            return first_match(PORTS, pin)
        master = self.master(inst)
        if master == self.engine_master:
            return first_match(ENGINE_PINS, pin)
        if pin in ("SI", "SE"):
            return "scan"
        if pin in ("CLK", "GCLK"):
            return "clocks"
        if pin == "ENA":
            return "resets and enables"
        return first_match(MODULES, inst)


def read_port_directions(path):
    directions = {}
    section = False
    pending = ""
    with opener(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith("PINS "):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END PINS"):
                break
            pending += " " + stripped
            if stripped.endswith(";"):
                words = pending.split()
                match = re.search(r"\+ DIRECTION (\w+)", pending)
                directions[unescape(words[1])] = match.group(1) if match else "INPUT"
                pending = ""
    return directions


# ---------------------------------------------------------------- the account

def downstream(design, inst, depth=40):
    """the groups reached forward from a cell, level by level through any cells"""
    seen = {inst}
    frontier = [inst]
    for _ in range(depth):
        groups = collections.Counter()
        following = []
        for cell in frontier:
            for net in design.outputs(cell):
                for load, pin in design.loads[net]:
                    group = design.terminal_group(load, pin)
                    if group:
                        groups[group] += 1
                    elif load != "PIN" and load not in seen:
                        seen.add(load)
                        following.append(load)
        if groups:
            return groups
        frontier = following
        if not frontier:
            break
    return collections.Counter()


def upstream(design, inst, depth=40):
    seen = {inst}
    frontier = [inst]
    for _ in range(depth):
        groups = collections.Counter()
        following = []
        for cell in frontier:
            for net in design.inputs(cell):
                if net not in design.driver:
                    continue
                driver, pin = design.driver[net]
                group = design.terminal_group(driver, pin)
                if group:
                    groups[group] += 1
                elif driver != "PIN" and driver not in seen:
                    seen.add(driver)
                    following.append(driver)
        if groups:
            return groups
        frontier = following
        if not frontier:
            break
    return collections.Counter()


def pick(groups):
    if not groups:
        return None
    best = max(groups.values())
    return min((GROUPS.index(g), g) for g, n in groups.items() if n == best)[1]


def root_driver(design, net):
    """the driver of a net as synthesized: up through added repeaters"""
    seen = set()
    while net in design.driver:
        driver, pin = design.driver[net]
        if driver == "PIN" or not (design.is_added(driver) and design.is_repeater(driver)) or driver in seen:
            return driver, pin, net
        seen.add(driver)
        inputs = design.inputs(driver)
        if len(inputs) != 1:
            return driver, pin, net
        net = inputs[0]
    return None, None, net


def terminal_loads(design, net, repeaters=None):
    """the loads of a net as synthesized: down through added repeaters"""
    loads = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in design.loads[current]:
            if load != "PIN" and design.is_added(load) and design.is_repeater(load):
                if repeaters is not None:
                    repeaters.append(load)
                stack.extend(design.outputs(load))
            else:
                loads.append((load, pin))
    return loads


def step_of(name, stages):
    for stage, names in stages:
        if name in names:
            return stage
    return None


def reason_of(design, inst, step, need):
    name = inst
    if re.match(r"^(input|output)\d", name) or name.startswith("scan_out_buffer"):
        return "port isolation"
    if re.match(r"^(clkbuf|clkload|cts)", name) or re.search(r"_clock_delay\d*$", name):
        return "tree"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith("hold"):
        return "hold"
    if re.match(r"^(load_slew|max_length|max_cap|wire)\d", name) or (name.startswith("rebuffer") and step == "placed"):
        # repair of the limits, in the placement's own repair too: capacitance where the
        # net without its repeaters loads its driver over the limit, else slew
        return need
    if re.match(r"^(rebuffer|remap|split|clone|gain)\d", name):
        return "setup"
    return None


class Wires:
    """what a net needs, from its pins' places and loads, with one buffer of the kit"""

    def __init__(self, model, input_cap, limit, r, c):
        self.limit = limit
        self.r = r
        self.c = c
        d0, rd = model["cell_rise"]
        t0, rt = model["rise_transition"]
        self.max_cap = model["max_capacitance"]
        self.input_cap = input_cap
        # longest stage that keeps the transition: driver's edge and the wire's, combined
        lo, hi = 0.0, 5000.0
        for _ in range(60):
            mid = (lo + hi) / 2
            if self.stage_transition(mid, t0, rt) <= limit:
                lo = mid
            else:
                hi = mid
        self.stage_length = lo
        # spacing of repeaters that gives the fastest wire
        self.fast_spacing = math.sqrt(2 * (d0 + rd * input_cap) / (r * c))
        # largest lumped load at the transition limit
        self.stage_load = min(self.max_cap, (limit - t0) / rt)

    def stage_transition(self, length, t0, rt):
        wire_cap = self.c * length
        driver = t0 + rt * (wire_cap + self.input_cap)
        wire = 2.2 * self.r * length * (wire_cap / 2 + self.input_cap)
        return math.hypot(driver, wire)

    def for_transition(self, length, load):
        by_length = max(0, math.ceil(length / self.stage_length) - 1)
        by_load = max(0, math.ceil((load + self.c * length) / self.stage_load) - 1)
        return max(by_length, by_load)

    def for_speed(self, length):
        return max(0, round(length / self.fast_spacing) - 1)


def account(args):
    directions = read_lef_pins(args.lef)
    caps, buffers, limit = read_liberty(args.liberty)
    if args.transition:
        limit = min(limit, args.transition)
    if args.buffer not in buffers:
        raise Failure(f"no timing of {args.buffer} in the Liberty files")
    wires = Wires(buffer_model(buffers[args.buffer]), caps[args.buffer]["A"], limit, args.wire_r, args.wire_c)
    synthesized = read_synth_instances(args.netlist)
    components, ports, nets = read_def(args.def_file)
    design = Design(components, ports, read_port_directions(args.def_file), nets, directions, synthesized, args.engine)
    design.index()
    stages = []
    for entry in args.stage:
        stage, path = entry.split("=", 1)
        stages.append((stage, set(read_def(path, connectivity=False)[0])))
    placement = read_def(args.placement, connectivity=False)[0] if args.placement else components

    def place(inst, pin):
        if inst == "PIN":
            port = ports.get(pin)
            return (port[1], port[2]) if port else (None, None)
        entry = placement.get(inst) or components.get(inst)
        return entry[1], entry[2]

    def load_cap(loads):
        total = 0.0
        for inst, pin in loads:
            if inst == "PIN":
                total += args.port_load
                continue
            total += caps.get(design.master(inst), {}).get(pin, 0.0)
        return total

    # the nets as synthesized, with what they need; a net's repeaters are its added repeaters
    logical = {}
    for net in nets:
        driver, pin, root = root_driver(design, net)
        if root in logical or driver is None:
            continue
        if driver != "PIN" and design.is_added(driver):
            continue
        repeaters = []
        loads = terminal_loads(design, root, repeaters)
        points = [place(driver, pin)] + [place(i, p) for i, p in loads]
        points = [p for p in points if p[0] is not None]
        length = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)) if len(points) > 1 else 0.0
        load = load_cap(loads)
        group = pick(collections.Counter(g for g in (design.terminal_group(i, p) for i, p in loads) if g)) \
            or design.terminal_group(driver, pin)
        logical[root] = dict(driver=(driver, pin), loads=loads, length=length, load=load, group=group,
                             clock=root in design.clock_nets, repeaters=repeaters)

    def need_of(inst):
        # the net that the repeater serves, as synthesized, without its repeaters
        for net in design.inputs(inst):
            driver, pin, root = root_driver(design, net)
            entry = logical.get(root)
            if entry:
                cap_limit = wires.max_cap
                if entry["driver"][0] != "PIN":
                    master = design.master(entry["driver"][0])
                    cap_limit = args.cap_limits.get(master, cap_limit)
                if entry["load"] + wires.c * entry["length"] > cap_limit:
                    return "capacitance"
        return "slew"

    rows = []
    unassigned = []
    removed = sorted(name for name in synthesized if name not in components)
    for inst, (master, x, y) in sorted(components.items()):
        if PHYSICAL.match(master) or master == args.engine or not design.is_added(inst):
            continue
        step = step_of(inst, stages)
        reason = reason_of(design, inst, step, need_of(inst) if design.is_repeater(inst) else "slew")
        if reason == "tree" or any(net in design.clock_nets for net in design.outputs(inst)):
            group = "clocks"
            reason = reason or "tree"
        elif reason == "spare":
            group = "spare cells"
        else:
            group = pick(downstream(design, inst)) or pick(upstream(design, inst))
        if group is None or reason is None:
            unassigned.append(f"{inst} ({master}): group {group}, reason {reason}")
            continue
        rows.append((inst, master, group, reason, step or "-"))

    engines = sum(1 for m in components.values() if m[0] == args.engine)
    routed = len(synthesized) - engines - len(removed) + len(rows)

    # the table
    counts = collections.Counter((row[2], row[3]) for row in rows)
    needs = collections.defaultdict(lambda: dict(nets=0, length=0.0, longest=0.0, load=0.0, transition=0, speed=0))
    for root, entry in logical.items():
        if entry["clock"] or entry["group"] is None:
            continue
        need = needs[entry["group"]]
        need["nets"] += 1
        need["length"] += entry["length"]
        need["longest"] = max(need["longest"], entry["length"])
        need["load"] += entry["load"]
        need["transition"] += wires.for_transition(entry["length"], entry["load"])
        need["speed"] += wires.for_speed(entry["length"])

    with open(args.out + ".cells.tsv", "w") as file:
        file.write("cell\tmaster\tgroup\treason\tstage\n")
        for row in rows:
            file.write("\t".join(row) + "\n")
    with open(args.out + ".nets.tsv", "w") as file:
        file.write("net\tgroup\tfanout\tlength_um\tpin_load_fF\trepeaters_transition\trepeaters_fastest\trepeaters_added\n")
        for root, entry in sorted(logical.items()):
            file.write(f"{root}\t{entry['group']}\t{len(entry['loads'])}\t{entry['length']:.1f}\t{entry['load']:.1f}\t"
                       f"{wires.for_transition(entry['length'], entry['load'])}\t{wires.for_speed(entry['length'])}\t"
                       f"{len(entry['repeaters'])}\n")
    with open(args.out + ".txt", "w") as file:
        def out(text=""):
            file.write(text + "\n")
            print(text)
        out(f"cell account of {args.def_file}")
        out(f"synthesized cells {len(synthesized) - engines} and {engines} engines, of them removed by the layout "
            f"{len(removed)}; cells added by the layout {len(rows)}; routed cells {routed}")
        out()
        header = ["group"] + REASONS + ["added"]
        out("\t".join(header))
        for group in GROUPS:
            line = [counts[(group, reason)] for reason in REASONS]
            out("\t".join([group] + [str(n) for n in line] + [str(sum(line))]))
        totals = [sum(counts[(g, r)] for g in GROUPS) for r in REASONS]
        out("\t".join(["all"] + [str(n) for n in totals] + [str(sum(totals))]))
        out()
        out(f"what the wires need, as synthesized (clock nets aside): transition limit {limit:.0f} ps, "
            f"{args.buffer}: a stage of at most {wires.stage_length:.0f} um or {wires.stage_load:.0f} fF, "
            f"fastest spacing {wires.fast_spacing:.0f} um; wire {args.wire_r * 1000:.1f} ohm/um, {args.wire_c:.3f} fF/um")
        out("\t".join(["group", "nets", "length_um", "longest_um", "pin_load_fF", "repeaters_transition",
                       "repeaters_fastest", "repair_added"]))
        for group in GROUPS:
            if group == "spare cells":
                continue
            need = needs[group]
            added = sum(counts[(group, r)] for r in ("slew", "capacitance", "fanout", "setup"))
            out("\t".join([group, str(need["nets"]), f"{need['length']:.0f}", f"{need['longest']:.0f}",
                           f"{need['load']:.0f}", str(need["transition"]), str(need["speed"]), str(added)]))
        if stages:
            out()
            out("cells added by stage and reason")
            by_stage = collections.Counter((row[4], row[3]) for row in rows)
            out("\t".join(["stage"] + REASONS))
            for stage, _ in stages:
                out("\t".join([stage] + [str(by_stage[(stage, r)]) for r in REASONS]))
    if args.max_cells is not None:
        with open(args.out + ".txt", "a") as file:
            verdict = "met" if routed <= args.max_cells else "missed"
            file.write(f"\nrouted cells {routed} against the target of {args.max_cells}: {verdict}\n")
        print(f"routed cells {routed} against the target of {args.max_cells}: {verdict}")
    if unassigned:
        for line in unassigned[:20]:
            print(f"cell_account: unassigned: {line}", file=sys.stderr)
        raise Failure(f"{len(unassigned)} cells could not be assigned")
    if args.max_cells is not None and routed > args.max_cells:
        raise Failure(f"{routed} routed cells, over the target of {args.max_cells}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF, in the order of the flow")
    parser.add_argument("--placement", help="DEF whose places give the nets' lengths")
    parser.add_argument("--engine", default="view_engine")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    parser.add_argument("--transition", type=float, help="the constraints' transition limit in ps, if tighter")
    parser.add_argument("--wire-r", type=float, default=0.0323151, help="kohm/um, the flow's signal wire")
    parser.add_argument("--wire-c", type=float, default=0.173323, help="fF/um, the flow's signal wire")
    parser.add_argument("--port-load", type=float, default=5.0, help="fF on an output port, as the constraints set")
    parser.add_argument("--max-cells", type=int, help="fail if the routed cells, engines aside, are more")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.cap_limits = {}
    try:
        account(args)
    except Failure as failure:
        print(f"cell_account: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
