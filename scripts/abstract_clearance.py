#!/usr/bin/env python3
"""Grows the obstructions of a block's LEF abstract on the given layers, so that the
router of the level above keeps the kit's gaps at short edges and corners from the
block's real shapes.

The abstract's obstructions close the block's shapes: gaps between them are filled, so
a line end or a corner inside the block becomes part of a long straight obstruction
edge. The router of the level above then holds its wires 18 nm from that edge, where
the kit asks up to 31 nm from a line end (ASAP7 PDK Design Rule Manual, section 3.12,
rules S.2 to S.5) and 20 nm from a corner (S.6). Each obstruction on the given layers
is grown by --grow um, inside the block's outline; the growth keeps off the block's pins on
that layer, and an obstruction that already lay over a pin stays as it was.
The other layers, the pins and every other line are written as they are.
"""

import argparse
import re
import sys

import klayout.db as db

UNITS = 1000  # integer coordinates in nm


def nm(text):
    return int(round(float(text) * UNITS))


def um(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def rects_by_layer(lines):
    """{layer: [db.Box]} for the RECT lines of a PIN or OBS section."""
    found, layer = {}, None
    for line in lines:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None or len(words) < 6 or words[-1] != ";":
                raise SystemExit(f"abstract_clearance: cannot read the line '{line.strip()}'")
            found.setdefault(layer, []).append(db.Box(*(nm(value) for value in words[1:5])))
        elif words[:1] in (["POLYGON"], ["VIA"], ["PATH"]):
            raise SystemExit(f"abstract_clearance: cannot grow round the line '{line.strip()}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--grow", type=float, required=True, help="um")
    args = parser.parse_args()
    grow = nm(args.grow)

    lines = open(args.lef_in).read().splitlines(keepends=True)
    macros = [at for at, line in enumerate(lines) if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise SystemExit(f"abstract_clearance: {args.lef_in} holds {len(macros)} macros, not one")
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size or len(size) < 4 or size[2] != "BY":
        raise SystemExit(f"abstract_clearance: {args.lef_in} has no SIZE")
    outline = db.Box(0, 0, nm(size[1]), nm(size[3]))

    # Sections: each PIN's PORT lines, and the OBS lines
    pins, obs_start, obs_end, at = [], None, None, 0
    while at < len(lines):
        words = lines[at].split()
        if words[:1] == ["PIN"]:
            end = next(k for k in range(at + 1, len(lines)) if lines[k].split()[:2] == ["END", words[1]])
            pins += lines[at + 1:end]
            at = end
        elif words[:1] == ["OBS"]:
            obs_start = at
            obs_end = next(k for k in range(at + 1, len(lines)) if lines[k].split() == ["END"])
            at = obs_end
        at += 1
    if obs_start is None:
        raise SystemExit(f"abstract_clearance: {args.lef_in} has no OBS")
    pin_rects = rects_by_layer(pins)
    obs_rects = rects_by_layer(lines[obs_start + 1:obs_end])
    missing = [layer for layer in args.layers if layer not in obs_rects]
    if missing:
        raise SystemExit(f"abstract_clearance: the OBS has no {', '.join(missing)}")

    # Keep the other layers' lines; write the grown layers after them
    kept, layer = [], None
    for line in lines[obs_start + 1:obs_end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if layer not in args.layers:
            kept.append(line)
    indent = next((line[:len(line) - len(line.lstrip())] for line in lines[obs_start + 1:obs_end]
                   if line.split()[:1] == ["LAYER"]), "    ")
    rect_indent = next((line[:len(line) - len(line.lstrip())] for line in lines[obs_start + 1:obs_end]
                        if line.split()[:1] == ["RECT"]), indent + " ")
    grown_lines, counts = [], []
    for layer in args.layers:
        closed = db.Region(obs_rects[layer])
        closed.merge()
        # The growth keeps off the pins; an obstruction that already lay over a pin stays.
        region = closed + ((closed.sized(grow) & db.Region(outline)) - db.Region(pin_rects.get(layer, [])))
        region.merge()
        boxes = sorted(trapezoid.bbox() for polygon in region.each_merged()
                       for trapezoid in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids))
        grown_lines.append(f"{indent}LAYER {layer} ;\n")
        grown_lines += [f"{rect_indent}RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;\n"
                        for box in boxes]
        counts.append(f"{layer} {len(obs_rects[layer])} -> {len(boxes)}")
    out = lines[:obs_start + 1] + kept + grown_lines + lines[obs_end:]
    with open(args.lef_out, "w") as handle:
        handle.write("".join(out))
    print(f"abstract_clearance: obstructions grown by {um(grow)} um: {', '.join(counts)} rectangles")


if __name__ == "__main__":
    sys.exit(main())
