#!/usr/bin/env python3
"""Hold a placed eru_top DEF to the floorplan targets of flow/eru_top/setup.tcl.

Checks the L-shaped die, the slices' order and orientation, the channel widths, the
slice pins on the top's tracks, the abstract's corridor, the keep-outs over the
slices, the pin sides, the routing and supply layers and the placement density of
every channel band that the trunk crosses. Exits 1 when any check fails.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_masters, read_settings, sections, statements  # noqa: E402

# Places and edges count as equal within this distance (um).
TOLERANCE = 0.01

SLICE_MASTER = "eru_slice"
LINK_PORTS = ("nreq_valid", "nreq_op", "nreq_data", "nreq_credit",
              "nrsp_valid", "nrsp_data", "nrsp_credit")
LINK_WIDTHS = {"nreq_op": 3, "nreq_data": 192, "nrsp_data": 96}
WEST_PREFIXES = ("cmd", "ret", "ahb_", "hclk", "rst_n", "hresetn", "scan_", "test_mode")

# DEF orientations: a mirror about the x axis is FS, rotations are the others.
MIRRORED_X = {"N": "FS", "FS": "N"}


def default_lefs(slice_lef):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    return [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] + [Path(slice_lef)]


def read_lef_layers(path):
    """Tech LEF routing layer name -> its direction."""
    text = Path(path).read_text()
    return {match[1]: re.search(r"DIRECTION (\S+)", match[2])[1]
            for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING ;(.*?)^END \1", text, re.S | re.M)}


def read_slice_lef(path):
    """Pins of the slice master: name -> (layer, rect), and its obstructions by layer."""
    pins = {}
    obstructions = {}
    text = Path(path).read_text()
    macro = text[text.index(f"MACRO {SLICE_MASTER}"):]
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1\n", macro, re.S):
        if re.search(r"USE (POWER|GROUND)", match[2]):
            continue
        layer = re.search(r"LAYER (\S+)", match[2])[1]
        rect = [float(v) for v in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match[2]).groups()]
        pins[match[1]] = (layer, rect)
    if "\n  OBS" in macro:
        layer = None
        for line in macro[macro.index("\n  OBS"):].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append([float(v) for v in words[1:5]])
            elif words[:1] == ["END"]:
                break
    return pins, obstructions


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    area = re.search(r"DIEAREA (.*?);", text)[1]
    outline = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area)]
    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault(match[5], {})[match[1]] = (float(match[2]) / scale, float(match[4]) / scale)
    parts = sections(text)

    components = []
    for entry in statements(parts.get("COMPONENTS", [])):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        source = re.search(r"\+ SOURCE (\S+)", entry)
        components.append({"name": words[0], "master": words[1],
                           "status": place[1] if place else "UNPLACED",
                           "x": float(place[2]) / scale if place else None,
                           "y": float(place[3]) / scale if place else None,
                           "orient": place[4] if place else None,
                           "source": source[1] if source else "NETLIST"})

    pins = []
    for entry in statements(parts.get("PINS", [])):
        use = re.search(r"\+ USE (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        pins.append({"name": entry.split()[0], "use": use[1] if use else "SIGNAL", "layers": layers,
                     "x": float(place[2]) / scale if place else None,
                     "y": float(place[3]) / scale if place else None})

    blockages = []
    for entry in statements(parts.get("BLOCKAGES", [])):
        layer = re.match(r"LAYER (\S+)", entry)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            blockages.append((layer[1] if layer else "PLACEMENT", [float(v) / scale for v in rect]))

    special = " ".join(parts.get("SPECIALNETS", []))
    signal = " ".join(parts.get("NETS", []))
    return {"outline": outline, "tracks": tracks, "components": components, "pins": pins,
            "blockages": blockages, "special": special, "signal": signal}


def slice_index(name):
    match = re.search(r"g_slice\\?\[(\d+)\\?\]", name)
    return int(match[1]) if match else None


def box(component, masters):
    width, height, _ = masters[component["master"]]
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > TOLERANCE and height > TOLERANCE else 0.0


def l_outline(outline):
    """The six corners of an L with its notch at the north-west, or None."""
    if len(outline) != 6:
        return None
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    if len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        return None
    left, corner, right = xs
    _, arm, top = ys
    expected = {(left, 0), (right, 0), (right, top), (corner, top), (corner, arm), (left, arm)}
    return {"corner": corner, "right": right, "arm": arm, "top": top} if set(outline) == expected else None


def link_bit_ports(index):
    """Top port names of slice index's link, as the packed vectors give them."""
    names = []
    for port in LINK_PORTS:
        width = LINK_WIDTHS.get(port, 1)
        names += [f"{port}[{width * index + bit}]" for bit in range(width)]
    return names


