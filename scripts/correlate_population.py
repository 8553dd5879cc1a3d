#!/usr/bin/env python3
"""Compares every long net of the top on sign-off's extraction with the flow's estimates, by arm and layer."""

import argparse
import re
import statistics
from collections import defaultdict
from pathlib import Path

from correlate_stretches import (fail, node_resistance, read_def_nets, read_shorts, read_spef, shorted_coupling,
                                 unescape)

# The horizontal arm and its corner square end at the arm's top, where the vertical arm
# starts, the hub ends at the first slice, and the port-buffer margin lies above the near
# slices (Top floorplan and bus plan, Outline).
ARM_TOP = 164.430
HUB_RIGHT = 59.616
SLICE_TOP = 159.340


def read_places(path, instances):
    wanted = set(instances)
    places = {}
    scale = None
    with open(path) as layout:
        inside = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                name = unescape(line.split()[1])
                if name in wanted:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match and scale:
                        places[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    if scale is None:
        fail(f"{path} gives no distance units")
    return places


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def farthest_resistance(parasitics, driver):
    if driver is None or not parasitics["loads"]:
        return None
    values = [node_resistance(parasitics["resistors"], driver, load) for load in parasitics["loads"]]
    values = [value for value in values if value is not None]
    return max(values) if values else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-spef", required=True, help="sign-off's SPEF of the routed top")
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=SPEF",
                        help="an estimate's SPEF of the same netlist; the first picks the nets")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same layout")
    parser.add_argument("--drc", required=True, help="the router's violation report of that route")
    parser.add_argument("--least", type=float, default=15.0,
                        help="least wire capacitance of a net in the first estimate (fF)")
    parser.add_argument("--run", required=True, help="run and commit, for the first line of each table")
    parser.add_argument("--output", required=True, help="TSV of every net compared")
    parser.add_argument("--text", required=True, help="plain-text table by class")
    arguments = parser.parse_args()

    estimates = []
    for item in arguments.estimate:
        label, _, file = item.partition("=")
        if not file or not Path(file).exists():
            fail(f"--estimate {item}: expected LABEL=SPEF of a file that exists")
        estimates.append((label, file))
    if not estimates:
        fail("no estimate to compare")

    first = read_spef(estimates[0][1], [], every=True)
    nets = sorted(name for name, net in first.items() if net["ground"] + net["coupling"] >= arguments.least)
    if not nets:
        fail(f"no net of {arguments.least} fF or more in {estimates[0][1]}")
    sources = [("signoff", read_spef(arguments.signoff_spef, nets, every=True))]
    sources += [(label, read_spef(file, nets, every=True)) for label, file in estimates]
    routes = read_def_nets(arguments.layout, nets)
    signoff = sources[0][1]
    drivers = {name: signoff[name]["driver"] for name in nets}
    places = read_places(arguments.layout, [pin.split(":")[0] for pin in drivers.values() if pin])
    shorts = read_shorts(arguments.drc)

    rows = []
    left_out = defaultdict(list)
    for name in nets:
        driver = drivers[name]
        place = places.get(driver.split(":")[0]) if driver else None
        if place is None:
            left_out["driven by a port or by no placed cell"].append(name)
            continue
        segments, vias = routes[name]
        layers = defaultdict(float)
        for layer, a, b in segments:
            layers[layer] += abs(a[0] - b[0]) + abs(a[1] - b[1])
        if not layers:
            left_out["without a routed wire"].append(name)
            continue
        layer = max(layers, key=layers.get)
        arm = "vertical arm" if place[1] >= ARM_TOP else "horizontal arm"
        kind = "clock" if name.startswith("clknet") else "trunk" if re.match(r"(trunk|return)\d", name) else "other"
        group = None
        if re.match(r"trunk_root\d+:", driver) and place[0] < HUB_RIGHT:
            group = "hub's lane repeaters " + ("in the margin" if place[1] >= SLICE_TOP else "below it")
        row = {"net": name, "class": f"{arm}, {layer}", "kind": kind, "group": group,
               "routed_um": sum(layers.values()), "vias": len(vias), "driver": driver,
               "shorted": shorted_coupling(name, signoff[name], shorts)[0]}
        for label, parasitics in sources:
            net = parasitics[name]
            row[f"{label}_c"] = net["ground"] + net["coupling"]
            row[f"{label}_coupling"] = net["coupling"]
            row[f"{label}_r"] = farthest_resistance(net, driver)
        rows.append(row)

    labels = [label for label, _ in sources]
    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/correlate_population.py from {arguments.run}\n")
        columns = ["net", "class", "kind", "routed_um", "vias", "driver", "shorted"]
        columns += [f"{label}_{key}" for label in labels for key in ("c", "coupling", "r")]
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join("" if row[column] is None else
                                f"{row[column]:.2f}" if isinstance(row[column], float) else str(row[column])
                                for column in columns) + "\n")

    groups = defaultdict(list)
    for row in rows:
        groups[row["class"]].append(row)
        if row["kind"] == "clock":
            groups["clock nets"].append(row)
        if row["group"]:
            groups[row["group"]].append(row)
    with open(arguments.text, "w") as out:
        out.write(f"Generated by scripts/correlate_population.py from {arguments.run}: every net of "
                  f"{arguments.least:g} fF or more in the {estimates[0][0]} estimate, by the arm of its driver "
                  "and the layer of most of its wire.\n")
        out.write("C and R are sign-off's over each estimate's (R to the farthest load): the mean, the "
                  "median and the 90th percentile, and the mean again without the coupling that the route's "
                  "shorts count twice.\n")
        for reason, names in sorted(left_out.items()):
            shown = ", ".join(names[:3]) + (", ..." if len(names) > 3 else "")
            out.write(f"Left out, {reason}: {len(names)} nets ({shown}).\n")
        small = sorted(name for name, members in groups.items() if len(members) < 5)
        if small:
            out.write(f"Classes of fewer than 5 nets, not listed: {', '.join(small)}.\n")
        out.write("\n")
        header = f"{'class':<36}{'nets':>6}{'um':>6}{'coupling':>9}{'shorted':>8}"
        for label in labels[1:]:
            header += f"  {label[:12] + ' C':>14}{'p50':>6}{'p90':>6}{'clean':>6}{'R':>6}"
        out.write(header + "\n")
        for name in sorted(groups, key=lambda key: (not key.startswith(("horizontal", "vertical")), key)):
            members = groups[name]
            if len(members) < 5:
                continue
            line = (f"{name:<36}{len(members):>6}{statistics.mean(row['routed_um'] for row in members):>6.0f}"
                    f"{statistics.mean(row['signoff_coupling'] / row['signoff_c'] for row in members):>9.2f}"
                    f"{sum(1 for row in members if row['shorted'] > 0.5) / len(members):>8.0%}")
            for label in labels[1:]:
                priced = [row for row in members if row[f"{label}_c"] > 0]
                ratios = [row["signoff_c"] / row[f"{label}_c"] for row in priced]
                clean = [(row["signoff_c"] - row["shorted"]) / row[f"{label}_c"] for row in priced]
                resistances = [row["signoff_r"] / row[f"{label}_r"] for row in members
                               if row["signoff_r"] and row[f"{label}_r"]]
                line += (f"  {statistics.mean(ratios):>14.2f}{quantile(ratios, 0.5):>6.2f}"
                         f"{quantile(ratios, 0.9):>6.2f}{statistics.mean(clean):>6.2f}"
                         f"{statistics.mean(resistances) if resistances else float('nan'):>6.2f}")
            out.write(line + "\n")

        out.write(f"\nEvery net with a driver and a load, by its wire capacitance in the {estimates[0][0]} "
                  "estimate: sign-off's capacitance over each estimate's, the mean and the median.\n\n")
        header = f"{'estimate':<36}{'nets':>6}"
        for label in labels[1:]:
            header += f"  {label[:12] + ' C':>14}{'p50':>6}"
        out.write(header + "\n")
        for low, high in ((0, 2), (2, 5), (5, 15), (15, float("inf"))):
            names = [name for name, net in first.items()
                     if low <= net["ground"] + net["coupling"] < high and net["driver"] and net["loads"]
                     and all(name in parasitics for _, parasitics in sources)]
            span = f"{low:g} to {high:g} fF" if high < float("inf") else f"{low:g} fF or more"
            line = f"{span:<36}{len(names):>6}"
            for label, parasitics in sources[1:]:
                ratios = [total_capacitance(signoff[name]) / total_capacitance(parasitics[name]) for name in names
                          if total_capacitance(parasitics[name]) > 0]
                line += f"  {statistics.mean(ratios):>14.2f}{quantile(ratios, 0.5):>6.2f}"
            out.write(line + "\n")


def total_capacitance(net):
    return net["ground"] + net["coupling"]


if __name__ == "__main__":
    main()
