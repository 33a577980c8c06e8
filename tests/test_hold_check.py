# ===========================================================================
# test_hold_check.py -- hold margins on an excerpt of a routed run
# ===========================================================================

import importlib.util
import json
import re
import subprocess
import sys
from pathlib import Path

# The case files are excerpts of full run 14, seed 1, with the netlist cut
# down to the cells and ports that the excerpt names.
ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "hold_check.py"
CASES = ROOT / "tests" / "cases" / "hold"
REPORT = CASES / "hold_check.report.json"
NETLIST = CASES / "hold_check.routed.json"
MARKER = CASES / "hold_check.marker.txt"
DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")


def run_check(report=REPORT, netlist=NETLIST, marker=MARKER):
    command = [sys.executable, str(CHECK), str(report), str(netlist)]
    command += ["--marker", str(marker)] if marker is not None else ["--no-marker"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def edited_report(tmp_path, change):
    report = json.loads(REPORT.read_text())
    change(report)
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    return path


def endpoint(report, cell):
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["cell"] == cell:
                return net, sink
    raise KeyError(cell)


# ===========================================================================
# Verdicts
# ===========================================================================

def test_pass():
    code, output = run_check()
    assert code == 0, output
    assert "hold_check: PASS" in output
    assert "endpoints checked: 6, below zero: 0, without an arrival: 0" in output
    assert "u_capture_core.buffer_write_data_TRELLIS_FF_Q_53.M" in output
    assert "crossing, synchronizer" in output
    assert "not a register input (pad side of an input gearbox)" in output
    assert "not timed, constant or undriven" in output


def test_margin_figures():
    # 0.5 x 1.741 - 0.232 - 0.45
    code, output = run_check()
    assert code == 0, output
    assert "   1.741   0.189  same clock" in output
    assert "marker window, seed summary" in output


def test_endpoint_below_requirement(tmp_path):
    def shorten(report):
        endpoint(report, "u_capture_core.buffer_write_data_TRELLIS_FF_Q_53")[1]["delay"] = [0.45, 0.516]
    code, output = run_check(edited_report(tmp_path, shorten))
    assert code == 1, output
    assert "below zero: 1" in output
    assert "  -0.457  same clock" in output
    assert "hold_check: FAIL" in output


def test_falling_launch_gets_half_period(tmp_path):
    # 0.5 x 0.45 + 4.069 - 0.232 - 0.45 with the launch on the falling edge
    def shorten(report):
        endpoint(report, "u_tx_output.lanes.core_sampler.fall_sync_TRELLIS_FF_Q")[1]["delay"] = [0.45, 0.516]
    code, output = run_check(edited_report(tmp_path, shorten))
    assert code == 0, output
    assert "   0.450   3.612  same clock" in output


def test_crossing_has_no_verdict(tmp_path):
    def retime(report):
        net, sink = endpoint(report, "u_capture_core.buffer_write_data_TRELLIS_FF_Q_53")
        net["event"] = "posedge $glbnet$clk_dacb"
        sink["delay"] = [0.45, 0.516]
    code, output = run_check(edited_report(tmp_path, retime))
    assert code == 0, output
    assert "endpoints checked: 5, below zero: 0" in output
    assert "clk_dacb             clk_core                     1       -    0.450       -  crossing" in output


def test_arrival_without_clock_to_output(tmp_path):
    # A min arrival below the launching flip-flop's 0.328 ns clock-to-output
    # means the figure starts at the driver pin, not the clock edge.
    def shorten(report):
        endpoint(report, "u_capture_core.buffer_write_data_TRELLIS_FF_Q_53")[1]["delay"] = [0.2, 0.266]
    code, output = run_check(edited_report(tmp_path, shorten))
    assert code == 1, output
    assert ("FAIL min arrival 0.200 ns at u_capture_core.buffer_write_data_TRELLIS_FF_Q_53.M is below "
            "the 0.328 ns clock-to-output of its TRELLIS_FF launch") in output


def test_driver_missing_from_netlist(tmp_path):
    code, output = run_check(netlist=edited_netlist(
        tmp_path, lambda cells: cells.pop("u_capture_core.reference_TRELLIS_FF_Q_16")))
    assert code == 1, output
    assert "FAIL net driver u_capture_core.reference_TRELLIS_FF_Q_16 is not in the routed netlist" in output


def edited_netlist(tmp_path, change):
    netlist = json.loads(NETLIST.read_text())
    change(netlist["modules"]["top"]["cells"])
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(netlist))
    return path


def add_ram(address_source):
    # A distributed RAM whose write address bit 3 passes through its RAMW cell
    def change(cells):
        cells["fifo.write_address_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "port_directions": {"Q": "output"},
                                                    "connections": {"Q": [900001]}}
        cells["fifo$RAMW_SLICE"] = {"type": "TRELLIS_RAMW", "port_directions": {"A0": "input", "WADO3": "output"},
                                    "connections": {"A0": address_source, "WADO3": [900002]}}
        cells["fifo$DPRAM_COMB0"] = {"type": "TRELLIS_COMB", "port_directions": {"WAD3": "input"},
                                     "connections": {"WAD3": [900002]}}
    return change


