"""The M2 and M3 gap check passes legal gaps at the limit of each rule and fails each rule
one nanometre under it, on a GDS drawn here."""

import json
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
# The check needs KLayout's Python module, which the flow's Python has.
KLAYOUT_PYTHON = os.environ.get("KLAYOUT_PYTHON") or os.environ.get("PYTHON_EXE") or "python3"

DRAW = """
import json, sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("top")
for layer, boxes in json.loads(sys.argv[2]).items():
    index = layout.layer(int(layer), 0)
    for x1, y1, x2, y2 in boxes:
        top.shapes(index).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
layout.write(sys.argv[1])
"""


def wire_ends(gap, first_width=18, second_width=18):
    """Two vertical wires end to end on one track, GAP nm apart (widths give the end edges)."""
    return [(0, 0, first_width, 200), (0, 200 + gap, second_width, 400 + gap)]


def end_to_side(gap):
    """A vertical wire's end facing the long side of a horizontal bar."""
    return [(100, 0, 118, 200), (40, 200 + gap, 300, 218 + gap)]


def sides(gap):
    """Two long vertical wires side by side."""
    return [(0, 0, 18, 400), (18 + gap, 0, 36 + gap, 400)]


def corners(dx, dy):
    """Two wires whose corners face each other diagonally, DX and DY nm apart."""
    return [(0, 0, 18, 200), (18 + dx, 200 + dy, 36 + dx, 400 + dy)]


def shifted(boxes, dx):
    return [(x1 + dx, y1, x2 + dx, y2) for x1, y1, x2, y2 in boxes]


# Each rule at its limit, far apart from one another
LEGAL = [
    sides(18),
    end_to_side(25),
    wire_ends(27, 30, 30),
    wire_ends(31),
    wire_ends(31, 18, 30),
    corners(12, 16),  # 20 nm
]


def legal_boxes():
    return [box for at, boxes in enumerate(LEGAL) for box in shifted(boxes, 1000 * at)]


def run_check(tmp_path, layers, top="top"):
    gds = tmp_path / "case.gds"
    subprocess.run([KLAYOUT_PYTHON, "-c", DRAW, str(gds), json.dumps(layers)], check=True)
    result = subprocess.run([KLAYOUT_PYTHON, str(ROOT / "scripts" / "check_gaps.py"), str(gds), "--top", top],
                            capture_output=True, text=True, cwd=ROOT)
    failed = {line.split(":")[0][6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")}
    return result.returncode, failed


def test_legal_gaps_pass(tmp_path):
    assert run_check(tmp_path, {"20": legal_boxes(), "30": legal_boxes()}) == (0, set())


@pytest.mark.parametrize("boxes, rule", [
    (sides(17), "S.1"),
    (end_to_side(24), "S.2"),
    (wire_ends(26, 30, 30), "S.3"),
    (wire_ends(30), "S.4"),
    (wire_ends(30, 18, 30), "S.5"),
    (corners(12, 15), "S.6"),  # 19.2 nm
])
@pytest.mark.parametrize("layer, name", [("20", "M2"), ("30", "M3")])
def test_each_rule_fails_under_its_gap(tmp_path, boxes, rule, layer, name):
    case = legal_boxes() + shifted(boxes, 10000)
    assert run_check(tmp_path, {"20": legal_boxes(), "30": legal_boxes(), layer: case}) == (1, {f"{name}.{rule}"})


def test_unreadable_gds_fails(tmp_path):
    gds = tmp_path / "broken.gds"
    gds.write_bytes(b"not a stream")
    result = subprocess.run([KLAYOUT_PYTHON, str(ROOT / "scripts" / "check_gaps.py"), str(gds), "--top", "top"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 2


def test_missing_top_cell_fails(tmp_path):
    assert run_check(tmp_path, {"20": legal_boxes(), "30": legal_boxes()}, top="other")[0] == 2


def test_missing_layer_fails(tmp_path):
    assert run_check(tmp_path, {"20": legal_boxes()})[0] != 0
