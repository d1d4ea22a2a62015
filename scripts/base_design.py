#!/usr/bin/env python3
import json
import sys

TREES = ("rtl/", "model/", "tb/")


def rebase(value, base):
    if isinstance(value, str):
        return f"{base}/{value}" if value.startswith(TREES) else value
    if isinstance(value, list):
        return [rebase(item, base) for item in value]
    if isinstance(value, dict):
        return {key: rebase(item, base) for key, item in value.items()}
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: base_design.py DESIGN.json BASE_DIR")
    with open(sys.argv[1]) as file:
        design = json.load(file)
    rebased = rebase(design, sys.argv[2].rstrip("/"))
    if rebased == design:
        sys.exit(f"base_design: {sys.argv[1]} names no file of rtl/, model/ or tb/")
    json.dump(rebased, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
