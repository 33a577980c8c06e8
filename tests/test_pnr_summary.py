# ------------------------------------------------------------------------------
# test_pnr_summary.py
# Seed summary on a typed log with bad crossings
# ------------------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMMARY = ROOT / "scripts" / "pnr_summary.py"
CASES = ROOT / "tests" / "cases" / "pnr_summary"


def run_summary(*seeds):
    result = subprocess.run([sys.executable, str(SUMMARY), str(CASES), *seeds],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_crossings_against_bounds():
    code, output = run_summary("1")
    assert code != 0
    assert "clk_link to clk_core" in output and "2.13" in output
    assert "crossing clk_core to clk_dacb 8.50 ns exceeds 8.1 ns" in output
    assert "crossing clk_dacb to clk_bus is not listed" in output
    assert "crossing clk_link to clk_core" not in output.split("FAIL", 1)[1]


def test_seed_without_results_fails():
    code, output = run_summary("1", "7")
    assert code != 0
    assert "seed 7: no routed result" in output
