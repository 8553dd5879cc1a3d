import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "check_flow"


def run(tmp_path, routed_lines, pending=""):
    routed = tmp_path / "6_final.checks"
    routed.write_text(routed_lines)
    pending_file = tmp_path / "pending"
    pending_file.write_text(pending)
    return subprocess.run(
        [sys.executable, ROOT / "scripts" / "check_flow.py", "--design", "eru_slice",
         "--pending", pending_file, CASES / "placed.checks", routed],
        capture_output=True, text=True)


def clean():
    return (CASES / "routed.checks").read_text()


def test_clean_reports_pass(tmp_path):
    result = run(tmp_path, clean())
    assert result.returncode == 0, result.stdout


def test_router_violations_fail(tmp_path):
    result = run(tmp_path, clean().replace("drc_violations 0", "drc_violations 12"))
    assert result.returncode == 1
    assert "FAIL     6_final/drc_violations: 12" in result.stdout


def test_negative_hold_fails(tmp_path):
    result = run(tmp_path, clean().replace("hold_wns_ff 0.0", "hold_wns_ff -3.1"))
    assert result.returncode == 1


def test_pending_row_covers_an_item(tmp_path):
    result = run(tmp_path, clean().replace("drc_violations 0", "drc_violations 12"),
                 "eru_slice.flow.drc_violations macro pin access\n")
    assert result.returncode == 0, result.stdout
    assert "PENDING" in result.stdout


def test_unused_pending_row_fails(tmp_path):
    result = run(tmp_path, clean(), "eru_slice.flow.drc_violations macro pin access\n")
    assert result.returncode == 1


def test_missing_item_fails(tmp_path):
    result = run(tmp_path, clean().replace("unrouted_nets 0\n", ""))
    assert result.returncode == 1
    assert "missing" in result.stdout


def test_missing_report_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, ROOT / "scripts" / "check_flow.py", "--design", "eru_slice",
         tmp_path / "absent.checks"], capture_output=True, text=True)
    assert result.returncode == 1