def test_register_input_without_arrival(tmp_path):
    code, output = run_check(netlist=edited_netlist(tmp_path, add_ram([900001])))
    assert code == 1, output
    assert "no arrival in the report, no bound" in output
    assert "fifo$DPRAM_COMB0.WAD3 from TRELLIS_FF.Q" in output
    assert "below zero: 0, without an arrival: 1" in output


def test_constant_through_ramw(tmp_path):
    ground = json.loads(NETLIST.read_text())["modules"]["top"]["cells"]["$PACKER_GND"]["connections"]["F"]
    code, output = run_check(netlist=edited_netlist(tmp_path, add_ram(ground)))
    assert code == 0, output
    assert "     2       0        -       -  not timed, constant or undriven" in output


def test_pll_lock_is_listed(tmp_path):
    def add_lock(cells):
        cells["u_clocks.dacb_pll"] = {"type": "EHXPLLL", "port_directions": {"LOCK": "output"},
                                      "connections": {"LOCK": [900002]}}
        cells["pa_enable_meta_TRELLIS_FF_Q"]["port_directions"]["LSR"] = "input"
        cells["pa_enable_meta_TRELLIS_FF_Q"]["connections"]["LSR"] = [900002]
    code, output = run_check(netlist=edited_netlist(tmp_path, add_lock))
    assert code == 0, output
    assert "not timed, PLL lock (synchronizer)" in output


def test_marker_load_left_out(tmp_path):
    sampler = "u_tx_output.lanes.core_sampler.rise_meta_TRELLIS_FF_Q"

    def add_pll(cells):
        cells["u_clocks.core_pll"] = {"type": "EHXPLLL", "port_directions": {"CLKOS": "output"},
                                      "connections": {"CLKOS": cells[sampler]["connections"]["M"]}}
    marker = tmp_path / "marker.txt"
    marker.write_text("".join(line + "\n" for line in MARKER.read_text().splitlines() if sampler not in line))
    code, output = run_check(netlist=edited_netlist(tmp_path, add_pll), marker=marker)
    assert code == 1, output
    assert f"{sampler}.M from EHXPLLL.CLKOS" in output


def test_marker_listed_without_verdict(tmp_path):
    # The seed summary judges the marker window; here a sampler is listed only
    marker = tmp_path / "marker.txt"
    marker.write_text("phase u_clocks.core_pll 3.561 2.035\n" + "".join(
        line + " 0.634\n" for line in MARKER.read_text().splitlines()))
    code, output = run_check(marker=marker)
    assert code == 0, output
    assert "   0.715       -  marker window, seed summary" in output


# ===========================================================================
# Evidence that cannot be used
# ===========================================================================

def test_missing_net_timings(tmp_path):
    code, output = run_check(edited_report(tmp_path, lambda report: report.pop("detailed_net_timings")))
    assert code == 1, output
    assert "FAIL report has no detailed_net_timings" in output


def test_missing_fmax(tmp_path):
    code, output = run_check(edited_report(tmp_path, lambda report: report.pop("fmax")))
    assert code == 1, output
    assert "FAIL report has no fmax table" in output


def test_unparsed_delay(tmp_path):
    def damage(report):
        endpoint(report, "pa_enable_meta_TRELLIS_FF_Q")[1]["delay"] = [1.7]
    code, output = run_check(edited_report(tmp_path, damage))
    assert code == 1, output
    assert "FAIL unparsed endpoint on net pa_enable[0]" in output


def test_unparsed_event(tmp_path):
    def damage(report):
        endpoint(report, "pa_enable_meta_TRELLIS_FF_Q")[0]["event"] = "posedge clk_bus"
    code, output = run_check(edited_report(tmp_path, damage))
    assert code == 1, output
    assert "FAIL unparsed clock event 'posedge clk_bus'" in output


def test_unknown_clock(tmp_path):
    def damage(report):
        endpoint(report, "pa_enable_meta_TRELLIS_FF_Q")[0]["event"] = "posedge $glbnet$clk_spare"
    code, output = run_check(edited_report(tmp_path, damage))
    assert code == 1, output
    assert "clock 'clk_spare' is not in the clock plan" in output


def test_unclassified_port(tmp_path):
    def damage(report):
        endpoint(report, "pa_enable_meta_TRELLIS_FF_Q")[1]["port"] = "CLK"
    code, output = run_check(edited_report(tmp_path, damage))
    assert code == 1, output
    assert "FAIL cannot classify endpoint port CLK of a TRELLIS_FF" in output


def test_cell_missing_from_netlist(tmp_path):
    code, output = run_check(netlist=edited_netlist(tmp_path, lambda cells: cells.pop("pa_enable_meta_TRELLIS_FF_Q")))
    assert code == 1, output
    assert "is not in the routed netlist" in output


def test_unparsed_marker_line(tmp_path):
    marker = tmp_path / "marker.txt"
    marker.write_text(MARKER.read_text() + "u_tx_output.lanes.core_sampler.rise_meta_TRELLIS_FF_Q M clk_core 1.2 ns\n")
    code, output = run_check(marker=marker)
    assert code == 1, output
    assert "FAIL unparsed marker line" in output


