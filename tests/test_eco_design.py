"""The design description of the ECO's copy, and of the copy at another speed grade."""
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_design.py"


def run(tmp_path, *extra):
    out = tmp_path / "design.json"
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(ROOT / "design.json"),
                             "--prefix", "build/copy", "--out", str(out), *extra],
                            capture_output=True, text=True)
    return result, out


def test_paths_move_and_clocks_stay(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    design = json.loads(out.read_text())
    original = json.loads((ROOT / "design.json").read_text())
    assert all(path.startswith("build/copy/rtl/") for path in design["files"])
    assert all(path.startswith("build/copy/tb/") for path in design["bench"]["files"])
    assert design["clocks"] == original["clocks"]


def test_grade_period_sets_only_that_clock(tmp_path):
    result, out = run(tmp_path, "--clock", "clk", "--period-ns", "0.9375")
    assert result.returncode == 0, result.stderr
    clocks = {clock["port"]: clock for clock in json.loads(out.read_text())["clocks"]}
    assert clocks["clk"]["period_ns"] == 0.9375
    assert clocks["clk"]["target_ns"] == 0.9375
    assert clocks["tck"]["period_ns"] == 40.0


@pytest.mark.parametrize("extra", [("--clock", "no_such_clock", "--period-ns", "1.0"),
                                   ("--clock", "clk"),
                                   ("--period-ns", "1.0")])
def test_bad_grade_arguments_fail(tmp_path, extra):
    result, out = run(tmp_path, *extra)
    assert result.returncode != 0
    assert not out.exists()
