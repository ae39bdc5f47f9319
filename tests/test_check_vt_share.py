import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_vt_share.py"
CASES = ROOT / "tests" / "cases" / "vt"


def run(netlist, limit):
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--limit-pct", str(limit)],
                          capture_output=True, text=True)


def test_share_over_limit_fails():
    result = run(CASES / "slvt_heavy.v", 32)
    assert result.returncode == 1
    assert "SLVT 2 (66.7%)" in result.stdout


def test_share_within_limit_passes():
    result = run(CASES / "mixed.v", 34)
    assert result.returncode == 0
    assert "SLVT 1 (33.3%)" in result.stdout


def test_share_just_over_limit_fails():
    assert run(CASES / "mixed.v", 32).returncode == 1
