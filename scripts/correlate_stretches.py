#!/usr/bin/env python3
"""Compares the trunk's stretches on sign-off's extraction with the flow's estimates, from the sessions of correlate_paths.tcl."""

import argparse
import heapq
import json
import re
from collections import defaultdict
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    raise SystemExit(f"correlate_stretches: {message}")


def unescape(name):
    return name.replace("\\", "")


# Timed paths

def read_session(folder, index):
    report = Path(folder) / f"path_{index}.json"
    arrivals = Path(folder) / f"path_{index}.tsv"
    for file in (report, arrivals):
        if not file.exists():
            fail(f"{file} is missing")
    points = json.loads(report.read_text())["checks"][0]["source_path"]
    times = []
    for number, line in enumerate(arrivals.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{arrivals}:{number}: cannot read {line!r}")
        times.append((fields[0], float(fields[1])))
    if [point["pin"] for point in points] != [pin for pin, _ in times]:
        fail(f"{report} and {arrivals} list different pins")
    for point, (_, arrival) in zip(points, times):
        point["arrival_ps"] = arrival
        point["slew_ps"] = point["slew"] * 1e12
    return points


def read_classes(folder):
    file = Path(folder) / "paths.tsv"
    if not file.exists():
        fail(f"{file} is missing")
    classes = []
    for number, line in enumerate(file.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{file}:{number}: cannot read {line!r}")
        classes.append((int(fields[0]), fields[1], float(fields[2])))
    return classes


def stretches_of(points, least):
    found = []
    for at in range(len(points) - 1):
        driver, load = points[at], points[at + 1]
        if "capacitance" not in driver or driver.get("net") != load.get("net"):
            continue
        distance = (abs(driver["x"] - load["x"]) + abs(driver["y"] - load["y"])) * 1e6
        if distance >= least:
            found.append((at, distance))
    return found


def timing(points, at):
    driver, load = points[at], points[at + 1]
    before = points[at - 1]["arrival_ps"] if at > 0 and points[at - 1].get("net") != driver.get("net") else None
    after = points[at + 2]["arrival_ps"] if at + 2 < len(points) else None
    return {
        "driver_ps": driver["arrival_ps"] - before if before is not None else 0.0,
        "wire_ps": load["arrival_ps"] - driver["arrival_ps"],
        "load_slew_ps": load["slew_ps"],
        "next_ps": after - load["arrival_ps"] if after is not None else 0.0,
        "load_ff": driver["capacitance"] * 1e15,
    }


# Parasitics

def read_spef(path, nets, every=False):
    """Ground and coupling capacitance (fF), driver and loads of each wanted net, or of every net when
    every is set, with the resistors and the neighbours of the wanted nets alone."""
    names = {}
    found = {}
    wanted = set(nets)
    with open(path) as spef:
        section = None
        current = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                if line.startswith("*") and " " in line.strip():
                    key, name = line.split(None, 1)
                    names[key] = unescape(name.strip())
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = names.get(key, unescape(key))
                current = None
                if every or name in wanted:
                    current = found[name] = {"ground": 0.0, "coupling": 0.0, "neighbours": defaultdict(float),
                                             "resistors": defaultdict(list), "key": key, "loads": [],
                                             "driver": None, "detail": name in wanted}
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*END"):
                current = None
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 3 and fields[0] in ("*I", "*P"):
                    pin = node_name(fields[1], names)
                    if fields[2] == "I":
                        current["loads"].append(pin)
                    else:
                        current["driver"] = pin
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2]) * 1e3
                elif len(fields) == 4:
                    value = float(fields[3]) * 1e3
                    current["coupling"] += value
                    if not current["detail"]:
                        continue
                    mine = current["key"] + ":"
                    other = fields[2] if fields[1].startswith(mine) else fields[1]
                    current["neighbours"][names.get(other.split(":")[0], other)] += value
            elif section == "res" and current["detail"]:
                fields = line.split()
                if len(fields) == 4:
                    a, b, ohms = node_name(fields[1], names), node_name(fields[2], names), float(fields[3])
                    current["resistors"][a].append((b, ohms))
                    current["resistors"][b].append((a, ohms))
    missing = wanted - set(found)
    if missing:
        fail(f"{path} has no parasitics for {', '.join(sorted(missing))}")
    return found