def on_track(value, track):
    origin, step = track
    return abs((value - origin) / step - round((value - origin) / step)) * step <= TOLERANCE / 10


def check(layout, masters, settings, slice_pins, slice_obstructions, tech_layers):
    """Yields (name, passed, text) for each check."""
    shape = l_outline(layout["outline"])
    yield "die outline", shape is not None, (
        "L of {right:.2f} x {top:.2f} um, arm {arm:.2f} um tall, notch west of x {corner:.2f}".format(**shape)
        if shape else f"not an L with its notch at the north-west: {layout['outline']}")
    if not shape:
        return

    slices = sorted((c for c in layout["components"] if c["master"] == SLICE_MASTER),
                    key=lambda c: slice_index(c["name"]) if slice_index(c["name"]) is not None else -1)
    near_count = int(settings["near_slices"])
    indexes = [slice_index(c["name"]) for c in slices]
    yield "slices", indexes == list(range(2 * near_count)), f"{len(slices)} {SLICE_MASTER} instances, indexes {indexes}"
    if indexes != list(range(2 * near_count)) or any(c["x"] is None for c in slices):
        return
    near, far = slices[:near_count], slices[near_count:]
    width, height, _ = masters[SLICE_MASTER]

    # Orientation: N on the horizontal arm, FS (mirrored, never rotated) on the vertical
    wrong = [f"{c['name']} {c['orient']}" for c in near if c["orient"] != "N"]
    wrong += [f"{c['name']} {c['orient']}" for c in far if c["orient"] != "FS"]
    yield "orientation", not wrong, "N for slices 0 to 3, FS for 4 to 7" if not wrong else "; ".join(wrong)

    # Places and channels
    channels = []
    misplaced = []
    for c in near:
        if abs(c["y"]) > TOLERANCE:
            misplaced.append(f"{c['name']} not on the south edge")
    for left, right in zip(near, near[1:]):
        channels.append((f"east of {left['name']}", right["x"] - (left["x"] + width)))
    channels.append((f"east of {near[-1]['name']}", shape["corner"] - (near[-1]["x"] + width)))
    below = shape["arm"]
    for c in far:
        if abs(c["x"] - shape["corner"]) > TOLERANCE:
            misplaced.append(f"{c['name']} not on the notch's edge")
        channels.append((f"below {c['name']}", c["y"] - below))
        below = c["y"] + height
    if abs(below - shape["top"]) > 0.27 + TOLERANCE:
        misplaced.append(f"the last slice ends {shape['top'] - below:.2f} um below the die's top")
    outer = shape["right"] - (shape["corner"] + width)
    limit = settings["channel_width"]
    wide = [f"{name} {gap:.3f} um" for name, gap in channels if not 0 < gap <= limit + TOLERANCE]
    if not 0 < outer <= settings["outer_width"] + TOLERANCE:
        wide.append(f"outer channel {outer:.3f} um")
    yield "slice places", not misplaced, "in order along both arms" if not misplaced else "; ".join(misplaced)
    gaps = [gap for _, gap in channels]
    yield "channels", not wide, (f"{min(gaps):.3f} to {max(gaps):.3f} um, outer {outer:.3f} um, at most {limit:g}"
                                 if not wide else "; ".join(wide))

    # Slice pins on the top's tracks
    off = 0
    for c in slices:
        mirrored = c["orient"] == "FS"
        for layer, rect in slice_pins.values():
            direction = tech_layers[layer]
            track = layout["tracks"].get(layer, {}).get("X" if direction == "VERTICAL" else "Y")
            if not track:
                continue
            if direction == "VERTICAL":
                value = c["x"] + (rect[0] + rect[2]) / 2
            else:
                local = (rect[1] + rect[3]) / 2
                value = c["y"] + (height - local if mirrored else local)
            off += not on_track(value, track)
    yield "slice pins on track", off == 0, f"{off} slice pin places off the top's tracks"

    # Corridor of the abstract: open on M4 and M6, nothing above M6
    corridor = [0, height - settings["corridor_height"], width, height]
    blocked = [layer for layer in ("M4", "M6")
               if any(overlap_area(rect, corridor) > 0 for rect in slice_obstructions.get(layer, []))]
    high = [layer for layer in slice_obstructions if re.fullmatch(r"M([7-9])", layer)]
    high += sorted({layer for layer, _ in slice_pins.values() if re.fullmatch(r"M([7-9])", layer)})
    yield ("slice corridor", not blocked and not high,
           "M4 and M6 open over the corridor, nothing above M6" if not blocked and not high
           else f"blocked {blocked}, above M6 {high}")

    # Keep-outs over the slices: every slice layer over the body, all but the trunk's
    # layers over the corridor
    slice_layers = settings["slice_layers"]
    trunk_layers = settings["trunk_layers"]
    inset = settings["pin_depth"]
    missing = []
    for c in slices:
        x0, y0 = c["x"] + inset, c["y"] + inset
        x1, y1 = c["x"] + width - inset, c["y"] + height - inset
        split = c["y"] + (settings["corridor_height"] if c["orient"] == "FS" else height - settings["corridor_height"])
        body = [x0, y0, x1, split] if c["orient"] == "N" else [x0, split, x1, y1]
        lane = [x0, split, x1, y1] if c["orient"] == "N" else [x0, y0, x1, split]
        for layer in slice_layers:
            if not any(kind == layer and covers(rect, body) for kind, rect in layout["blockages"]):
                missing.append(f"{c['name']} body {layer}")
            lane_blocked = any(kind == layer and overlap_area(rect, lane) > 0 for kind, rect in layout["blockages"])
            if lane_blocked != (layer not in trunk_layers):
                missing.append(f"{c['name']} corridor {layer} {'blocked' if lane_blocked else 'open'}")
    yield ("slice keep-outs", not missing,
           f"{', '.join(slice_layers)} blocked over every body, {', '.join(trunk_layers)} open over every corridor"
           if not missing else f"{len(missing)} wrong, such as {missing[0]}")

    # Pin sides
    router = {}
    for c in near:
        for name in link_bit_ports(slice_index(c["name"])):
            router[name] = ("north", c["x"], c["x"] + width)
    below = shape["arm"]
    for c in far:
        # beside the channel below the slice and the slice's corridor
        for name in link_bit_ports(slice_index(c["name"])):
            router[name] = ("notch", below, c["y"] + settings["corridor_height"])
        below = c["y"] + height
    # The chain ends of slices 3, 4 and 7 stand on the east edge
    chains = int(settings["slice_scan_chains"])
    east_scan = {f"scan_out[{index}]" for index in range(2 * chains)}
    east_scan |= {f"scan_in[{index}]" for index in range(chains, 2 * chains)}
    wrong = []
    west = 0
    east = 0
    for pin in layout["pins"]:
        name = pin["name"]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["x"], pin["y"]
        if name in router:
            side, low, high_edge = router[name]
            if side == "north":
                good = abs(y - shape["arm"]) <= settings["pin_depth"] and low <= x <= high_edge
            else:
                good = abs(x - shape["corner"]) <= settings["pin_depth"] and low <= y <= high_edge
        elif name in ("link_rst_n", "clk"):
            good = abs(y - shape["arm"]) <= settings["pin_depth"] and x <= shape["corner"]
        elif name in east_scan:
            good = abs(x - shape["right"]) <= settings["pin_depth"]
            east += good
        elif name.startswith(WEST_PREFIXES):
            good = x <= settings["pin_depth"] and 0 <= y <= shape["arm"]
            west += good
        else:
            good = False
        if not good:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f})")
    yield ("pin sides", not wrong,
           f"{len(router) + 1} link ports and clk on the router's edges, {west} on the hub's west edge, "
           f"{east} scan ports on the east edge"
           if not wrong else f"{len(wrong)} pins off their side, such as {wrong[0]}")

    # Layers: signals up to the top routing layer, supply only on the rails, the local
    # straps and the mesh
    top = int(settings["signal_layers"][0].split("-")[1].lstrip("M"))
    signal_layers = {int(m) for m in re.findall(r"\bM(\d+)\b", layout["signal"])}
    signal_layers |= {int(layer[1:]) for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")
                      for layer in pin["layers"] if re.fullmatch(r"M\d+", layer)}
    # A supply wire has two points; a via, one point and a via name. The patches that
    # the grid adds to the landing pads of its stacked vias (DRCFILL) are no wires.
    supply = {match[1] for match in re.finditer(r"\b(?:ROUTED|NEW) (M\d+) (.*?)(?=\bNEW\b|\bROUTED\b|;)",
                                                layout["special"])
              if match[2].count("(") >= 2 and "DRCFILL" not in match[2]}
    allowed = {"M1", "M2", settings["local_layer"][0], "M8", "M9"}
    over = sorted(m for m in signal_layers if m > top)
    stray = sorted(supply - allowed)
    yield ("routing layers", not over and not stray,
           f"signals on M1 to M{top}, supply on {', '.join(sorted(supply))}" if not over and not stray
           else f"signals above M{top}: {over}; supply on {stray}")

    # Density of the channel bands
    slice_top = height
    band_bottom = slice_top - settings["corridor_height"]
    bands = []
    for left, right in zip(near, near[1:] + [None]):
        right_x = right["x"] if right else shape["corner"]
        bands.append((f"band east of slice {slice_index(left['name'])}",
                      [left["x"] + width, band_bottom, right_x, slice_top]))
    below = shape["arm"]
    for c in far:
        bands.append((f"channel below slice {slice_index(c['name'])}", [shape["corner"], below, shape["right"], c["y"]]))
        below = c["y"] + height
    cells = [box(c, masters) for c in layout["components"]
             if c["master"] != SLICE_MASTER and c["x"] is not None]
    limit = settings["band_density"]
    figures = []
    dense = []
    for name, rect in bands:
        area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        used = sum(overlap_area(cell, rect) for cell in cells)
        figures.append(100 * used / area)
        if 100 * used / area > limit:
            dense.append(f"{name} {100 * used / area:.1f}%")
    yield ("band density", not dense,
           "bands at " + ", ".join(f"{f:.0f}" for f in figures) + f"%, at most {limit:g}%" if not dense
           else "; ".join(dense))


