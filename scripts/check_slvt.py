#!/usr/bin/env python3
"""Holds the share of SLVT cells in a placed or routed DEF to the specification's limit."""

import re
import sys
from pathlib import Path

# Vt mix: SLVT at most 28% of cells (specification, targets)
SLVT_LIMIT = 28.0

# Physical-only cells and macros are not counted.
SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeregfile)")


def slvt_share(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"check_slvt: no COMPONENTS in {path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section[1], re.M)
    cells = [master for master in masters if not SKIPPED.match(master)]
    if not cells:
        raise SystemExit(f"check_slvt: no cells in {path}")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    return slvt, len(cells)


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_slvt.py DEF")
    slvt, cells = slvt_share(sys.argv[1])
    share = 100.0 * slvt / cells
    passed = share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  SLVT: {slvt} of {cells} cells, {share:.1f}% (limit {SLVT_LIMIT:.0f}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
