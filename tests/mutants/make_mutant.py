#!/usr/bin/env python3
"""Write a copy of one RTL module with a mutation applied, as MODULE_mutant in FOLDER/MODULE_mutant.sv.

The mutation file holds the source file and module on its first lines, then
blocks of 'replace', the exact text, 'with' and its replacement, each block
ended by 'end'. Every text must occur exactly once in the source.
"""
import sys


def read_spec(path):
    lines = open(path).read().split("\n")
    fields = {}
    edits = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.strip() or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        if word in ("file", "module"):
            fields[word] = rest.strip()
        elif word == "replace":
            old, new, target = [], [], None
            target = old
            while index < len(lines) and lines[index] != "end":
                if lines[index] == "with":
                    target = new
                else:
                    target.append(lines[index])
                index += 1
            if index == len(lines) or target is old:
                sys.exit(f"{path}: replace block without 'with' or 'end'")
            index += 1
            edits.append(("\n".join(old), "\n".join(new)))
        else:
            sys.exit(f"{path}: unknown line '{line}'")
    if "file" not in fields or "module" not in fields or not edits:
        sys.exit(f"{path}: needs file, module and at least one replace block")
    return fields["file"], fields["module"], edits


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: make_mutant.py MUTATION ROOT FOLDER")
    spec, root, folder = sys.argv[1:]
    source, module, edits = read_spec(spec)
    text = open(f"{root}/{source}").read()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{spec}: text found {count} times in {source}:\n{old}")
        text = text.replace(old, new)
    header = f"module {module}\n"
    if text.count(header) != 1:
        sys.exit(f"{spec}: no single 'module {module}' line in {source}")
    text = text.replace(header, f"module {module}_mutant\n")
    open(f"{folder}/{module}_mutant.sv", "w").write(text)


main()
