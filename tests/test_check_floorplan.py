"""The floorplan check passes a small slice DEF and fails each kind of fault in it."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "check_floorplan"


def run_check(def_text, tmp_path):
    path = tmp_path / "slice.def"
    path.write_text(def_text)
    result = subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), str(path),
         "--setup", str(ROOT / "flow" / "eru_slice" / "setup.tcl"), "--lef", str(CASE / "views.lef")],
        capture_output=True, text=True, cwd=ROOT)
    failed = {line.split(":")[0][6:] for line in result.stdout.splitlines() if line.startswith("FAIL  ")}
    return result.returncode, failed


GOOD = (CASE / "good.def").read_text()


def test_good_floorplan_passes(tmp_path):
    assert run_check(GOOD, tmp_path) == (0, set())


@pytest.mark.parametrize("old, new, checks", [
    ("logic3 LOGIC_BLOCK + PLACED ( 40000 74040 )", "logic3 LOGIC_BLOCK + PLACED ( 40000 105000 )", "corridor cells"),
    ("    - LAYER M6 RECT ( 0 101080 ) ( 100000 141080 ) ;\n", "", "corridor m6 blockage"),
    ("    - LAYER M4 RECT ( 0 101080 ) ( 100000 141080 ) ;", "    - LAYER M4 RECT ( 0 101080 ) ( 60000 141080 ) ;",
     "corridor m4 blockage"),
    ("PLACED ( 20000 141038 )", "PLACED ( 99958 92000 )", "pin sides"),
    ("PLACED ( 30000 141038 )", "PLACED ( 70000 141038 )", "pin sides"),
    ("PLACED ( 99958 90000 )", "PLACED ( 99958 120000 )", "pin sides, corridor pins"),
    ("bank2 fakeregfile_128x64 + FIXED ( 28900 540 ) N", "bank2 fakeregfile_128x64 + FIXED ( 28900 540 ) W",
     "macro places"),
    ("bank0 fakeregfile_128x64 + FIXED ( 540 540 ) FN", "bank0 fakeregfile_128x64 + FIXED ( 540 540 ) N",
     "macro places"),
    ("NEW M6 288", "NEW M7 288", "routing layers"),
    ("    - logic8 LOGIC_BLOCK + PLACED ( 79000 540 ) N ;\n", "", "utilization"),
])
def test_fault_fails(tmp_path, old, new, checks):
    assert old in GOOD
    code, failed = run_check(GOOD.replace(old, new), tmp_path)
    assert code == 1
    assert failed == set(checks.split(", "))