def node_name(node, names):
    key, _, pin = node.partition(":")
    return f"{names.get(key, unescape(key))}:{unescape(pin)}"


def path_resistance(net, driver, load):
    graph = net["resistors"]
    start, goal = pin_node(driver), pin_node(load)
    return node_resistance(graph, start, goal)


def node_resistance(graph, start, goal):
    if start not in graph or goal not in graph:
        return None
    best = {start: 0.0}
    queue = [(0.0, start)]
    while queue:
        ohms, node = heapq.heappop(queue)
        if node == goal:
            return ohms
        if ohms > best.get(node, float("inf")):
            continue
        for other, step in graph[node]:
            if ohms + step < best.get(other, float("inf")):
                best[other] = ohms + step
                heapq.heappush(queue, (ohms + step, other))
    return None


def pin_node(pin):
    instance, _, name = pin.rpartition("/")
    return f"{instance}:{name}" if instance else f"{name}:"


# Routed wires

def read_def_nets(path, nets):
    """Wires and vias of the wanted nets of a DEF, in microns."""
    wanted = set(nets)
    texts = {}
    scale = None
    with open(path) as layout:
        inside = False
        current = None
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                current = name if name in wanted else None
                if current:
                    texts[current] = []
            if current:
                texts[current].append(stripped)
                if stripped.endswith(";"):
                    current = None
    if scale is None:
        fail(f"{path} gives no distance units")
    missing = wanted - set(texts)
    if missing:
        fail(f"{path} has no routing for {', '.join(sorted(missing))}")
    return {name: wires_of(" ".join(lines), scale, name) for name, lines in texts.items()}


def wires_of(text, scale, name):
    """Segments (layer, (x1, y1), (x2, y2)) and vias (lower layer, upper layer, (x, y))."""
    segments, vias = [], []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens or tokens[0] not in LAYERS:
            fail(f"net {name}: cannot read the wire {statement.strip()!r}")
        layer = tokens[0]
        at = 1
        last = None
        jump = False
        while at < len(tokens):
            token = tokens[at]
            if token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                if last is None:
                    point = (int(values[0]) / scale, int(values[1]) / scale)
                else:
                    point = (last[0] if values[0] == "*" else int(values[0]) / scale,
                             last[1] if values[1] == "*" else int(values[1]) / scale)
                    if point != last and not jump:
                        segments.append((layer, last, point))
                last = point
                jump = False
                at = close + 1
            elif token == "RECT":
                at = tokens.index(")", at) + 1
                last = None
            elif token == "VIRTUAL":
                jump = True
                at += 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif token == "TAPER":
                at += 1
            elif token in ("+", ";"):
                break
            else:
                match = re.match(r"VIA(\d)(\d)", token)
                if not match or last is None:
                    fail(f"net {name}: cannot read {token!r} in {statement.strip()!r}")
                lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
                vias.append((lower, upper, last))
                layer = upper if layer == lower else lower
                at += 1
    return segments, vias


def route_graph(segments, vias):
    points = defaultdict(set)
    for layer, a, b in segments:
        points[layer].update((a, b))
    for lower, upper, point in vias:
        points[lower].add(point)
        points[upper].add(point)
    graph = defaultdict(list)
    for layer, a, b in segments:
        inside = [p for p in points[layer] if between(a, b, p)]
        inside.sort(key=lambda p: abs(p[0] - a[0]) + abs(p[1] - a[1]))
        for first, second in zip(inside, inside[1:]):
            length = abs(first[0] - second[0]) + abs(first[1] - second[1])
            graph[(layer, first)].append(((layer, second), length, layer))
            graph[(layer, second)].append(((layer, first), length, layer))
    for lower, upper, point in vias:
        graph[(lower, point)].append(((upper, point), 0.0, "V" + lower[1:]))
        graph[(upper, point)].append(((lower, point), 0.0, "V" + lower[1:]))
    return graph


def between(a, b, p):
    if a[0] == b[0] == p[0]:
        return min(a[1], b[1]) <= p[1] <= max(a[1], b[1])
    if a[1] == b[1] == p[1]:
        return min(a[0], b[0]) <= p[0] <= max(a[0], b[0])
    return False


def nearest_node(graph, place):
    best, distance = None, float("inf")
    for node in graph:
        layer, (x, y) = node
        d = abs(x - place[0]) + abs(y - place[1]) + 0.01 * LAYERS.index(layer)
        if d < distance:
            best, distance = node, d
    return best if distance < 3.0 else None


