#!/usr/bin/env python3
"""Worst static drop of each region of eru_top, from the voltage files of scripts/ir_drop.tcl."""

import argparse
import csv
import os
import re
import sys

CORRIDOR_HEIGHT = 40.0


def fail(message):
    print(f"ir_regions: {message}", file=sys.stderr)
    sys.exit(1)


def read_slices(def_path, lef_path):
    for path in (def_path, lef_path):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    with open(lef_path) as lef:
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
    if not size:
        fail(f"no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))

    units = None
    die = None
    slices = []
    placement = re.compile(r"^\s*-\s+(\S+)\s+eru_slice\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = list(zip(values[0::2], values[1::2]))
            elif line.startswith("END COMPONENTS"):
                break
            else:
                found = placement.match(line)
                if found:
                    slices.append((int(found.group(2)), int(found.group(3)), found.group(4)))
    if units is None or die is None or len(die) != 6 or len(slices) != 8:
        fail(f"{def_path}: units {units}, die {die}, {len(slices)} slices (an L and 8 slices expected)")
    near = sorted((x / units, y / units) for x, y, orient in slices if orient == "N")
    far = sorted((y / units, x / units) for x, y, orient in slices if orient == "FS")
    if len(near) != 4 or len(far) != 4:
        fail(f"{def_path}: {len(near)} slices in N and {len(far)} in FS, 4 of each expected")
    # The L's inner corner: the router's edge above the horizontal arm, west of the vertical one
    arm_top = max(y for x, y in die if x == 0) / units
    corner = min(x for x, y in die if y == max(y for _, y in die)) / units
    return width, height, near, [(x, y) for y, x in far], arm_top, corner


def regions(width, height, near, far, arm_top, corner):
    """Named boxes (x1, y1, x2, y2), in the order they are reported"""
    top = near[0][1] + height
    bottom = top - CORRIDOR_HEIGHT
    boxes = [("hub band", 0.0, bottom, near[0][0], top)]
    for index, (x, _) in enumerate(near):
        right = near[index + 1][0] if index + 1 < len(near) else corner
        boxes.append((f"band east of slice {index}", x + width, bottom, right, top))
    boxes.append(("corner band", corner, bottom, float("inf"), top))
    boxes.append(("margin", 0.0, top, corner, arm_top))
    boxes.append(("corner square above the band", corner, top, float("inf"), arm_top))
    below = arm_top
    for index, (x, y) in enumerate(far, start=len(near)):
        boxes.append((f"channel below slice {index}", x, below, float("inf"), y))
        below = y + height
    boxes.append(("below the band", 0.0, 0.0, float("inf"), bottom))
    boxes.append(("outer channel", far[0][0] + width, arm_top, float("inf"), float("inf")))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that was analysed")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, help="worst drop allowed, in percent of the supply")
    parser.add_argument("voltages", nargs="+", help="NET=FILE, a voltage file of analyze_power_grid")
    args = parser.parse_args()

    boxes = regions(*read_slices(args.def_path, args.slice_lef))
    failed = False
    for item in args.voltages:
        net, _, path = item.partition("=")
        if net not in ("VDD", "VSS") or not path:
            fail(f"{item}: expected VDD=FILE or VSS=FILE")
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
        worst = {name: (0.0, None, 0) for name, *_ in boxes}
        rows = 0
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for line, row in enumerate(reader, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"{path}:{line}: cannot parse {row}")
                drop = args.supply - volts if net == "VDD" else volts
                rows += 1
                for name, x1, y1, x2, y2 in boxes:
                    if x1 <= x < x2 and y1 <= y < y2:
                        best, _, count = worst[name]
                        worst[name] = (max(best, drop), (x, y) if drop > best else worst[name][1], count + 1)
                        break
        if not rows:
            fail(f"{path}: no nodes")

        print(f"{net} ({path}), {rows} nodes")
        print(f"  {'region':32} {'nodes':>8} {'worst mV':>9} {'%':>6}  at (um)")
        overall = 0.0
        for name, *_ in boxes:
            drop, where, count = worst[name]
            if not count:
                print(f"  {name:32} {0:8d}        no nodes")
                continue
            overall = max(overall, drop)
            print(f"  {name:32} {count:8d} {1000 * drop:9.2f} {100 * drop / args.supply:6.2f}"
                  f"  ({where[0]:.1f}, {where[1]:.1f})")
        percent = 100 * overall / args.supply
        print(f"  {'worst':32} {'':8} {1000 * overall:9.2f} {percent:6.2f}")
        if args.limit is not None and percent > args.limit:
            print(f"  FAIL: {net} drop {percent:.2f}% is over {args.limit}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
