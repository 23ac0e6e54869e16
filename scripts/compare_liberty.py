#!/usr/bin/env python3
"""Port by port comparison of the top's Liberty model with flat timing, from the slack tables of scripts/compare_liberty.tcl."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("req_", lambda name: name.startswith("req_")),
    ("hdr_", lambda name: name.startswith("hdr_")),
    ("axi_", lambda name: name.startswith("axi_")),
    ("rst_n/ctrl_phase", lambda name: name in ("rst_n", "ctrl_phase")),
]
CHECKS = {"slow": ["setup", "hold"], "fast": ["hold"]}
COLUMNS = {"setup": 2, "hold": 3}


class TableError(Exception):
    pass


def read_table(path, checks):
    if not path.is_file():
        raise TableError(f"no slack table {path}")
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise TableError(f"{path}:{number}: unparsed line: {line}")
        slacks = {}
        for check in ("setup", "hold"):
            text = fields[COLUMNS[check]]
            if check not in checks:
                if text != "-":
                    raise TableError(f"{path}:{number}: {check} slack at a corner without it: {line}")
                continue
            if text == "none":
                slacks[check] = None
            else:
                try:
                    slacks[check] = float(text)
                except ValueError:
                    raise TableError(f"{path}:{number}: unparsed slack: {line}") from None
        if fields[0] in table:
            raise TableError(f"{path}:{number}: port {fields[0]} twice")
        table[fields[0]] = (fields[1], slacks)
    if not table:
        raise TableError(f"{path}: no port")
    return table


def group_of(name):
    for group, matches in GROUPS:
        if matches(name):
            return group
    return None


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def compress(names):
    """Bus bits as ranges: hdr_data[384:447]."""
    buses = {}
    for name in names:
        base, index = bit_order(name)
        buses.setdefault(base, []).append(index)
    parts = []
    for base in sorted(buses):
        indices = sorted(buses[base])
        if indices == [-1]:
            parts.append(base)
            continue
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CHECKS))
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--optimistic-limit", required=True, type=float,
                        help="largest slack, in ps, by which the model may read better than flat timing")
    parser.add_argument("--pessimistic-limit", required=True, type=float,
                        help="largest slack, in ps, by which the model may read worse than flat timing")
    arguments = parser.parse_args()
    corner = arguments.corner
    checks = CHECKS[corner]

    try:
        flat = read_table(arguments.reports / f"liberty_compare_flat_{corner}.tsv", checks)
        model = read_table(arguments.reports / f"liberty_compare_model_{corner}.tsv", checks)
    except TableError as error:
        verdict = f"FAIL liberty compare at {corner}: {error}"
        arguments.report.write_text(verdict + "\n")
        print(verdict)
        return 1

    rows = []
    missing = []
    untimed = []
    outside = []
    over = []
    summary = {}
    for name in sorted(set(flat) | set(model), key=bit_order):
        group = group_of(name)
        if group is None:
            outside.append(name)
            continue
        entries = [summary.setdefault((group, check),
                                      {"compared": 0, "untimed": 0, "missing": 0, "over": 0, "worst": None})
                   for check in checks]
        if name not in flat or name not in model:
            side = "flat netlist" if name not in flat else "Liberty model"
            missing.append((name, "port", f"no port in the {side}"))
            for entry in entries:
                entry["missing"] += 1
            continue
        direction = flat[name][0]
        if model[name][0] != direction:
            missing.append((name, "port", f"{direction} in the flat netlist, {model[name][0]} in the Liberty model"))
            for entry in entries:
                entry["missing"] += 1
            continue
        for check, entry in zip(checks, entries):
            flat_slack = flat[name][1][check]
            model_slack = model[name][1][check]
            if flat_slack is None and model_slack is None:
                untimed.append(name)
                entry["untimed"] += 1
                continue
            if flat_slack is None or model_slack is None:
                side = "flat timing" if flat_slack is None else "Liberty model"
                missing.append((name, check, f"no {check} path in the {side}"))
                entry["missing"] += 1
                continue
            difference = model_slack - flat_slack
            rows.append((name, direction, check, flat_slack, model_slack, difference))
            entry["compared"] += 1
            if difference > arguments.optimistic_limit or difference < -arguments.pessimistic_limit:
                over.append((name, check, difference))
                entry["over"] += 1
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][1]):
                entry["worst"] = (name, difference, flat_slack, model_slack)

    lines = [
        f"Liberty model against flat timing of srv6_encap at {corner}, mode func",
        f"Liberty model: {arguments.liberty}",
        "Difference: the model's slack less the flat slack, in ps (positive: the model is optimistic).",
        f"Limits: {arguments.optimistic_limit:+.1f} ps optimistic, {-arguments.pessimistic_limit:+.1f} ps pessimistic.",
        "",
        f"{'group':<18} {'check':<6} {'compared':>8} {'untimed':>8} {'missing':>8} {'over':>6} {'largest':>9}  "
        "port (flat, model)",
    ]
    empty_groups = []
    for group, _ in GROUPS:
        for check in checks:
            entry = summary.get((group, check), {"compared": 0, "untimed": 0, "missing": 0, "over": 0, "worst": None})
            worst = entry["worst"]
            if worst is None:
                largest = "-"
                where = "-"
            else:
                largest = f"{worst[1]:+.1f}"
                where = f"{worst[0]} ({worst[2]:.1f}, {worst[3]:.1f})"
            if entry["compared"] == 0:
                empty_groups.append(f"{group} {check}")
            lines.append(f"{group:<18} {check:<6} {entry['compared']:>8} {entry['untimed']:>8} {entry['missing']:>8} "
                         f"{entry['over']:>6} {largest:>9}  {where}")
    lines.append("")
    largest = {}
    for row in rows:
        if row[2] not in largest or abs(row[5]) > abs(largest[row[2]][5]):
            largest[row[2]] = row
    for check in checks:
        if check in largest:
            row = largest[check]
            lines.append(f"largest {check} difference at {corner}: {row[5]:+.1f} ps at {row[0]} "
                         f"(flat {row[3]:.1f} ps, model {row[4]:.1f} ps)")
    summary_end = len(lines)
    lines.append("")
    lines.append(f"untimed on both sides: {compress(sorted(set(untimed), key=bit_order)) or 'none'}")
    lines.append(f"not compared (scan and test ports; clk and the supplies are left out of the tables): {compress(outside) or 'none'}")
    lines.append("")
    if over:
        lines.append(f"{len(over)} checks of {len({entry[0] for entry in over})} ports beyond the limits:")
        for name, check, difference in over:
            lines.append(f"  {name} {check}: {difference:+.1f} ps")
        lines.append("")
    if missing:
        lines.append(f"{len(missing)} checks of {len({entry[0] for entry in missing})} ports on one side only:")
        for name, check, reason in missing:
            lines.append(f"  {name} {check}: {reason}")
        lines.append("")
    lines.append(f"{'port':<18} {'dir':<6} {'check':<6} {'flat':>9} {'model':>9} {'difference':>10}")
    for name, direction, check, flat_slack, model_slack, difference in rows:
        lines.append(f"{name:<18} {direction:<6} {check:<6} {flat_slack:>9.1f} {model_slack:>9.1f} {difference:>+10.1f}")
    lines.append("")

    failures = []
    if missing:
        failures.append(f"{len({entry[0] for entry in missing})} ports timed on one side only")
    if empty_groups:
        failures.append(f"nothing compared in {', '.join(empty_groups)}")
    if over:
        failures.append(f"{len({entry[0] for entry in over})} ports beyond the limits")
    if failures:
        verdict = f"FAIL liberty compare at {corner}: {'; '.join(failures)}"
    else:
        verdict = f"PASS liberty compare at {corner}: every port of every group on both sides, within the limits"
    lines.append(verdict)
    arguments.report.write_text("\n".join(lines) + "\n")

    print("\n".join(lines[:summary_end]))
    print(f"report: {arguments.report}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
