#!/usr/bin/env python3
"""Flow gate: holds the checks that each layout stage writes against the pending list."""

import argparse
import fnmatch
import sys
from pathlib import Path

# Items every stage writes, and those only the routed stage has
EVERY_STAGE = ["unconstrained_endpoints", "sdc_unmatched", "macros_illegal", "supply_unconnected"]
SLACKS = ["setup_wns", "setup_tns", "hold_wns", "hold_tns"]
ROUTED = ["unrouted_nets", "drc_violations"]
# Judged where a stage reports them
WHERE_REPORTED = ["wiring_faults", "extraction_refused"]


def read_checks(path):
    """Stage name and {item: value} of a checks file."""
    stage = None
    items = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: expected 'item value', found {line!r}")
        if words[0] == "stage":
            stage = words[1]
            continue
        items[words[0]] = float(words[1])
    if stage is None:
        raise ValueError(f"{path}: no stage line")
    return stage, items


def read_pending(path, design):
    """{ITEM pattern: reason} of the rows 'DESIGN.flow.ITEM reason'."""
    rows = {}
    if path is None or not Path(path).exists():
        return rows
    prefix = f"{design}.flow."
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith(prefix):
            rows[words[0][len(prefix):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def failing(item, value):
    if item.split("_")[1] in ("wns", "tns"):
        return value < 0
    return value != 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--pending", help="pending list with rows DESIGN.flow.ITEM reason")
    parser.add_argument("checks", nargs="+", help="checks files of the stages, in flow order")
    arguments = parser.parse_args()

    pending = read_pending(arguments.pending, arguments.design)
    used = set()
    failures = 0
    routed = False

    def judge(name, passed, text):
        nonlocal failures
        if passed:
            print(f"PASS     {name}: {text}")
            return
        covering = [pattern for pattern in pending
                    if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("/")[-1], pattern)]
        if covering:
            used.update(covering)
            print(f"PENDING  {name}: {text} ({pending[covering[0]]})")
        else:
            failures += 1
            print(f"FAIL     {name}: {text}")

    for path in arguments.checks:
        if not Path(path).exists():
            judge(f"{Path(path).stem}/report", False, f"{path} is missing")
            continue
        try:
            stage, items = read_checks(path)
        except ValueError as error:
            judge(f"{Path(path).stem}/report", False, str(error))
            continue

        # Slack counts at the last stage alone, since each stage repairs what the one
        # before left.
        expected = list(EVERY_STAGE)
        for slack in SLACKS if path == arguments.checks[-1] else []:
            found = [item for item in items if item == slack or item.startswith(slack + "_")]
            expected += found or [slack]
        if any(item in items for item in ROUTED):
            routed = True
            expected += ROUTED
        expected += [item for item in WHERE_REPORTED if item in items]
        for item in expected:
            if item not in items:
                judge(f"{stage}/{item}", False, "missing from the report")
            else:
                value = items[item]
                judge(f"{stage}/{item}", not failing(item, value), f"{value:g}")

    if not routed:
        judge("route/report", False, "no stage reports routing")
    for pattern in sorted(set(pending) - used):
        failures += 1
        print(f"FAIL     pending row {arguments.design}.flow.{pattern}: nothing under it fails; remove it")

    print(f"flow check: {'PASS' if not failures else 'FAIL'} ({failures} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
