"""Summed static drop of the slice and the top on each rail.

A slice's cells see the top's drop at its supply pins and the slice's own drop
below them, so the two add. Each sign-off run's report gives the worst drop on
each rail; the sum must stay within the budget.
"""

import json
import re
import sys

BUDGET_PERCENT = 3.0
RAILS = ("VDD", "VSS")


def rail_drops(report_path):
    with open(report_path) as file:
        report = json.load(file)
    check = report["checks"].get("ir")
    if check is None or "items" not in check:
        raise ValueError(f"{report_path}: no ir check in the report")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) %", item["text"])
        if not value:
            raise ValueError(f"{report_path}: unparsed line {item['text']!r}")
        drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{report_path}: no drop for {', '.join(missing)}")
    return drops


def main():
    if len(sys.argv) != 3:
        print("usage: check_ir_sum.py SLICE_REPORT_JSON TOP_REPORT_JSON")
        return 2
    try:
        slice_drops = rail_drops(sys.argv[1])
        top_drops = rail_drops(sys.argv[2])
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL summed drop: {error}")
        return 1
    failed = False
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        verdict = "over" if total > BUDGET_PERCENT else "within"
        failed |= total > BUDGET_PERCENT
        print(f"summed drop on {rail}: slice {slice_drops[rail]:.2f}% + top {top_drops[rail]:.2f}% "
              f"= {total:.2f}%, {verdict} {BUDGET_PERCENT:.0f}%")
    print("FAIL summed drop" if failed else "PASS summed drop")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
