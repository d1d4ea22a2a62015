#!/usr/bin/env python3
"""Summarize the flat timing of both modes for integration: each session's verdict, the
fabric crossing's setup and hold, and each engine instance's worst slack and least
margin to its budget for every port group. The budgets are read from the shares files.
Exit 1 on a missing or unparsed input, or a session that stopped before it timed."""

import argparse
import csv
import os
import re
import sys

SESSIONS = [("func", "slow", "setup", "SS"), ("func", "fast", "hold", "FF"),
            ("shift", "slow", "setup", "SS"), ("shift", "fast", "hold", "FF")]
COLUMNS = ["instance", "port", "direction", "outside_ps", "inside_ps", "slack_ps",
           "budget_outside_ps", "budget_inside_ps", "status"]
STATUSES = {"ok", "over", "negative", "unconnected", "untimed"}


class Failure(Exception):
    pass


def read_summary(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    if not lines:
        raise Failure(f"{path} is empty")
    head = re.match(r"flat_timing (\w+) (\w+): (PASS|FAIL), worst (setup|hold) slack (-?[\d.]+) ps, TNS (-?[\d.]+) ps$", lines[0])
    if not head:
        raise Failure(f"{path}: the session stopped or its first line is unparsed: {lines[0]}")
    fabric = {}
    for line in lines[1:]:
        match = re.match(r"fabric (.+): (-?[\d.]+) ps$", line)
        if match:
            fabric[match.group(1)] = float(match.group(2))
        elif not re.match(r"(clock arrival|engine ports|fault): ", line):
            raise Failure(f"{path}: unparsed line {line}")
    return {"verdict": head.group(3), "worst": float(head.group(5)), "tns": float(head.group(6)),
            "lines": lines, "fabric": fabric}


def number(text, path, line):
    try:
        return float(text) if text != "" else None
    except ValueError:
        raise Failure(f"{path} line {line}: {text} is no number")


def read_shares(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path, newline="") as file:
        reader = csv.reader(file, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: columns {header}, expected {COLUMNS}")
        rows = []
        for index, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS) or fields[8] not in STATUSES:
                raise Failure(f"{path} line {index}: unparsed {fields}")
            row = dict(zip(COLUMNS, fields))
            for key in COLUMNS[3:8]:
                row[key] = number(row[key], path, index)
            if row["status"] not in ("unconnected", "untimed") and row["slack_ps"] is None:
                raise Failure(f"{path} line {index}: a timed port without slack")
            rows.append(row)
    if not rows:
        raise Failure(f"{path} has no port")
    return rows


def margins(row, check):
    """The least margin of the outside and inside shares to their budgets: setup keeps
    each share under its budget, hold keeps it at or over its minimum."""
    found = {}
    for side in ("outside", "inside"):
        share, budget = row[f"{side}_ps"], row[f"budget_{side}_ps"]
        if share is not None and budget is not None:
            found[side] = budget - share if check == "setup" else share - budget
    return found


def group_rows(rows, check):
    groups = {}
    for row in rows:
        base = re.sub(r"\[\d+\]$", "", row["port"])
        group = groups.setdefault((row["instance"], base), {
            "direction": row["direction"], "ports": 0, "timed": 0, "over": 0, "slack": None,
            "outside": None, "inside": None, "budget_outside": set(), "budget_inside": set()})
        group["ports"] += 1
        if row["status"] in ("unconnected", "untimed"):
            continue
        group["timed"] += 1
        group["over"] += row["status"] != "ok"
        group["slack"] = row["slack_ps"] if group["slack"] is None else min(group["slack"], row["slack_ps"])
        for side, value in margins(row, check).items():
            group[side] = value if group[side] is None else min(group[side], value)
            group[f"budget_{side}"].add(row[f"budget_{side}_ps"])
    return groups


def text(value):
    return "" if value is None else f"{value:.1f}"


def budgets(values):
    return "/".join(f"{value:g}" for value in sorted(values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flat_dir")
    parser.add_argument("--tsv", required=True, help="per instance and port group")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        summaries, tables = {}, {}
        for mode, corner, check, kit in SESSIONS:
            stem = os.path.join(arguments.flat_dir, f"{mode}_{corner}")
            summaries[(mode, check)] = read_summary(f"{stem}.summary")
            tables[(mode, check)] = group_rows(read_shares(f"{stem}.shares.tsv"), check)
        func_setup, func_hold = summaries[("func", "setup")]["fabric"], summaries[("func", "hold")]["fabric"]
        if not func_setup or set(func_setup) != set(func_hold):
            raise Failure("the func sessions do not both report the fabric crossing's three legs")

        with open(arguments.tsv, "w") as file:
            file.write("mode\tcheck\tinstance\tgroup\tdirection\tports\ttimed\tover\tworst_slack_ps\t"
                       "outside_margin_ps\tbudget_outside_ps\tinside_margin_ps\tbudget_inside_ps\n")
            for (mode, check), groups in tables.items():
                for (instance, base), group in sorted(groups.items()):
                    file.write(f"{mode}\t{check}\t{instance}\t{base}\t{group['direction']}\t{group['ports']}\t"
                               f"{group['timed']}\t{group['over']}\t{text(group['slack'])}\t"
                               f"{text(group['outside'])}\t{budgets(group['budget_outside'])}\t"
                               f"{text(group['inside'])}\t{budgets(group['budget_inside'])}\n")

        lines = [f"Flat timing of both levels, read from {arguments.flat_dir}: setup at SS, hold at FF.", ""]
        for mode, corner, check, kit in SESSIONS:
            summary = summaries[(mode, check)]
            lines.append(f"{mode} {check} at {kit}: {summary['verdict']}, worst slack {summary['worst']:.1f} ps, "
                         f"TNS {summary['tns']:.1f} ps")
            lines += [f"  {line}" for line in summary["lines"][1:] if line.startswith("fault: ")]
        lines += ["", "Fabric crossing, func (slack in ps):", f"  {'leg':<20}{'setup SS':>10}{'hold FF':>10}"]
        for leg in func_setup:
            lines.append(f"  {leg:<20}{func_setup[leg]:>10.1f}{func_hold[leg]:>10.1f}")
        lines += ["", "Engine port groups, the least of the eight instances (ps). A margin is the",
                  "budget less the share for setup, and the share less its minimum for hold.",
                  f"  {'mode':<6}{'check':<6}{'group':<16}{'dir':<7}{'slack':>8}{'outside':>9}{'budget':>9}"
                  f"{'inside':>9}{'budget':>9}{'over':>6}  worst instance"]
        for (mode, check), groups in tables.items():
            bases = sorted({base for _, base in groups})
            for base in bases:
                members = [(instance, group) for (instance, name), group in groups.items() if name == base and group["timed"]]
                if not members:
                    lines.append(f"  {mode:<6}{check:<6}{base:<16}untimed in every instance")
                    continue
                worst_instance, worst = min(members, key=lambda item: item[1]["slack"])
                outside = min((group["outside"] for _, group in members if group["outside"] is not None), default=None)
                inside = min((group["inside"] for _, group in members if group["inside"] is not None), default=None)
                budget_outside = set().union(*(group["budget_outside"] for _, group in members))
                budget_inside = set().union(*(group["budget_inside"] for _, group in members))
                over = sum(group["over"] for _, group in members)
                lines.append(f"  {mode:<6}{check:<6}{base:<16}{worst['direction']:<7}{text(worst['slack']):>8}"
                             f"{text(outside):>9}{budgets(budget_outside):>9}{text(inside):>9}{budgets(budget_inside):>9}"
                             f"{over:>6}  {worst_instance}")
        lines += ["", f"Per instance: {arguments.tsv}"]
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
        print("\n".join(lines[:12]))
    except Failure as failure:
        print(f"flat summary: FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
