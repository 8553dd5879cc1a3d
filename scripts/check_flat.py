#!/usr/bin/env python3
"""Holds flat timing's bus segments to setup and hold: every segment must have a path and no negative slack."""

import argparse
import re
import sys
from pathlib import Path


def read_items(path):
    items = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise SystemExit(f"check_flat: {path}:{number}: expected 'item value', found {line!r}")
        items[words[0]] = words[1]
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", help="flat.checks of a flat timing run")
    arguments = parser.parse_args()
    if not Path(arguments.checks).exists():
        raise SystemExit(f"check_flat: {arguments.checks} is missing")

    items = read_items(arguments.checks)
    segments = {name: value for name, value in items.items()
                if re.match(r"(shift_)?segment_(setup|hold)_", name)}
    expected = 0
    for count in ("segments", "shift_segments"):
        if not items.get(count, "").isdigit():
            raise SystemExit(f"check_flat: no {count} count in the report")
        expected += int(items[count])
    if 2 * expected != len(segments):
        raise SystemExit(f"check_flat: {len(segments)} segment checks for {expected} segments")
    if items.get("segments_without_path") != "0":
        raise SystemExit(f"check_flat: segments without a path: {items.get('segments_without_path')}")
    unannotated = {name: value for name, value in items.items() if name.startswith("unannotated_loaded_drivers")}
    if not unannotated or any(value != "0" for value in unannotated.values()):
        raise SystemExit(f"check_flat: loaded drivers without parasitics: {unannotated or 'not reported'}")

    missed = []
    for name, value in segments.items():
        try:
            slack = float(value)
        except ValueError:
            raise SystemExit(f"check_flat: {name} has no slack ({value})")
        if slack < 0:
            missed.append((slack, name))
    for slack, name in sorted(missed):
        print(f"FAIL  {name}: {slack:g} ps")
    print(f"flat timing: {len(segments) - len(missed)} of {len(segments)} segment checks met")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
