# ===========================================================================
# test_timing_check.py -- timing verdict on log excerpts and small designs
# ===========================================================================

import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "timing_check.py"
CASES = ROOT / "tests" / "cases" / "hold"

# Clocks of the pin file that clock no timed register, and the ADC clock
# pin, whose figure nextpnr reports under the pad net instead of clk_obs
RELEASE_ARGS = ["--no-paths", "ref_clk_p", "--no-paths", "bb_clk_p", "--no-paths", "osc_25m",
                "--no-paths", "clk_tx_edge_left", "--no-paths", "clk_tx_edge_right",
                "--alias", "adc_clk=clk_obs"]


def run_check(log, report=None, args=RELEASE_ARGS):
    command = [sys.executable, str(CHECK), str(log)]
    if report is not None:
        command.append(str(report))
    result = subprocess.run(command + list(args), capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def problems(output):
    return [line for line in output.splitlines() if line.startswith("FAIL ")]


def edited(tmp_path, name, old, new):
    text = (CASES / name).read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new))
    return path


# ===========================================================================
# Log excerpts
# ===========================================================================

def test_pass():
    code, output = run_check(CASES / "pass.log", CASES / "pass.report.json")
    assert code == 0, output
    assert "timing_check: PASS" in output
    assert "clk_bus                      125.00    126.10   PASS     0  pass" in output
    assert "clk_obs                       61.44    768.64   PASS     0  pass" in output
    assert "hold violations after routing: 0" in output


def test_setup_fail():
    code, output = run_check(CASES / "setup_fail.log", CASES / "setup_fail.report.json")
    assert code == 1, output
    assert "FAIL clk_bus misses setup, 122.44 MHz at 125.00 MHz" in output
    assert len(problems(output)) == 1, output


def test_placement_estimates_are_ignored():
    # pass.log has clk_core and clk_bus failing after placement.
    text = (CASES / "pass.log").read_text()
    assert "84.01 MHz (FAIL at 122.88 MHz)" in text
    code, output = run_check(CASES / "pass.log", CASES / "pass.report.json")
    assert code == 0, output


def test_hold_fail():
    code, output = run_check(CASES / "hold_fail.log", CASES / "pass.report.json")
    assert code == 1, output
    assert "FAIL 2 hold violations after routing" in output
    assert "clk_core                     122.88    128.34   PASS     1  fail" in output
    assert "clk_bus                      125.00    126.10   PASS     1  fail" in output


def test_hold_fail_as_warning(tmp_path):
    log = edited(tmp_path, "hold_fail.log", "ERROR: Hold/min time violation", "Warning: Hold/min time violation")
    code, output = run_check(log, CASES / "pass.report.json")
    assert code == 1, output
    assert "FAIL 2 hold violations after routing" in output


def test_truncated():
    code, output = run_check(CASES / "truncated.log", CASES / "pass.report.json")
    assert code == 1, output
    assert "so it is incomplete" in output
    assert "FAIL clk_core has no Max frequency line after routing" in output
    assert "FAIL clk_bus has no Max frequency line after routing" in output


def test_not_routed(tmp_path):
    log = edited(tmp_path, "pass.log", "Info: Router1 time 2794.26s\n", "")
    code, output = run_check(log, CASES / "pass.report.json")
    assert code == 1, output
    assert "routing did not complete" in output


def test_unparsed_clock_line(tmp_path):
    log = edited(tmp_path, "pass.log", "'$glbnet$clk_link': 176.87 MHz (PASS", "'$glbnet$clk_link': 176.87MHz (PASS")
    code, output = run_check(log, CASES / "pass.report.json")
    assert code == 1, output
    assert "unparsed line: Info: Max frequency for clock" in output


def test_unparsed_hold_line(tmp_path):
    log = edited(tmp_path, "pass.log", "Info: Slack histogram:\n",
                 "Info: 3 hold violations found\nInfo: Slack histogram:\n")
    code, output = run_check(log, CASES / "pass.report.json")
    assert code == 1, output
    assert "unparsed line: Info: 3 hold violations found" in output


def test_ignored_constraint(tmp_path):
    log = edited(tmp_path, "pass.log", "Info: Generating derived timing constraints...\n",
                 "Warning: net 'clk_spare' does not exist in design, ignoring clock constraint\n"
                 "Info: Generating derived timing constraints...\n")
    code, output = run_check(log, CASES / "pass.report.json")
    assert code == 1, output
    assert "a clock constraint was ignored" in output


def test_unconstrained_clock(tmp_path):
    log = edited(tmp_path, "pass.log", "Info: constraining clock net 'clk_dacb' to 122.88 MHz\n", "")
    code, output = run_check(log, CASES / "pass.report.json")
    assert code == 1, output
    assert "clock clk_dacb is in the timing report without a constraint" in output


