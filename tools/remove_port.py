#!/usr/bin/env python3
"""Copy a netlist with one output port made an inner wire, for equivalence
against a reference that was written without that port."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: remove_port.py NETLIST PORT OUTPUT")
    netlist, port, output = sys.argv[1:]
    with open(netlist) as file:
        text = file.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port.py: {netlist} has no port {port}")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_port.py: no output declaration of {port} in {netlist}")
    with open(output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