def routed_path(graph, start, goal):
    """Length by layer and vias by cut layer along the shortest wire from start to goal."""
    best = {start: 0.0}
    before = {}
    queue = [(0.0, start)]
    while queue:
        length, node = heapq.heappop(queue)
        if node == goal:
            break
        if length > best.get(node, float("inf")):
            continue
        for other, step, kind in graph[node]:
            if length + step < best.get(other, float("inf")):
                best[other] = length + step
                before[other] = (node, step, kind)
                heapq.heappush(queue, (length + step, other))
    if goal not in best:
        return None
    layers, vias = defaultdict(float), defaultdict(int)
    node = goal
    while node != start:
        node, step, kind = before[node]
        if kind.startswith("V"):
            vias[kind] += 1
        else:
            layers[kind] += step
    return layers, vias


def read_layer_rc(path):
    """Resistance per micron of each routing layer and per cut of each via layer (ohm), from set_layer_rc lines."""
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+.*-resistance\s+(\S+)", line)
        if match:
            values[match.group(2)] = float(match.group(3)) * 1e3
    if not all(f"M{index}" in values for index in range(2, 8)) or not all(f"V{index}" in values for index in range(1, 8)):
        fail(f"{path} lacks the resistance of a layer from M2 to M7 or a via from V1 to V7")
    return values


def read_shorts(path):
    pairs = set()
    kind = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif kind == "Short" and line.strip().startswith("srcs:"):
            nets = sorted(unescape(word[4:]) for word in line.split()[1:] if word.startswith("net:"))
            for first in range(len(nets)):
                for second in range(first + 1, len(nets)):
                    pairs.add((nets[first], nets[second]))
    return pairs


def shorted_coupling(net, parasitics, shorts):
    """Coupling to neighbours that the router left shorted to one another, counted once too often."""
    neighbours = parasitics["neighbours"]
    extra = 0.0
    for first, second in shorts:
        if first in neighbours and second in neighbours and net not in (first, second):
            extra += min(neighbours[first], neighbours[second])
    own = sum(1 for pair in shorts if net in pair)
    return extra, own


# Tables