def test_nothing_checked(tmp_path):
    def keep_crossing(report):
        report["detailed_net_timings"] = [net for net in report["detailed_net_timings"] if net["net"] == "pa_enable[0]"]
    code, output = run_check(edited_report(tmp_path, keep_crossing), marker=None)
    assert code == 1, output
    assert "FAIL no endpoint was checked" in output


def test_marker_required():
    result = subprocess.run([sys.executable, str(CHECK), str(REPORT), str(NETLIST)],
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 2, result.stdout + result.stderr


def test_unreadable_report(tmp_path):
    path = tmp_path / "report.json"
    path.write_text("{")
    code, output = run_check(report=path)
    assert code == 2, output


# ===========================================================================
# Hold figures against the installed speed data
# ===========================================================================

def test_hold_figures_match_speed_data():
    assert DATABASE.exists(), f"{DATABASE} is required"
    spec = importlib.util.spec_from_file_location("hold_check", CHECK)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    cells = json.loads(DATABASE.read_text())

    def largest(prefixes, pins):
        pattern = re.compile(f"(?:{pins})$")
        return max(entry["hold"][2] for name, entries in cells.items() if name.startswith(prefixes)
                   for entry in entries
                   if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str)
                   and pattern.match(entry["pin"])) / 1000.0

    # nextpnr port, database cells and the database pins it stands for
    ports = [
        ("TRELLIS_FF", "DI", ("SLOGICB", "SCCU2C"), r"DI[01]"),
        ("TRELLIS_FF", "M", ("SLOGICB",), r"M[01]"),
        ("TRELLIS_FF", "CE", ("SLOGICB", "SCCU2C"), r"CE"),
        ("TRELLIS_FF", "LSR", ("SLOGICB", "SCCU2C"), r"LSR"),
        ("TRELLIS_COMB", "WAD0", ("SDPRAME",), r"WAD0"),
        ("TRELLIS_COMB", "WAD1", ("SDPRAME",), r"WAD1"),
        ("TRELLIS_COMB", "WAD2", ("SDPRAME",), r"WAD2"),
        ("TRELLIS_COMB", "WAD3", ("SDPRAME",), r"WAD3"),
        ("TRELLIS_COMB", "WD1", ("SDPRAME",), r"WD[01]"),
        ("TRELLIS_COMB", "WRE", ("SDPRAME",), r"WRE"),
        ("DP16KD", "ADA9", ("DP16KD",), r"ADA\d+"),
        ("DP16KD", "ADB3", ("DP16KD",), r"ADB\d+"),
        ("DP16KD", "CEA", ("DP16KD",), r"CEA"),
        ("DP16KD", "CEB", ("DP16KD",), r"CEB"),
        ("DP16KD", "CSA1", ("DP16KD",), r"CSA\d"),
        ("DP16KD", "CSB2", ("DP16KD",), r"CSB\d"),
        ("DP16KD", "DIA17", ("DP16KD",), r"DIA\d+"),
        ("DP16KD", "DIB0", ("DP16KD",), r"DIB\d+"),
        ("DP16KD", "WEA", ("DP16KD",), r"WEA"),
        ("DP16KD", "WEB", ("DP16KD",), r"WEB"),
        ("DP16KD", "RSTB", ("DP16KD",), r"RST[AB]|OCE[AB]"),
        ("MULT18X18D", "A7", ("MULT18X18D",), r"A|B"),
        ("MULT18X18D", "SIGNEDB", ("MULT18X18D",), r"SIGNED[AB]"),
        ("MULT18X18D", "CE0", ("MULT18X18D",), r"CE\d"),
        ("MULT18X18D", "RST0", ("MULT18X18D",), r"RST\d"),
        ("IOLOGIC", "CE", ("IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG", "IOLOGIC:MODE=IREG"), r"CE"),
        ("IOLOGIC", "TXDATA0", ("IOLOGIC:MODE=OREG", "IOLOGIC:MODE=ODDRX"), r"TXDATA\d"),
    ]
    for cell, port, prefixes, pins in ports:
        assert module.classify(cell, port) == largest(prefixes, pins), (cell, port)


def test_clock_to_output_figures_match_speed_data():
    assert DATABASE.exists(), f"{DATABASE} is required"
    spec = importlib.util.spec_from_file_location("hold_check", CHECK)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    cells = json.loads(DATABASE.read_text())

    def smallest(prefixes, clocks):
        return min(entry["rising"][0] for name, entries in cells.items() if name.startswith(prefixes)
                   for entry in entries
                   if entry.get("type") == "IOPath" and entry["from_pin"] in clocks) / 1000.0

    assert module.CLOCK_TO_OUTPUT_NS["TRELLIS_FF"] == smallest(("SLOGICB",), ("CLK",))
    assert module.CLOCK_TO_OUTPUT_NS["DP16KD"] == smallest(("DP16KD",), ("CLKA", "CLKB"))
    assert module.CLOCK_TO_OUTPUT_NS["MULT18X18D"] == smallest(("MULT18X18D",), ("CLK0", "CLK1", "CLK2", "CLK3"))
