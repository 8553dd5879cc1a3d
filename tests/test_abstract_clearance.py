"""The abstract's obstructions grow in front of the block's short edges and round its
corners near the outline, and nowhere else: not along long edges, not outside the
outline or the band, not over a pin; and a line that can't be grown round, a layer with
no shapes or a missing cell stops the script."""

import json
import os
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KLAYOUT_PYTHON = os.environ.get("KLAYOUT_PYTHON") or os.environ.get("PYTHON_EXE") or "python3"

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 9.9 9.963 9.918 10 ;
    END
  END a
  OBS
    LAYER M2 ;
     RECT 1 1 2 1.018 ;
    LAYER M3 ;
     RECT 9.9 2 9.954 9.95 ;
    LAYER M4 ;
     RECT 1 1 2 1.024 ;
  END
END block
END LIBRARY
"""

# The block's own shapes in nm: an M3 wire by the east edge whose upper end lies 13 nm
# under the pin, a second M3 wire beside it, and an M2 wire far inside.
SHAPES = {"30": [(9936, 2000, 9954, 3000), (9900, 2000, 9918, 9950)], "20": [(1000, 1000, 2000, 1018)]}

DRAW = """
import json, sys
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("block")
for layer, boxes in json.loads(sys.argv[2]).items():
    index = layout.layer(int(layer), 0)
    for x1, y1, x2, y2 in boxes:
        top.shapes(index).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
layout.write(sys.argv[1])
"""


def grow(tmp_path, text=LEF, layers=("M2", "M3"), shapes=SHAPES, top="block"):
    source, out, gds = tmp_path / "in.lef", tmp_path / "out.lef", tmp_path / "block.gds"
    source.write_text(text)
    subprocess.run([KLAYOUT_PYTHON, "-c", DRAW, str(gds), json.dumps(shapes)], check=True)
    result = subprocess.run([KLAYOUT_PYTHON, str(ROOT / "scripts" / "abstract_clearance.py"), str(source), str(out),
                             "--layers", *layers, "--grow", "0.013", "--band", "0.6", "--gds", str(gds),
                             "--top", top], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, out.read_text() if result.returncode == 0 else ""


def obstructions(text):
    rects, layer, inside = {}, None, False
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            rects.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return rects


def covered(rects, x, y):
    return any(left < x < right and bottom < y < top for left, bottom, right, top in rects)


def test_zones_at_short_edges_and_corners_only(tmp_path):
    code, text = grow(tmp_path)
    assert code == 0
    rects = obstructions(text)
    m3 = rects["M3"]
    assert covered(m3, 9.945, 1.99)      # in front of the lower line end
    assert covered(m3, 9.96, 1.99)       # beyond its corner
    assert covered(m3, 9.96, 2.005)      # beside its corner
    assert covered(m3, 9.945, 3.01)      # in front of the upper line end
    assert not covered(m3, 9.96, 2.5)    # beside the long edge
    assert not covered(m3, 9.945, 1.98)  # past the zone
    assert not covered(m3, 9.909, 9.98)  # the pin stays open
    assert all(right <= 10 and top <= 10 for _, _, right, top in m3)
    assert rects["M2"] == [(1, 1, 2, 1.018)]  # far from the outline
    assert rects["M4"] == [(1, 1, 2, 1.024)]
    assert "RECT 9.9 9.963 9.918 10 ;" in text


def test_obstruction_over_a_pin_stays(tmp_path):
    code, text = grow(tmp_path, LEF.replace("     RECT 9.9 2 9.954 9.95 ;", "     RECT 9.9 2 9.954 10 ;"))
    assert code == 0
    assert covered(obstructions(text)["M3"], 9.909, 9.98)


def test_polygon_stops_the_script(tmp_path):
    code, _ = grow(tmp_path, LEF.replace("     RECT 1 1 2 1.018 ;", "     POLYGON 1 1 2 1 2 2 1 2 ;"))
    assert code != 0


def test_missing_layer_stops_the_script(tmp_path):
    assert grow(tmp_path, layers=("M2", "M5"))[0] != 0


def test_missing_cell_stops_the_script(tmp_path):
    assert grow(tmp_path, top="other")[0] != 0


def test_pins_drawn_in_metal_get_no_zone(tmp_path):
    shapes = dict(SHAPES, **{"30": SHAPES["30"] + [(9900, 9963, 9918, 10000)]})
    code, text = grow(tmp_path, shapes=shapes)
    assert code == 0
    assert not covered(obstructions(text)["M3"], 9.925, 9.97)
