#!/usr/bin/env python3
"""Write a run-time copy of an SRAM macro's Liberty view without its own power.

The specification budgets each macro's power as a fixed figure (1.2 mW for the
128x64 color macro, 0.8 mW for the 64x64 depth macro), which the sign-off
configuration adds to each instance. The kit's view also charges clock-pin and
pin energies and leakage, which would count the macro twice, so this copy sets
those to zero and leaves every timing table as it is.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_power_view.py KIT_LIBERTY OUTPUT")
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    energies = 0
    out = []
    in_power = 0
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*(rise_power|fall_power)\s*\(", line):
            in_power = 1
        if in_power and re.match(r"\s*values\s*\(", line):
            numbers = re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", line.split("(", 1)[1])
            if not numbers or not line.rstrip().endswith(")"):
                sys.exit(f"sram_power_view.py: unparsed power table in {source}: {line.strip()}")
            zeros = ", ".join("0.0" for _ in numbers)
            line = re.sub(r"\(.*\)", f'("{zeros}")', line)
            energies += 1
            in_power = 0
        out.append(line)
    result = "".join(out)

    result, leakage = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[-\d.eE+]+\s*;", r"\1cell_leakage_power : 0.0;", result, flags=re.M)
    if energies == 0 or leakage != 1:
        sys.exit(f"sram_power_view.py: {source} has {energies} power tables and {leakage} leakage figures")
    open(target, "w").write(result)
    print(f"sram_power_view.py: {target}: {energies} power tables and the leakage set to zero")


if __name__ == "__main__":
    main()
