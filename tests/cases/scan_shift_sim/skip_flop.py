#!/usr/bin/env python3
"""Write a copy of a stitched netlist in which the second flop of a chain takes its scan
input from the first flop's, so the chain is one flop short."""

import re
import sys


def instance(text, name):
    match = re.search(rf"^ *\S+ {re.escape(name)} *\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"skip_flop: no instance {name}")
    return match


def pin(statement, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", statement)
    if not match:
        sys.exit(f"skip_flop: no pin {name}")
    return match.group(1).strip()


netlist, table, chain, output = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]
with open(table) as file:
    rows = [line.rstrip("\n").split("\t") for line in file]
first = next(row[3] for row in rows if row[0] == chain)
with open(netlist) as file:
    text = file.read()

# the report writes names as the layout database does, with \[ and \]; the netlist escapes whole names
head = instance(text, "\\" + first.replace("\\", "") + " ")
scan_in = pin(head.group(1), "SI")
chained = pin(head.group(1), "QN")
second = re.search(rf"^ *\S+ (\S+ ) *\(((?:(?!\);).)*?\.SI\({re.escape(chained)} ?\).*?)\);", text, re.S | re.M)
if not second:
    sys.exit(f"skip_flop: no flop takes SI from {chained}")
rewired = second.group(0).replace(f".SI({chained}", f".SI({scan_in}", 1)
with open(output, "w") as file:
    file.write(text.replace(second.group(0), rewired, 1))
print(f"skip_flop: {second.group(1).strip()} takes SI from {scan_in}, skipping {first}")
