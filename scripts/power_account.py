#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import sys

# cell classes by master, first match
CELL_CLASSES = [
    (r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RLS]$", "physical"),
    (r"^ICG\w*_ASAP7_75t_[RLS]$", "gate"),
    (r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_[RLS]$", "register"),
    (r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_[RLS]$", "repeater"),
    (r"^(TIE|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|MAJ|FA|HA|A2O1A1|O2A1O1)\w*_ASAP7_75t_[RLS]$", "logic"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# kinds by instance name, for the cells that the layout adds
NAME_KINDS = [
    (r"^spare_\d+_\d+_(\d+|tie\d+)$", "spare cells"),
    (r"^hold\d+$", "hold buffers"),
    (r"^((input|output)\d+|\w+_input\d+|scan_out_buffer_\d+)$", "port buffers"),
    (r"^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$", "repair buffers"),
    (r"^(clkbuf_\w+|\w+_clock_buffer|u_view\d_clock_delay\d+)$", "clock-tree buffers"),
]
# unnamed logic: synthesis, the layout tool's remapped gates and the engine's patch
LOGIC_NAMES = r"^(_\d+_|remap\d+|eco_cell_\d+)$"

ENDPOINTS = ("registers, ungated", "registers, gated", "clock gates", "macros")
KINDS = ["registers, ungated", "registers, gated", "clock gates", "clock-tree buffers", "repair buffers",
         "hold buffers", "port buffers", "spare cells", "logic", "macros", "physical only"]
OUTSIDE = "outside any unit"
SHARED = "shared"
UNLOADED = "unloaded"

LEVELS = {
    "view_engine": dict(
        clocks=["clk"],
        macros=r"^fakeregfile_\w+$",
        ports="pins",
        units=[
            (r"^(reset_n|pair_valid|pair_data|gain_setting|offset_setting|keep_first_setting|width_setting|output_ready)\b", "pins"),
            (r"^u_input_fifo\.", "u_input_fifo"),
            (r"^u_issue\.", "u_issue"),
            (r"^u_disparity\.", "u_disparity"),
            (r"^u_warp\.", "u_warp"),
            (r"^u_bitmap\.", "u_bitmap"),
            (r"^u_write\.", "u_write"),
            (r"^g_bank\[\d\]\.", "g_bank[*]"),
            (r"^u_line_queue\.", "u_line_queue"),
            (r"^u_read\.", "u_read"),
            (r"^u_gap_table\.", "u_gap_table"),
            (r"^u_fill\.", "u_fill"),
            (r"^u_output\.", "u_output"),
        ]),
    "dibr": dict(
        clocks=["clk"],
        macros=r"^view_engine$",
        ports="ports",
        units=[
            (r"^u_axi_clock\.", "u_axi_clock"),
            (r"^u_core_reset\.", "u_core_reset"),
            (r"^u_axi_reset_sync\.", "u_axi_reset_sync"),
            (r"^u_source_input\.", "u_source_input"),
            (r"^u_depth_filter\.", "u_depth_filter"),
            (r"^u_broadcast\.", "u_broadcast"),
            (r"^gen_credit\[\d+\]\.", "gen_credit[*]"),
            (r"^u_view\d$", "u_view[0-7]"),
            (r"^gen_align\[\d+\]\.", "gen_align[*]"),
            (r"^u_view_output\.", "u_view_output"),
            (r"^u_core_status\.", "u_core_status"),
            (r"^u_axi_slave\.", "u_axi_slave"),
            (r"^u_register_file\.", "u_register_file"),
            (r"^u_fabric_stage0\.", "u_fabric_stage0"),
            (r"^u_fabric_stage1\.", "u_fabric_stage1"),
        ]),
}
COLUMNS = ["internal", "switching", "leakage", "fixed", "total"]
TOLERANCE = 0.005


class Failure(Exception):
    pass


def first_match(rules, name):
    for pattern, value in rules:
        if re.search(pattern, name):
            return value
    return None


def read_text(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path) as file:
        return file.read()


def read_table(path):
    rows = {}
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise Failure(f"{path}: the header is not {' '.join(header)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            values = [float(x) * 1e3 for x in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: row does not parse: {line}")
        if not math.isclose(sum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-12):
            raise Failure(f"{path}:{number}: internal, switching and leakage do not add up to the total: {line}")
        if fields[0] in rows:
            raise Failure(f"{path}:{number}: {fields[0]} stands twice in the table")
        rows[fields[0]] = (fields[1], values[:3])
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["checks"]["power"]["figures"]
        return float(figures["power_mw"]["value"]), float(figures["macro_power_mw"]["value"])
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path}: no checks.power.figures power_mw and macro_power_mw")


def read_patch(path):
    registers = {}
    if path:
        for line in read_text(path).splitlines():
            match = re.match(r"^#\s+(spare_\S+)\s+\S+\s+\(.*?\)\s+\S+\s+register\s+(\S+)$", line)
            if match:
                registers[match.group(1)] = match.group(2)
        if not registers:
            raise Failure(f"{path}: no spare register in the patch record")
    return registers


def net_names(expression):
    for part in expression.strip().strip("{}").split(","):
        part = part.strip().replace("\\", "").replace(" ", "")
        if part and not re.match(r"^\d+'[bhd]", part):
            yield part


def read_netlist(path):
    cells = {}
    pins = collections.defaultdict(list)
    outputs = set()
    for statement in read_text(path).split(";"):
        statement = statement.strip()
        if statement.startswith("module"):
            statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
        words = statement.split(None, 1)
        if not words or words[0] in ("wire", "inout", "assign", "endmodule"):
            continue
        if words[0] in ("input", "output"):
            match = re.match(r"(\[(\d+):(\d+)\])?\s*(\S+)$", words[1])
            if not match:
                raise Failure(f"{path}: port declaration does not parse: {statement}")
            bits = [match.group(4)] if not match.group(1) else \
                [f"{match.group(4)}[{i}]" for i in range(min(int(match.group(2)), int(match.group(3))),
                                                          max(int(match.group(2)), int(match.group(3))) + 1)]
            if words[0] == "output":
                outputs.update(bits)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: statement does not parse: {statement[:200]}")
        master, name = match.group(1), match.group(2).replace("\\", "")
        if name in cells:
            raise Failure(f"{path}: {name} stands twice in the netlist")
        cells[name] = master
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            for net in net_names(expression):
                pins[net].append((name, pin))
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells, pins, outputs


class Account:
    def __init__(self, level, cells, pins, outputs):
        self.level = level
        self.cells = cells
        self.pins = pins
        self.outputs = outputs
        self.classes = {}
        for name, master in cells.items():
            cell_class = "macro" if re.match(level["macros"], master) else first_match(CELL_CLASSES, master)
            if cell_class is None:
                raise Failure(f"no rule for cell {master} of {name}")
            self.classes[name] = cell_class
        self.driven = collections.defaultdict(list)
        ties = set()
        for net, loads in pins.items():
            for name, pin in loads:
                if pin in OUTPUT_PINS and self.classes[name] not in ("macro", "physical"):
                    self.driven[name].append(net)
                    if name.startswith("spare_") and cells[name].startswith("TIE"):
                        ties.add(net)

        # spares that a patch wired in: an input off their block's tie cells (clock and scan pins aside)
        self.wired = set()
        for net, loads in pins.items():
            if net not in ties:
                self.wired.update(name for name, pin in loads if name.startswith("spare_")
                                  and pin not in OUTPUT_PINS and pin not in ("CLK", "SI", "SE"))

    def loads(self, name):
        for net in self.driven[name]:
            if net in self.outputs:
                yield None, None
            for load, pin in self.pins[net]:
                if load != name and not (pin in OUTPUT_PINS and self.classes[load] != "macro"):
                    yield load, pin

    def clock_tree(self):
        tree, clocked, gates = set(), {}, set()
        queue = collections.deque((net, "registers, ungated") for net in self.level["clocks"] if net in self.pins)
        if not queue:
            raise Failure(f"no cell on the clock port {' or '.join(self.level['clocks'])}")
        seen = set()
        while queue:
            net, kind = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.pins[net]:
                cell_class = self.classes[name]
                if cell_class == "repeater" and pin not in OUTPUT_PINS and not name.startswith("spare_"):
                    tree.add(name)
                    queue.extend((n, kind) for n in self.driven[name])
                elif cell_class == "gate" and pin == "CLK":
                    gates.add(name)
                    queue.extend((n, "registers, gated") for n in self.driven[name])
                elif cell_class == "register" and pin == "CLK":
                    clocked[name] = kind
        return tree, clocked, gates

    def assign(self, spare_registers):
        tree, clocked, gates = self.clock_tree()
        kinds, units = {}, {}
        for name, master in self.cells.items():
            cell_class = self.classes[name]
            named = first_match(NAME_KINDS, name)
            unit = first_match(self.level["units"], name)
            if named == "spare cells" and cell_class != "physical" and name in self.wired:
                if cell_class == "register":
                    if name not in spare_registers:
                        raise Failure(f"spare register {name} ({master}) is wired in and no patch record names it")
                    unit = first_match(self.level["units"], spare_registers[name])
                named = None
            if cell_class == "physical":
                kind = "physical only"
            elif cell_class == "macro":
                kind = "macros"
            elif named == "spare cells":
                kind = named
            elif name in tree:
                kind = "clock-tree buffers"
            elif cell_class == "register":
                if name not in clocked:
                    raise Failure(f"register {name} ({master}): its clock pin reaches no clock port through buffers, inverters and gates")
                kind = clocked[name]
            elif cell_class == "gate":
                if name not in gates:
                    raise Failure(f"clock gate {name} ({master}): its clock pin is not on the clock tree")
                kind = "clock gates"
            elif named and cell_class == "repeater":
                kind = named
            elif cell_class in ("logic", "repeater") and (unit or re.match(LOGIC_NAMES, name) or name in self.wired):
                kind = "logic"
            else:
                raise Failure(f"no rule for instance {name} ({master})")
            if kind in ENDPOINTS and unit is None:
                raise Failure(f"no unit for {kind} instance {name} ({master})")
            kinds[name] = kind
            units[name] = unit if kind in ENDPOINTS or kind == "logic" else OUTSIDE
        self.kinds = kinds
        self.units = units
        self.reached = {}
        for name, kind in kinds.items():
            if kind == "logic" and units[name] is None:
                units[name] = self.single(name)

    def single(self, name):
        reached = self.reach(name)
        if not reached:
            return UNLOADED
        return next(iter(reached)) if len(reached) == 1 else SHARED

    def fanout(self, name):
        for load, pin in self.loads(name):
            if load is None:
                yield "unit", self.level["ports"]
                continue
            kind = self.kinds[load]
            if kind in ENDPOINTS:
                yield "unit", self.units[load]
            elif kind == "spare cells" and self.classes[load] == "register":
                yield "unit", OUTSIDE
            elif kind in ("logic", "repair buffers", "hold buffers", "port buffers", "clock-tree buffers"):
                yield "cell", load

    def reach(self, start):
        # depth first without recursion: the data cones run thousands of cells deep
        if start in self.reached:
            return self.reached[start]
        frames = [(start, iter(self.fanout(start)), set())]
        active = {start}
        while frames:
            name, items, found = frames[-1]
            for kind, value in items:
                if kind == "unit":
                    found.add(value)
                elif value in self.reached:
                    found |= self.reached[value]
                elif value not in active:
                    active.add(value)
                    frames.append((value, iter(self.fanout(value)), set()))
                    break
            else:
                frames.pop()
                active.discard(name)
                self.reached[name] = frozenset(found)
                if frames:
                    frames[-1][2].update(found)
        return self.reached[start]


def format_table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda row: "  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths)))
    body = [line(row) for row in rows]
    return "\n".join([title, "", rule, line(header), rule] + body[:-1] + [rule, body[-1], rule, ""])


def run(args):
    level = LEVELS[args.level]
    power_mw, macro_mw = read_figures(args.report)
    table = read_table(args.table)
    cells, pins, outputs = read_netlist(args.netlist)

    # both sides name the same cells
    physical = lambda master: first_match(CELL_CLASSES, master) == "physical"
    for name, (master, _) in table.items():
        if name not in cells and not physical(master):
            raise Failure(f"{name} ({master}) of the power table is not in the netlist")
        if name in cells and cells[name] != master:
            raise Failure(f"{name} is {master} in the power table and {cells[name]} in the netlist")
    for name, master in cells.items():
        if name not in table and not physical(master):
            raise Failure(f"{name} ({master}) of the netlist is not in the power table")

    # the report's macro figure holds the macros' own rows of the table
    table_mw = sum(sum(values) for _, values in table.values())
    macro_rows_mw = sum(sum(values) for master, values in table.values() if re.match(level["macros"], master))
    cells_mw = table_mw - macro_rows_mw
    if abs(cells_mw + macro_mw - power_mw) > TOLERANCE * power_mw:
        raise Failure(f"the table's {cells_mw:.3f} mW of standard cells and the macros' {macro_mw:.3f} mW make "
                      f"{cells_mw + macro_mw:.3f} mW, not the report's {power_mw:.3f} mW within {TOLERANCE:.1%}")

    account = Account(level, cells, pins, outputs)
    account.assign(read_patch(args.patch))

    # the macros' fixed figure is shared evenly by them
    macros = [name for name, kind in account.kinds.items() if kind == "macros"]
    if macro_mw and not macros:
        raise Failure(f"the report gives {macro_mw:.3f} mW to macros, and the netlist has none")
    by_kind = collections.defaultdict(lambda: [0.0] * 5 + [0])
    by_unit = collections.defaultdict(lambda: [0.0] * 5 + [0] * 5)
    for name, kind in account.kinds.items():
        values = list(table[name][1]) if name in table else [0.0, 0.0, 0.0]
        values.append((macro_mw - macro_rows_mw) / len(macros) if kind == "macros" else 0.0)
        values.append(sum(values))
        row = by_kind[kind]
        for i in range(5):
            row[i] += values[i]
        row[5] += 1
        if kind == "physical only":
            continue
        row = by_unit[account.units[name]]
        for i in range(5):
            row[i] += values[i]
        row[5] += 1
        row[6] += kind == "registers, ungated"
        row[7] += kind == "registers, gated"
        row[8] += kind == "clock gates"
    for name, kind in account.kinds.items():
        if kind == "hold buffers":
            by_unit[account.single(name)][9] += 1

    kind_rows = [[kind] + by_kind[kind] for kind in KINDS]
    kind_rows.append(["all"] + [sum(row[i] for row in kind_rows) for i in range(1, 7)])
    order = [unit for _, unit in level["units"]] + [level["ports"], SHARED, UNLOADED, OUTSIDE]
    unit_rows = sorted(([unit] + by_unit[unit] for unit in dict.fromkeys(order) if unit in by_unit),
                       key=lambda row: (row[0] == OUTSIDE, -row[5]))
    unit_rows.append(["all"] + [sum(row[i] for row in unit_rows) for i in range(1, 11)])

    title = (f"power of {args.level}, mW, from {args.table}: the report's {power_mw:.3f}, of which standard cells "
             f"{cells_mw:.3f} and macros {macro_mw:.3f} ({macro_rows_mw:.3f} in their rows, {macro_mw - macro_rows_mw:.3f} fixed)")
    kind_header = ["kind"] + COLUMNS + ["cells"]
    unit_header = ["unit"] + COLUMNS + ["cells", "ungated regs", "gated regs", "gates", "hold bufs served"]
    shown = lambda rows, digits: [[f"{v:.{digits}f}" if isinstance(v, float) else v for v in row] for row in rows]
    text = "\n".join([title, "", format_table("by kind", kind_header, shown(kind_rows, 3)),
                      format_table("by unit (physical-only cells aside; hold bufs served counts hold buffers "
                                   "by the unit they feed, their power stays outside)", unit_header, shown(unit_rows, 3))])
    print(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(["table", "name"] + [c + "_mw" for c in COLUMNS] + unit_header[6:])
            for row in shown(kind_rows, 6):
                writer.writerow(["kind"] + row + [""] * 4)
            for row in shown(unit_rows, 6):
                writer.writerow(["unit"] + row)


def main():
    parser = argparse.ArgumentParser(description="a level's sign-off power by kind of cell and by unit")
    parser.add_argument("--table", required=True, help="instances.tsv of the sign-off power run")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, help="routed flat Verilog netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--patch", help="patch record of an engine change, for the spare registers that it wired in")
    parser.add_argument("--csv")
    parser.add_argument("--out", help="also write the printed tables to this file")
    args = parser.parse_args()
    try:
        run(args)
    except Failure as failure:
        print(f"power_account: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
