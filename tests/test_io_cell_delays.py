# I/O cell figures of the interface budgets
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "io_cells"
SCRIPT = ROOT / "scripts" / "io_cell_delays.py"

# Figures as doc/io_timing.rst uses them, in ns
BUDGET = {
    "iddrx1f_setup_hold": {"setup": (0.305, 0.305), "hold": (0.197, 0.197)},
    "iddrx2f_setup_hold": {"setup": (0.284, 0.284), "hold": (0.098, 0.098)},
    "oddrx1f_clock_to_pad_driver": {"delay": (0.739, 0.743)},
    "lvcmos25_output": {"delay": (1.736, 1.766)},
    "lvcmos25_input": {"delay": (0.826, 0.876)},
    "lvds_output": {"delay": (0.957, 0.959)},
    "lvds_input": {"delay": (0.437, 0.437)},
}


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def test_database_figures_match_the_budget():
    status, output, errors = run("--json")
    assert status == 0, errors
    figures = json.loads(output)
    for name, values in BUDGET.items():
        for kind, expected in values.items():
            assert tuple(figures[name][kind]) == expected, (name, kind)


def test_missing_cell_fails():
    status, _, errors = run("--cells", str(CASES / "missing_cell.json"))
    assert status == 2
    assert "FAIL no cell IOLOGIC:MODE=IDDRX2F" in errors


def test_wrong_corner_count_fails():
    status, _, errors = run("--cells", str(CASES / "two_corners.json"))
    assert status == 2
    assert "expected three corner values" in errors


def test_missing_database_fails():
    status, _, errors = run("--cells", str(CASES / "absent.json"))
    assert status == 2
    assert "FAIL" in errors
