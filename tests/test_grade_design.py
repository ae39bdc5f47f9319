"""The design description of a speed grade."""
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "grade_design.py"


def run(tmp_path, *extra):
    out = tmp_path / "design.json"
    result = subprocess.run([sys.executable, str(SCRIPT), "--design", str(ROOT / "design.json"),
                             "--out", str(out), *extra],
                            capture_output=True, text=True)
    return result, out


def test_grade_period_sets_only_that_clock(tmp_path):
    result, out = run(tmp_path, "--clock", "clk", "--period-ns", "0.9375")
    assert result.returncode == 0, result.stderr
    design = json.loads(out.read_text())
    original = json.loads((ROOT / "design.json").read_text())
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    assert clocks["clk"]["period_ns"] == 0.9375
    assert clocks["clk"]["target_ns"] == 0.9375
    assert clocks["tck"] == {clock["port"]: clock for clock in original["clocks"]}["tck"]
    design["clocks"] = original["clocks"]
    assert design == original


@pytest.mark.parametrize("extra", [("--clock", "no_such_clock", "--period-ns", "1.0"),
                                   ("--clock", "clk", "--period-ns", "0"),
                                   ("--clock", "clk"),
                                   ("--period-ns", "1.0")])
def test_bad_grade_arguments_fail(tmp_path, extra):
    result, out = run(tmp_path, *extra)
    assert result.returncode != 0
    assert not out.exists()