def test_constrained_clock_without_figure():
    args = [arg for arg in RELEASE_ARGS if arg not in ("--alias", "adc_clk=clk_obs")]
    code, output = run_check(CASES / "pass.log", CASES / "pass.report.json", args)
    assert code == 1, output
    assert "FAIL clk_obs has no Max frequency line after routing" in output


def test_no_paths_clock_not_listed():
    code, output = run_check(CASES / "pass.log", CASES / "pass.report.json", RELEASE_ARGS[2:])
    assert code == 1, output
    assert "FAIL ref_clk_p has no Max frequency line after routing" in output


def test_no_paths_clock_that_times_registers():
    code, output = run_check(CASES / "pass.log", CASES / "pass.report.json",
                             RELEASE_ARGS + ["--no-paths", "clk_core"])
    assert code == 1, output
    assert "clk_core is listed as having no paths but times registers" in output


def test_missing_log(tmp_path):
    code, output = run_check(tmp_path / "absent.log", CASES / "pass.report.json")
    assert code == 2, output


# ===========================================================================
# Evidence of the hold analysis
# ===========================================================================

def test_no_report():
    code, output = run_check(CASES / "pass.log")
    assert code == 1, output
    assert "hold analysis is not shown to have run" in output


def test_setup_only_report():
    code, output = run_check(CASES / "pass.log", CASES / "setup_only.report.json")
    assert code == 1, output
    assert "so the hold analysis did not run" in output


def test_report_with_equal_arrivals(tmp_path):
    report = json.loads((CASES / "pass.report.json").read_text())
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            endpoint["delay"][0] = endpoint["delay"][1]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    code, output = run_check(CASES / "pass.log", path)
    assert code == 1, output
    assert "no clocked endpoint has its min arrival below its max" in output


def test_report_without_net_timings(tmp_path):
    report = json.loads((CASES / "pass.report.json").read_text())
    del report["detailed_net_timings"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    code, output = run_check(CASES / "pass.log", path)
    assert code == 1, output
    assert "report has no detailed_net_timings" in output


def test_report_from_another_run():
    code, output = run_check(CASES / "pass.log", CASES / "setup_fail.report.json")
    assert code == 1, output
    assert "report and log disagree on $glbnet$clk_bus" in output


def test_unreadable_report(tmp_path):
    path = tmp_path / "report.json"
    path.write_text("{")
    code, output = run_check(CASES / "pass.log", path)
    assert code == 2, output


# ===========================================================================
# Routed test designs
# ===========================================================================

def place_and_route(tmp_path, design, lpf, extra=()):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} is required"
    netlist = tmp_path / f"{design}.json"
    log = tmp_path / f"{design}.log"
    report = tmp_path / f"{design}.report.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES / design}.v; "
                    f"synth_ecp5 -top {design} -json {netlist}"], check=True, timeout=300)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", str(netlist), "--lpf", str(CASES / lpf), "--seed", "1",
                             "--placer", "static", "--report", str(report), "--detailed-timing-report",
                             "--log", str(log), *extra], capture_output=True, timeout=600)
    return result.returncode, log, report


def test_design_hold_fail(tmp_path):
    status, log, report = place_and_route(tmp_path, "hold_fail", "two_clocks.lpf")
    assert status != 0
    code, output = run_check(log, report, [])
    assert code == 1, output
    assert "FAIL 1 hold violations after routing" in output
    assert "clk_late                     100.00" in output
    assert len(problems(output)) == 1, output


def test_design_hold_fail_allowed(tmp_path):
    # --timing-allow-fail turns the violation into a warning and exit status 0.
    status, log, report = place_and_route(tmp_path, "hold_fail", "two_clocks.lpf", ["--timing-allow-fail"])
    assert status == 0
    assert "Warning: Hold/min time violation for path" in log.read_text()
    code, output = run_check(log, report, [])
    assert code == 1, output
    assert "FAIL 1 hold violations after routing" in output


def test_design_hold_clean(tmp_path):
    status, log, report = place_and_route(tmp_path, "hold_clean", "one_clock.lpf")
    assert status == 0
    code, output = run_check(log, report, [])
    assert code == 0, output
    assert "hold violations after routing: 0" in output


def test_design_hold_blind(tmp_path):
    # Known limit of nextpnr 0.11.1: this capture clock is late, but the
    # check passes it. A nextpnr that sees the violation fails this test.
    status, log, report = place_and_route(tmp_path, "hold_blind", "two_clocks.lpf")
    assert status == 0
    assert "Clock to clock delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge clk_late" in log.read_text()
    code, output = run_check(log, report, [])
    assert code == 0, output
