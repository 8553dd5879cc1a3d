"""The abstract's obstructions grow on the named layers only, stay inside the outline and
off the pins, and a line that can't be grown round stops the script."""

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
        RECT 5 9.963 5.018 10 ;
    END
  END a
  OBS
    LAYER M2 ;
     RECT 1 1 2 1.018 ;
    LAYER M3 ;
     RECT 4.982 5 5 9.963 ;
     RECT 9.95 2 9.99 3 ;
    LAYER M4 ;
     RECT 1 1 2 1.024 ;
  END
END block
END LIBRARY
"""


def grow(tmp_path, text, layers=("M2", "M3")):
    source, out = tmp_path / "in.lef", tmp_path / "out.lef"
    source.write_text(text)
    result = subprocess.run([KLAYOUT_PYTHON, str(ROOT / "scripts" / "abstract_clearance.py"), str(source), str(out),
                             "--layers", *layers, "--grow", "0.013"], capture_output=True, text=True, cwd=ROOT)
    return result.returncode, out.read_text() if out.exists() else ""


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


def test_grows_named_layers_inside_outline_and_off_pins(tmp_path):
    code, text = grow(tmp_path, LEF)
    assert code == 0
    rects = obstructions(text)
    assert rects["M2"] == [(0.987, 0.987, 2.013, 1.031)]
    assert rects["M4"] == [(1, 1, 2, 1.024)]
    m3 = rects["M3"]
    assert (9.937, 1.987, 10, 3.013) in m3  # clipped at the outline
    pin = (5, 9.963, 5.018, 10)
    assert not any(left < pin[2] and right > pin[0] and bottom < pin[3] and top > pin[1]
                   for left, bottom, right, top in m3)  # the pin stays open
    assert (4.969, 4.987, 5.031, 9.963) in m3 or any(top == 9.963 for _, _, _, top in m3)
    assert "RECT 5 9.963 5.018 10 ;" in text


def test_polygon_stops_the_script(tmp_path):
    code, _ = grow(tmp_path, LEF.replace("     RECT 1 1 2 1.018 ;", "     POLYGON 1 1 2 1 2 2 1 2 ;"))
    assert code != 0


def test_missing_layer_stops_the_script(tmp_path):
    code, _ = grow(tmp_path, LEF, layers=("M2", "M5"))
    assert code != 0


def test_obstruction_over_a_pin_stays(tmp_path):
    code, text = grow(tmp_path, LEF.replace("     RECT 4.982 5 5 9.963 ;", "     RECT 4.9 5 5.1 10 ;"))
    assert code == 0
    assert (4.887, 4.987, 5.113, 10) in obstructions(text)["M3"]
