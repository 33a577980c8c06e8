# ------------------------------------------------------------------------------
# test_utilization_check.py
# Device utilisation check on report excerpts
# ------------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "utilization_check.py"
CASES = ROOT / "tests" / "cases" / "utilization"


def run_check(log):
    result = subprocess.run([sys.executable, str(CHECK), str(log)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_design_that_fits_passes():
    code, output = run_check(CASES / "fits.log")
    assert code == 0, output
    assert "MULT18X18D" in output and "128 / 156" in output


@pytest.mark.parametrize("name, message", [
    ("over_capacity", "MULT18X18D over capacity"),
    ("missing_row", "DP16KD missing"),
    ("unparsed_line", "unparsed utilisation line"),
    ("no_section", "no device utilisation section"),
])
def test_bad_report_fails(name, message):
    code, output = run_check(CASES / f"{name}.log")
    assert code != 0
    assert message in output


def test_missing_log_fails(tmp_path):
    code, output = run_check(tmp_path / "absent.log")
    assert code != 0
