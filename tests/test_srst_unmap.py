# Choice of the flip-flops whose synchronous reset becomes logic
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "srst"


def run(tmp_path, dump, keep):
    script = tmp_path / "unmap.ys"
    selection = tmp_path / "unmap.sel"
    command = [sys.executable, str(ROOT / "scripts" / "srst_unmap.py"), str(dump), str(script), str(selection),
               "--module", "top", "--keep-at-least", str(keep)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, script, selection


def test_small_groups_are_unmapped(tmp_path):
    result, script, selection = run(tmp_path, CASES / "cells.il", 3)
    assert result.returncode == 0, result.stdout + result.stderr
    # rst drives three flip-flops and keeps LSR; clear drives two, once
    # active low and once active high, so these are two groups of one
    assert "5 flip-flops with a synchronous reset in 3 groups" in result.stdout
    assert sorted(selection.read_text().split()) == ["top/$auto$ff.cc:337:slice$4", "top/$auto$ff.cc:337:slice$5"]
    text = script.read_text()
    assert "select -assert-count 2 %" in text
    assert "dffunmap -srst-only %" in text
    assert "select -assert-count 3 t:$_SDFF_* t:$_SDFFE_* t:$_SDFFCE_*" in text


def test_threshold_one_keeps_everything(tmp_path):
    result, script, selection = run(tmp_path, CASES / "cells.il", 1)
    assert result.returncode == 0, result.stdout + result.stderr
    assert selection.read_text() == ""
    assert "select -assert-count 5 t:$_SDFF_*" in script.read_text()


def test_unparsed_line_fails(tmp_path):
    bad = tmp_path / "bad.il"
    bad.write_text((CASES / "cells.il").read_text().replace("connect \\R \\clear", "connect R clear", 1))
    result, _, _ = run(tmp_path, bad, 3)
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_cell_without_reset_port_fails(tmp_path):
    bad = tmp_path / "bad.il"
    text = (CASES / "cells.il").read_text()
    bad.write_text(text.replace("    connect \\R \\rst\n", "", 1))
    result, _, _ = run(tmp_path, bad, 3)
    assert result.returncode != 0
    assert "has no port R" in result.stderr


def test_empty_dump_fails(tmp_path):
    empty = tmp_path / "empty.il"
    empty.write_text("\n")
    result, _, _ = run(tmp_path, empty, 3)
    assert result.returncode != 0
    assert "holds no flip-flop" in result.stderr
