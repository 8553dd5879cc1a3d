#!/usr/bin/env python3
"""Adds the slice's and the top's static drop per rail against the unit's 2.5% budget."""

import argparse
import json
import re
import sys
from pathlib import Path

# The unit's budget, shared as 1.0% in the slice and 1.5% in the top (specification, targets)
UNIT_LIMIT = 2.5
RAILS = ("VDD", "VSS")


def drops(path):
    """{rail: percent} from the ir check of a sign-off report."""
    if not Path(path).exists():
        raise SystemExit(f"ir_split: {path} is missing")
    check = json.loads(Path(path).read_text()).get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"ir_split: {path} has no ir check")
    found = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise SystemExit(f"ir_split: {path}: can't read {name}: {item.get('text')!r}")
        found[name.split("/", 1)[1]] = float(match[1])
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise SystemExit(f"ir_split: {path} has no drop for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report", help="report.json of the slice's sign-off run")
    parser.add_argument("top_report", help="report.json of the top's sign-off run")
    arguments = parser.parse_args()

    slice_drops = drops(arguments.slice_report)
    top_drops = drops(arguments.top_report)
    failed = 0
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        verdict = "PASS" if total <= UNIT_LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {rail}: slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% "
              f"= {total:.3f}% (at most {UNIT_LIMIT}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
