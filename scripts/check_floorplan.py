#!/usr/bin/env python3
"""Holds a placed eru_slice DEF to the floorplan targets of flow/eru_slice/setup.tcl."""

import argparse
import os
import re
import sys
from pathlib import Path

# The floorplan sizes the core for the target at synthesis, with the scan flops and taps
# counted. Rows snap the core by under 0.3 points, and port buffers, repair buffers and
# sizing in placement add 1 to 3 points of cell area, so the placed design is held to
# the target within 3 points either way.
UTILIZATION_TOLERANCE = 3.0

# Pins and macros count as on an edge within this distance (um).
EDGE_TOLERANCE = 0.5


def read_settings(path):
    """The plain 'set NAME VALUE' lines of a Tcl settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "[" in match[2] or "$" in match[2]:
            continue
        value = match[2].strip("{}\"")
        try:
            settings[match[1]] = float(value)
        except ValueError:
            settings[match[1]] = value.split()
    return settings


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    cells = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    return cells + [platform / "fakeregfile_128x64.lef"]


def read_masters(paths):
    """Master or site name -> (width, height, is_block) in um."""
    masters = {}
    for path in paths:
        name = None
        block = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name, block = words[1], False
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif name and words[:1] == ["SIZE"]:
                masters[name] = (float(words[1]), float(words[3]), block)
            elif name and words[:2] == ["END", name]:
                if name in masters:
                    masters[name] = masters[name][:2] + (block,)
                name = None
    return masters


def sections(text):
    """DEF section name -> its lines, between 'NAME n ;' and 'END NAME'."""
    found = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if current is None and len(words) >= 3 and words[-1] == ";" and words[0] in (
                "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
            current = words[0]
            found[current] = []
        elif current and words[:2] == ["END", current]:
            current = None
        elif current:
            found[current].append(line)
    return found


def statements(lines):
    """Joins the lines of a section into its '- ... ;' statements."""
    text = " ".join(lines)
    return [part.strip() for part in re.split(r"(?:^|\s)-\s", " " + text) if part.strip()]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, step = (float(match[i]) / scale for i in (2, 3, 5))
        rows.append((match[1], x, y, x + int(match[4]) * step))
    parts = sections(text)

    components = []
    for entry in statements(parts.get("COMPONENTS", [])):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if place:
            components.append({"name": words[0], "master": words[1], "status": place[1],
                               "x": float(place[2]) / scale, "y": float(place[3]) / scale,
                               "orient": place[4]})
        else:
            components.append({"name": words[0], "master": words[1], "status": "UNPLACED"})

    pins = []
    for entry in statements(parts.get("PINS", [])):
        name = entry.split()[0]
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        pins.append({"name": name, "use": use[1] if use else "SIGNAL", "layers": layers,
                     "x": float(place[2]) / scale if place else None,
                     "y": float(place[3]) / scale if place else None})

    blockages = []
    for entry in statements(parts.get("BLOCKAGES", [])):
        layer = re.match(r"LAYER (\S+)", entry)
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append((layer[1] if layer else "PLACEMENT", [float(v) / scale for v in box]))

    wiring = " ".join(" ".join(parts.get(name, [])) for name in ("VIAS", "SPECIALNETS", "NETS"))
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "wiring": wiring}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_number(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match[1]) if match else None


def check(layout, masters, settings):
    """Yields (name, passed, text) for each check."""
    die = layout["die"]
    die_top = die[3]
    corridor = [die[0], die_top - settings["corridor_height"], die[2], die_top]
    rows = [(x, y, right, y + masters[site][1]) for site, x, y, right in layout["rows"]]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    def box(component):
        width, height, _ = masters[component["master"]]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return [component["x"], component["y"], component["x"] + width, component["y"] + height]

    placed = [c for c in layout["components"] if c["status"] != "UNPLACED"]
    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in masters})
    if unknown:
        yield "masters", False, f"no LEF size for {', '.join(unknown[:5])}"
        return
    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    yield "placed", not unplaced, f"{len(unplaced)} unplaced components" + (f", such as {unplaced[0]}" if unplaced else "")

    # Utilization outside the corridor
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in map(box, placed))
    utilization = 100 * used / core_area
    target = 100 * settings["utilization"]
    yield ("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of the core outside the corridor ({core_area:.0f} um2), target {target:.0f} +- {UTILIZATION_TOLERANCE:g}")

    # Corridor
    yield ("core below corridor", core[3] <= corridor[1] + 0.001,
           f"core top {core[3]:.2f} um, corridor from {corridor[1]:.2f} to {corridor[3]:.2f} um")
    inside = [c["name"] for c in placed if overlap(box(c), corridor)]
    yield "corridor cells", not inside, f"{len(inside)} components in the corridor" + (f", such as {inside[0]}" if inside else "")
    for layer in ("PLACEMENT", "M4", "M6"):
        held = any(kind == layer and covers(rect, corridor) for kind, rect in layout["blockages"])
        yield f"corridor {layer.lower()} blockage", held, "covers the corridor" if held else "missing or short of the corridor"
    crossing = [p["name"] for p in layout["pins"] if p["y"] is not None and corridor[1] < p["y"] < corridor[3] - EDGE_TOLERANCE
                and set(p["layers"]) & {"M4", "M6"}]
    yield "corridor pins", not crossing, f"{len(crossing)} M4 or M6 pins inside the corridor"

    # Pin sides
    link_patterns = settings["link_pins"]
    half = (die[0] + die[2]) / 2
    band_bottom = corridor[1] - settings["own_band"] - 2 * settings["core_margin"]
    wrong = []
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            if not set(pin["layers"]) <= {"M6"}:
                wrong.append(f"{pin['name']} supply pin on {pin['layers']}")
            continue
        if pin["x"] is None:
            wrong.append(f"{pin['name']} unplaced")
            continue
        name = pin["name"]
        if any(re.fullmatch(p.replace("*", ".*"), name) for p in link_patterns):
            north = pin["y"] >= die_top - EDGE_TOLERANCE and pin["x"] <= half
            layers_ok = set(pin["layers"]) <= set(settings["link_layers"])
            if not (north and layers_ok):
                wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) on {pin['layers']}")
        else:
            east = pin["x"] >= die[2] - EDGE_TOLERANCE and band_bottom <= pin["y"] <= corridor[1]
            layers_ok = set(pin["layers"]) <= set(settings["own_layers"]) | {settings.get("clock_layer", ["M6"])[0]}
            if not (east and layers_ok):
                wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f}) on {pin['layers']}")
    yield "pin sides", not wrong, f"{len(wrong)} pins off their side" + (f", such as {wrong[0]}" if wrong else "")

    # Register files
    macros = [c for c in placed if masters[c["master"]][2]]
    expected = settings.get("macro_master", [None])[0]
    names = {c["master"] for c in macros}
    yield "macros", len(macros) == 4 and names == {expected}, f"{len(macros)} macros of {sorted(names)}"
    bad = []
    for macro in macros:
        b = box(macro)
        if macro["orient"] not in ("N", "FN", "S", "FS"):
            bad.append(f"{macro['name']} turned {macro['orient']}")
            continue
        if not covers(core, b) or overlap(b, corridor):
            bad.append(f"{macro['name']} outside the core")
            continue
        if macro["status"] != "FIXED":
            bad.append(f"{macro['name']} not fixed")
        # The pins are on the west edge in N and FS, on the east edge in FN and S.
        pin_x = b[0] if macro["orient"] in ("N", "FS") else b[2]
        if pin_x - core[0] < 1.0 or core[2] - pin_x < 1.0:
            bad.append(f"{macro['name']} faces its pins to the core edge")
    yield "macro places", not bad, "inside the core, unturned, pins to the logic" if not bad else "; ".join(bad)

    # Routing layers
    top = int(settings["signal_layers"][0].split("-")[1].lstrip("M"))
    used_layers = set(re.findall(r"\b([MV]\d+)\b", layout["wiring"]))
    for pin in layout["pins"]:
        used_layers.update(pin["layers"])
    for kind, _ in layout["blockages"]:
        if kind != "PLACEMENT":
            used_layers.add(kind)
    above = sorted(name for name in used_layers
                   if layer_number(name) is not None and layer_number(name) > top - (name[0] == "V"))
    yield "routing layers", not above, f"M1 to M{top}" + (f"; also {', '.join(above)}" if above else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--setup", default="flow/eru_slice/setup.tcl")
    parser.add_argument("--lef", nargs="+", default=None, help="LEF files with the masters' sizes")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    masters = read_masters(args.lef or default_lefs())
    layout = read_def(args.def_file)
    failed = 0
    for name, passed, text in check(layout, masters, settings):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        failed += not passed
    print(f"floorplan check: {'FAIL' if failed else 'PASS'} ({failed} failed) {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