def layer_text(layers):
    parts = [f"{layer} {length:.0f}" for layer, length in sorted(layers.items()) if length >= 1.0]
    return ", ".join(parts) if parts else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="session folder timed on sign-off's extraction")
    parser.add_argument("--signoff-spef", required=True, help="sign-off's SPEF of the routed top")
    parser.add_argument("--estimate", action="append", default=[], metavar="LABEL=FOLDER",
                        help="session folder timed on estimates, with its estimate_ss.spef")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same layout")
    parser.add_argument("--drc", required=True, help="the router's violation report of that route")
    parser.add_argument("--layer-rc", required=True, help="the platform's script of layer and via values (setRC.tcl)")
    parser.add_argument("--whatif", action="append", default=[], metavar="LABEL=FOLDER",
                        help="session folder of a change, timed by class alone")
    parser.add_argument("--least", type=float, default=100.0, help="shortest stretch, driver pin to load pin (um)")
    parser.add_argument("--per-path", type=int, default=2, help="stretches kept from each path, by sign-off's wire delay")
    parser.add_argument("--run", required=True, help="run and commit, for the first line of each table")
    parser.add_argument("--output", required=True, help="TSV of the sample")
    parser.add_argument("--text", required=True, help="plain-text tables of the sample")
    arguments = parser.parse_args()

    estimates = []
    for item in arguments.estimate:
        label, _, folder = item.partition("=")
        if not folder:
            fail(f"--estimate {item}: expected LABEL=FOLDER")
        estimates.append((label, folder))
    sources = [("signoff", arguments.signoff)] + estimates
    whatifs = [tuple(item.split("=", 1)) for item in arguments.whatif]
    if any(len(item) != 2 for item in whatifs):
        fail("--whatif expects LABEL=FOLDER")

    classes = read_classes(arguments.signoff)
    sessions = {label: {index: read_session(folder, index) for index, _, _ in classes} for label, folder in sources}

    sample = []
    for index, name, slack in classes:
        points = sessions["signoff"][index]
        found = stretches_of(points, arguments.least)
        found.sort(key=lambda item: -timing(points, item[0])["wire_ps"])
        for at, distance in sorted(found[:arguments.per_path]):
            sample.append({"class": name, "path": index, "at": at, "distance": distance,
                           "driver": points[at]["pin"], "load": points[at + 1]["pin"],
                           "net": points[at]["net"], "driver_cell": points[at]["cell"],
                           "driver_place": (points[at]["x"] * 1e6, points[at]["y"] * 1e6),
                           "load_place": (points[at + 1]["x"] * 1e6, points[at + 1]["y"] * 1e6)})
    if not sample:
        fail("no stretch in the sample")
    nets = sorted({stretch["net"] for stretch in sample})

    spefs = {"signoff": read_spef(arguments.signoff_spef, nets)}
    for label, folder in estimates:
        file = Path(folder) / "estimate_ss.spef"
        if not file.exists():
            fail(f"{file} is missing")
        spefs[label] = read_spef(file, nets)
    routes = read_def_nets(arguments.layout, nets)
    shorts = read_shorts(arguments.drc)
    layer_resistance = read_layer_rc(arguments.layer_rc)

    rows = []
    for stretch in sample:
        net = stretch["net"]
        segments, vias = routes[net]
        graph = route_graph(segments, vias)
        start = nearest_node(graph, stretch["driver_place"])
        goal = nearest_node(graph, stretch["load_place"])
        path = routed_path(graph, start, goal) if start and goal else None
        if path is None:
            fail(f"no routed wire from {stretch['driver']} to {stretch['load']} on {net}")
        layers, cuts = path
        path_vias = sum(cuts.values())
        total = defaultdict(float)
        for layer, a, b in segments:
            total[layer] += abs(a[0] - b[0]) + abs(a[1] - b[1])
        row = dict(stretch)
        row.update({"path_um": sum(layers.values()), "path_layers": layer_text(layers), "path_vias": path_vias,
                    "path_wire_r": sum(length * layer_resistance[layer] for layer, length in layers.items()),
                    "path_via_r": sum(count * layer_resistance[cut] for cut, count in cuts.items()),
                    "net_um": sum(total.values()), "net_vias": len(vias), "loads": len(spefs["signoff"][net]["loads"])})
        extra, own = shorted_coupling(net, spefs["signoff"][net], shorts)
        row["shorted_ff"] = extra
        row["own_shorts"] = own
        for label, _ in sources:
            parasitics = spefs[label][net]
            resistance = path_resistance(parasitics, stretch["driver"], stretch["load"])
            if resistance is None:
                fail(f"{label}: no resistor path from {stretch['driver']} to {stretch['load']}")
            row[f"{label}_r"] = resistance
            row[f"{label}_ground"] = parasitics["ground"]
            row[f"{label}_coupling"] = parasitics["coupling"]
            row.update({f"{label}_{key}": value
                        for key, value in timing(sessions[label][stretch["path"]], stretch["at"]).items()})
        rows.append(row)

    labels = [label for label, _ in sources]
    columns = ["class", "driver", "load", "net", "driver_cell", "loads", "distance", "path_um", "path_layers",
               "path_vias", "path_wire_r", "path_via_r", "net_um", "net_vias", "shorted_ff", "own_shorts"]
    for label in labels:
        columns += [f"{label}_{key}" for key in ("r", "ground", "coupling", "load_ff", "driver_ps", "wire_ps",
                                                 "load_slew_ps", "next_ps")]
    with open(arguments.output, "w") as out:
        out.write(f"# generated by scripts/correlate_stretches.py from {arguments.run}\n")
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(format_value(row[column]) for column in columns) + "\n")

    with open(arguments.text, "w") as out:
        out.write(f"Generated by scripts/correlate_stretches.py from {arguments.run}.\n")
        write_tables(out, rows, labels, classes, sources, whatifs)


