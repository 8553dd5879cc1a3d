#!/usr/bin/env python3
"""Grows the obstructions of a block's LEF abstract on the given layers where the block's
shapes have a short edge or a corner near its outline, so that the router of the level
above keeps the kit's gaps at short edges and corners from the block's real shapes.

The abstract's obstructions close the block's shapes: gaps between them are filled, so
a line end or a corner inside the block becomes part of a long straight obstruction
edge. The router of the level above then holds its wires 18 nm from that edge, where
the kit asks up to 31 nm from a line end (ASAP7 PDK Design Rule Manual, section 3.12,
rules S.3 to S.5) and 20 nm from a corner (S.6). The block's own shapes are read from
its GDS, less the pins that it draws in metal. Within --band um of the outline, where
the level above may route, each edge of at most 36 nm is extended by --grow um outward
and at both ends, and each convex corner gets a square reaching --grow um from it on
every side. These zones, inside the outline and off the pins, join the obstructions;
an obstruction that already lay over a pin stays as it was. Long edges are left alone:
the 18 nm that the router holds to them is the kit's gap between long edges, and on
tracks a line end of the level above does not face them. The other layers, the pins and every other line are written as they are.
"""

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M2": (20, 0), "M3": (30, 0)}
SHORT_UM = 0.036
UNITS = 1000  # integer coordinates in nm; set from the GDS's database unit


def nm(text):
    return int(round(float(text) * UNITS))


def um(value):
    return f"{value / UNITS:.4f}".rstrip("0").rstrip(".")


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
    parser.add_argument("--gds", required=True, help="the block's GDS")
    parser.add_argument("--top", required=True, help="the block's cell in it")
    parser.add_argument("--grow", type=float, required=True, help="um")
    parser.add_argument("--band", type=float, required=True, help="um from the outline")
    args = parser.parse_args()
    unknown = [layer for layer in args.layers if layer not in LAYERS]
    if unknown:
        raise SystemExit(f"abstract_clearance: no GDS layer is known for {', '.join(unknown)}")
    layout = db.Layout()
    layout.read(args.gds)
    block = layout.cell(args.top)
    if block is None:
        raise SystemExit(f"abstract_clearance: {args.gds} has no cell {args.top}")
    global UNITS
    UNITS = int(round(1 / layout.dbu))
    grow, band, short = nm(args.grow), nm(args.band), nm(SHORT_UM)

    lines = open(args.lef_in).read().splitlines(keepends=True)
    macros = [at for at, line in enumerate(lines) if line.split()[:1] == ["MACRO"]]
    if len(macros) != 1:
        raise SystemExit(f"abstract_clearance: {args.lef_in} holds {len(macros)} macros, not one")
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if not size or len(size) < 4 or size[2] != "BY":
        raise SystemExit(f"abstract_clearance: {args.lef_in} has no SIZE")
    outline = db.Box(0, 0, nm(size[1]), nm(size[3]))
    edge_band = db.Region(outline) - db.Region(outline).sized(-band)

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
        index = layout.find_layer(*LAYERS[layer])
        if index is None:
            raise SystemExit(f"abstract_clearance: {args.gds} has no {layer}")
        # The pins that the GDS draws in metal are left out: the abstract keeps them as pins.
        pins_here = set(pin_rects.get(layer, []))
        shapes = db.Region()
        walk = block.begin_shapes_rec(index)
        while not walk.at_end():
            shape = walk.shape()
            if not (walk.cell_index() == block.cell_index() and shape.is_box() and shape.box in pins_here):
                shapes.insert(shape.polygon.transformed(walk.trans()))
            walk.next()
        shapes.merge()
        near = shapes.interacting(edge_band)
        zones = near.edges().with_length(0, short + 1, False).extended(grow, grow, grow, 0, False)
        zones += near.corners(-90.5, -89.5, grow)
        zones = zones & edge_band & db.Region(outline)
        # The zones keep off the pins; an obstruction that already lay over a pin stays.
        region = closed + (zones - db.Region(pin_rects.get(layer, [])))
        region.merge()
        boxes = sorted(trapezoid.bbox() for polygon in region.each_merged()
                       for trapezoid in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids))
        grown_lines.append(f"{indent}LAYER {layer} ;\n")
        grown_lines += [f"{rect_indent}RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;\n"
                        for box in boxes]
        added = (region - closed).area() / UNITS ** 2
        counts.append(f"{layer} {len(obs_rects[layer])} -> {len(boxes)} rectangles, {added:.3f} um2 added")
    out = lines[:obs_start + 1] + kept + grown_lines + lines[obs_end:]
    with open(args.lef_out, "w") as handle:
        handle.write("".join(out))
    print(f"abstract_clearance: zones of {args.grow} um within {args.band} um of the outline: {'; '.join(counts)}")


if __name__ == "__main__":
    sys.exit(main())
