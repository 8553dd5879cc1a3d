#!/usr/bin/env python3
"""Measures every gap at short edges, and every corner-to-corner gap, on M2 and M3 of a
whole GDS, and fails on each one under the kit's rule.

Sign-off runs the flow's KLayout deck on a draw of windows of a large die, and that deck
drops gaps at short edges: its S.2 rule on M2 and M3 keeps a marker only where it touches
no edge longer than 36 nm, so a short edge facing a long one, the case of that rule, is
never measured, and its S.1, S.3 and S.4-5 rules drop each marker that touches an edge
of another length class. This check measures the rules of the ASAP7 PDK Design Rule Manual,
section 3.12 (M1-M3 design rules, Table 3.12.1), by the lengths of the two edges that
face each other, over the whole die and every cell in it:

    S.1  both edges longer than 36 nm                          18 nm
    S.2  one edge of at most 36 nm, the other longer           25 nm
    S.3  both edges of 24 to 36 nm                             27 nm
    S.4  both edges shorter than 24 nm                         31 nm
    S.5  one edge of 24 to 36 nm, the other shorter than 24 nm 31 nm
    S.6  corner to corner                                      20 nm

S.1 to S.5 measure edges where they face each other (in projection); S.6 measures
corners that face no edge, in Euclidean distance. Only the drawn datatype is read, as the
flow's deck reads it. M1 is left out: only the kit's cells draw it here. The line-end
rules of M4 to M7 are left out: sign-off does not judge them, since stock blocks break
them (the router's technology LEF does not hold them).

The output has one line a rule and layer, PASS or FAIL with the count of places and the
smallest gap, then up to --list places of each failing rule. --places writes every
place (rule, x and y of its centre in um, gap in nm). Exits 1 on any place under its
rule, and 2 when the GDS or its top cell can't be read.
"""

import argparse
import sys

import klayout.db as db

LAYERS = {"M2": (20, 0), "M3": (30, 0)}
SHORT_NM, MID_NM = 24, 36
RULES = [  # (name, first class, second class, gap in nm)
    ("S.1", "long", "long", 18),
    ("S.2", "short", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "tiny", "tiny", 31),
    ("S.5", "mid", "tiny", 31),
]
CORNER = ("S.6", 20)


def classes(edges, dbu):
    """Edges by length class; with_length takes [min, max) in database units."""
    tiny_end = int(round(SHORT_NM / 1000 / dbu))
    mid_end = int(round(MID_NM / 1000 / dbu)) + 1
    return {
        "tiny": edges.with_length(0, tiny_end, False),
        "mid": edges.with_length(tiny_end, mid_end, False),
        "short": edges.with_length(0, mid_end, False),
        "long": edges.with_length(mid_end, None, False),
    }


def pair_check(first, second, same, gap):
    metrics = db.Metrics.Projection
    if same:
        return first.space_check(gap, False, metrics)
    return first.separation_check(second, gap, False, metrics)


def places(pairs, dbu):
    """[(x um, y um, gap nm)] for each place; markers whose boxes touch make one place."""
    pairs = pairs.dup()
    pairs.flatten()
    boxes = [(pair.bbox().enlarged(1, 1), pair.to_dtype(dbu).distance() * 1000) for pair in pairs.each()]
    parent = list(range(len(boxes)))

    def root(at):
        while parent[at] != at:
            parent[at] = parent[parent[at]]
            at = parent[at]
        return at

    grid = {}
    step = int(round(0.5 / dbu))
    for at, (box, _) in enumerate(boxes):
        for gx in range(box.left // step, box.right // step + 1):
            for gy in range(box.bottom // step, box.top // step + 1):
                for other in grid.setdefault((gx, gy), []):
                    if boxes[other][0].touches(box):
                        parent[root(other)] = root(at)
                grid[(gx, gy)].append(at)
    merged = {}
    for at, (box, gap) in enumerate(boxes):
        key = root(at)
        if key in merged:
            merged[key] = (merged[key][0] + box, min(merged[key][1], gap))
        else:
            merged[key] = (box, gap)
    return sorted((box.center().x * dbu, box.center().y * dbu, gap) for box, gap in merged.values())


def measure(layout, top, layer, threads):
    store = db.DeepShapeStore()
    store.threads = threads
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        raise SystemExit(f"check_gaps: the GDS has no {layer} ({LAYERS[layer][0]}/{LAYERS[layer][1]})")
    region = db.Region(layout.begin_shapes(top, index), store)
    region.merge()
    dbu = layout.dbu
    edges = classes(region.edges(), dbu)
    results = {}
    for name, first, second, gap_nm in RULES:
        gap = int(round(gap_nm / 1000 / dbu))
        pairs = pair_check(edges[first], edges[second], first == second, gap)
        results[name] = (gap_nm, places(pairs, dbu))
    name, gap_nm = CORNER
    gap = int(round(gap_nm / 1000 / dbu))
    corners = region.space_check(gap, False, db.Metrics.Euclidian, None, None, 1)
    results[name] = (gap_nm, places(corners, dbu))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=10)
    parser.add_argument("--places", help="file for every place found")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check_gaps: cannot read {args.gds}: {error}", file=sys.stderr)
        sys.exit(2)
    top = layout.cell(args.top)
    if top is None:
        print(f"check_gaps: {args.gds} has no cell {args.top}", file=sys.stderr)
        sys.exit(2)

    failed = False
    lines = []
    for layer in LAYERS:
        for name, (gap_nm, found) in measure(layout, top.cell_index(), layer, args.threads).items():
            rule = f"{layer}.{name}"
            if found:
                failed = True
                smallest = min(gap for _, _, gap in found)
                print(f"FAIL  {rule}: {len(found)} {'place' if len(found) == 1 else 'places'} under {gap_nm} nm, smallest gap {smallest:.1f} nm")
                for x, y, gap in found[:args.list]:
                    print(f"      at ({x:.3f}, {y:.3f}) um, {gap:.1f} nm")
            else:
                print(f"PASS  {rule}: no gap under {gap_nm} nm")
            lines += [f"{rule} {x:.4f} {y:.4f} {gap:.1f}" for x, y, gap in found]
    if args.places:
        with open(args.places, "w") as out:
            out.write("".join(line + "\n" for line in lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
