# Timing report and crossing checks on the probe cases
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "timing"


def clock_report(log, report="clean.report.json", table="crossings.csv", setup_log=None):
    command = [sys.executable, str(ROOT / "scripts" / "clock_report.py"), str(CASES / report), str(CASES / log),
               "--crossings", str(CASES / table)]
    if setup_log:
        command += ["--setup-log", str(CASES / setup_log)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def crossings(netlist, table="crossing_probe.csv"):
    command = [sys.executable, str(ROOT / "scripts" / "crossings.py"), str(CASES / netlist),
               "--top", "crossing_probe", "--table", str(CASES / table)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_probe_passes():
    status, output = clock_report("clean.log")
    assert status == 0, output
    assert "every clock constrained and met" in output


def test_hold_violation_fails():
    status, output = clock_report("hold.log", report="hold.report.json")
    assert status == 1
    assert "FAIL hold violation reported" in output


def test_missing_fmax_line_fails():
    status, output = clock_report("missing_fmax.log")
    assert status == 1
    assert "FAIL fast_clk: the routed log has no Fmax line" in output


def test_unparsed_line_fails():
    status, output = clock_report("unparsed.log")
    assert status == 1
    assert "FAIL unparsed line" in output and "was not computed" in output


def test_unlisted_crossing_fails(tmp_path):
    table = (CASES / "crossings.csv").read_text().splitlines()
    reduced = tmp_path / "reduced.csv"
    reduced.write_text("\n".join(line for line in table if not line.startswith("fast_clk,main_clk")) + "\n")
    status, output = clock_report("clean.log", table=str(reduced))
    assert status == 1
    assert "FAIL fast_clk -> main_clk into (top) is not in the crossing table" in output


def test_separate_route_passes():
    status, output = clock_report("separate.log", report="separate.report.json", setup_log="separate_place.log")
    assert status == 0, output


def test_separate_route_without_constraints_fails():
    status, output = clock_report("lost.log", report="lost.report.json", setup_log="separate_place.log")
    assert status == 1
    assert "FAIL main_clk: timed at 12.00 MHz, constrained to 100.00 MHz" in output


def test_separate_route_without_setup_log_fails():
    status, output = clock_report("separate.log", report="separate.report.json")
    assert status == 1
    assert "clock has no constraint" in output


def test_missing_log_cannot_run():
    status, output = clock_report("absent.log")
    assert status == 2
    assert "cannot run" in output


def test_synchronized_netlist_passes():
    status, output = crossings("crossing_clean.json")
    assert status == 0, output


def test_unsynchronized_crossing_fails():
    status, output = crossings("crossing_direct.json")
    assert status == 1
    assert "FAIL clk_a -> clk_b into (top)" in output