def read_pending(path):
    """{item: reason} of the rows 'eru_top.floorplan.ITEM reason', where ITEM may hold spaces."""
    rows = {}
    if path is None or not Path(path).exists():
        return rows
    prefix = "eru_top.floorplan."
    for line in Path(path).read_text().splitlines():
        if line.startswith(prefix):
            item, _, reason = line[len(prefix):].partition("  ")
            rows[item.strip()] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--slice-lef", required=True, help="the slice abstract that the layout was made with")
    parser.add_argument("--setup", default="flow/eru_top/setup.tcl")
    parser.add_argument("--tech-lef", default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                        / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef")
    parser.add_argument("--pending", help="open items, rows 'eru_top.floorplan.ITEM reason'")
    args = parser.parse_args()
    pending = read_pending(args.pending)

    settings = read_settings(args.setup)
    masters = read_masters(default_lefs(args.slice_lef))
    slice_pins, slice_obstructions = read_slice_lef(args.slice_lef)
    layout = read_def(args.def_file)
    failed = 0
    used = set()
    for name, passed, text in check(layout, masters, settings, slice_pins, slice_obstructions,
                                    read_lef_layers(args.tech_lef)):
        if not passed and name in pending:
            used.add(name)
            print(f"PENDING  {name}: {text} ({pending[name]})")
            continue
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        failed += not passed
    for name in sorted(set(pending) - used):
        print(f"FAIL  pending row eru_top.floorplan.{name}: nothing under it fails; remove it")
        failed += 1
    print(f"top floorplan check: {'FAIL' if failed else 'PASS'} ({failed} failed) {args.def_file}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