def write_tables(out, rows, labels, classes, sources, whatifs):
    estimates = labels[1:]
    out.write("\nStretches: driver pin to load pin, lengths in um, loads on the net, coupling (fF) that the "
              "route's shorts count twice\n")
    out.write(f"{'#':>2} {'class':<36} {'driver':<24} {'load':<36} {'dist':>5} {'path':>5} "
              f"{'layers on the path':<26} {'vias':>4} {'loads':>5} {'shorted':>7}\n")
    for number, row in enumerate(rows, 1):
        out.write(f"{number:>2} {row['class']:<36} {short_name(row['driver']):<24} {short_name(row['load']):<36} "
                  f"{row['distance']:>5.0f} {row['path_um']:>5.0f} {row['path_layers']:<26} {row['path_vias']:>4} "
                  f"{row['loads']:>5} {row['shorted_ff']:>7.1f}\n")

    out.write("\nResistance, driver pin to load pin (ohm): sign-off's, and of it the routed path's wire and vias "
              "at the platform's values; then each estimate's\n")
    out.write(f"{'#':>2} {'sign-off':>9} {'wire':>6} {'vias':>5}" + "".join(f" {label[:14]:>14}" for label in estimates) + "\n")
    for number, row in enumerate(rows, 1):
        out.write(f"{number:>2} {row['signoff_r']:>9.0f} {row['path_wire_r']:>6.0f} {row['path_via_r']:>5.0f}"
                  + "".join(f" {row[label + '_r']:>14.0f}" for label in estimates) + "\n")

    out.write("\nCapacitance of the net's wire (fF): sign-off's to ground and to other nets, then each estimate's\n")
    out.write(f"{'#':>2} {'ground':>7} {'coupling':>8} {'total':>6}" + "".join(f" {label[:14]:>14}" for label in estimates) + "\n")
    for number, row in enumerate(rows, 1):
        out.write(f"{number:>2} {row['signoff_ground']:>7.1f} {row['signoff_coupling']:>8.1f} "
                  f"{row['signoff_ground'] + row['signoff_coupling']:>6.1f}"
                  + "".join(f" {row[label + '_ground'] + row[label + '_coupling']:>14.1f}" for label in estimates) + "\n")

    out.write("\nStage delay at SS, driver and wire (ps), and the slew at the load (ps)\n")
    out.write(f"{'#':>2} {'driver cell':<22}" + "".join(f" {label[:14]:>14} {'slew':>5}" for label in labels) + "\n")
    for number, row in enumerate(rows, 1):
        line = f"{number:>2} {row['driver_cell']:<22}"
        for label in labels:
            line += f" {row[label + '_driver_ps'] + row[label + '_wire_ps']:>14.1f} {row[label + '_load_slew_ps']:>5.0f}"
        out.write(line + "\n")
    line = f"{'':>2} {'sum, with the load cells':<22}"
    for label in labels:
        total = sum(row[label + "_driver_ps"] + row[label + "_wire_ps"] + row[label + "_next_ps"] for row in rows)
        line += f" {total:>14.1f} {'':>5}"
    out.write(line + "\n")

    out.write("\nThe sample's paths, pin by pin, and the worst path of each class (slack at SS, ps)\n")
    tables = {label: read_slacks(Path(folder) / "paths.tsv", 0, 2) for label, folder in sources}
    out.write(f"{'class':<36}" + "".join(f" {label[:14]:>14}" for label in labels) + "\n")
    for index, name, _ in classes:
        out.write(f"{name:<36}" + "".join(f" {tables[label][str(index)]:>14.1f}" for label in labels) + "\n")
    columns = sources + whatifs
    tables = {label: read_slacks(Path(folder) / "classes.tsv", 0, 1) for label, folder in columns}
    out.write(f"\n{'class':<36}" + "".join(f" {label[:14]:>14}" for label, _ in columns) + "\n")
    for name in tables["signoff"]:
        scale = 1e-3 if name == "design TNS" else 1.0
        label_name = "design TNS (ns)" if name == "design TNS" else name
        out.write(f"{label_name:<36}" + "".join(f" {tables[label][name] * scale:>14.1f}" for label, _ in columns) + "\n")


def read_slacks(file, key, value):
    if not file.exists():
        fail(f"{file} is missing")
    slacks = {}
    for number, line in enumerate(file.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) <= max(key, value):
            fail(f"{file}:{number}: cannot read {line!r}")
        slacks[fields[key]] = float(fields[value])
    return slacks


def short_name(pin):
    return re.sub(r"^g_slice\[(\d)\]\.u_stop\.", r"stop\1.", pin)


def format_value(value):
    if isinstance(value, float):
        return f"{value:.2f}"
    if isinstance(value, tuple):
        return " ".join(f"{item:.2f}" for item in value)
    return str(value)


if __name__ == "__main__":
    main()
