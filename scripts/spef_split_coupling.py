#!/usr/bin/env python3
"""Copy of a SPEF with each coupling capacitor shared between the two ends of its wire.

Sign-off's extraction puts a wire segment's ground capacitance half on each end node,
but its coupling capacitance all on the node where the segment ends (the second node of
its resistor in *RES). This copy moves half of every coupling capacitor from that node
to the segment's first node, on both nets of the capacitor, so that each segment becomes
a pi section. Totals per net are unchanged. It is a probe for correlating extractions,
not an input of any check.
"""

import argparse
import sys


def segment_starts(path):
    """{node: first node of the resistor that ends at it}, over every net."""
    starts = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    starts.setdefault(words[2], words[1])
    return starts


def same_net(node, other):
    return other is not None and ":" in other and node.split(":")[0] == other.split(":")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    starts = segment_starts(arguments.spef)
    total = moved = 0.0
    with open(arguments.spef) as spef, open(arguments.output, "w") as out:
        section = None
        capacitors = []
        for line in spef:
            if line.startswith("*CAP"):
                section = "cap"
                capacitors = []
                out.write(line)
                continue
            if section == "cap":
                if line.startswith("*"):
                    out.writelines(f"{number} {text}\n" for number, text in enumerate(capacitors, 1))
                    section = None
                    out.write(line)
                    continue
                words = line.split()
                if len(words) == 3:
                    capacitors.append(f"{words[1]} {words[2]}")
                elif len(words) == 4:
                    first, second, value = words[1], words[2], float(words[3])
                    total += value
                    ends = []
                    for node in (first, second):
                        start = starts.get(node)
                        ends.append([(node, 0.5), (start, 0.5)] if same_net(node, start) else [(node, 1.0)])
                    if len(ends[0]) + len(ends[1]) > 2:
                        moved += value
                    for a, share_a in ends[0]:
                        for b, share_b in ends[1]:
                            capacitors.append(f"{a} {b} {value * share_a * share_b:.6g}")
                elif words:
                    sys.exit(f"{arguments.spef}: unparsed capacitor line {line.strip()!r}")
                continue
            out.write(line)
    if total == 0:
        sys.exit(f"{arguments.spef}: no coupling capacitors found")
    print(f"coupling capacitors as listed: {total * 1000:.1f} fF, of which {moved * 1000:.1f} fF now shared between segment ends")


if __name__ == "__main__":
    main()
