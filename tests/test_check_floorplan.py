import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEF = [PLATFORM / "asap7_tech_1x_201209.lef", PLATFORM / "asap7sc7p5t_28_R_1x_220121a.lef"] + [
    PLATFORM / f"{name}.lef"
    for name in ("fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x128")
]


def run_check(def_file, chains="chains.txt"):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(CASES / def_file),
        "--config", str(CASES / "config.mk"),
        "--chains", str(CASES / chains) if isinstance(chains, str) else str(chains),
        "--swap-report", str(CASES / "scan_swap.txt"),
        "--lef", *map(str, LEF),
        "--no-supply",
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_floorplan_as_designed_passes():
    result = run_check("good.def")
    assert result.returncode == 0, result.stdout
    assert "floorplan check: PASS" in result.stdout


def test_mirrored_bank_and_misplaced_pin_fail():
    result = run_check("bad.def")
    assert result.returncode == 1
    assert "u_put_bank_0 is N, designed FN" in result.stdout
    assert "pin fab_req_valid on the west edge, designed east" in result.stdout


def test_unbalanced_chains_fail(tmp_path):
    chains = (CASES / "chains.txt").read_text().replace("  chain15_flop1 clk\n", "")
    path = tmp_path / "chains.txt"
    path.write_text(chains)
    result = run_check("good.def", path)
    assert result.returncode == 1
    assert "chain lengths 1 to 2" in result.stdout
    assert "1 scan flops in no chain" in result.stdout


def test_chain_ending_on_tck_fails(tmp_path):
    chains = (CASES / "chains.txt").read_text().replace(
        "  chain15_flop1 clk\n",
        "  chain15_flop1 clk\n  scan_lockup_15_0 (lockup clk to tck)\n  chain15_flop2 tck\n")
    path = tmp_path / "chains.txt"
    path.write_text(chains)
    result = run_check("good.def", path)
    assert result.returncode == 1
    assert "chain 15 ends on chain15_flop2 (tck), not on clk" in result.stdout


def test_crossing_without_lockup_fails(tmp_path):
    chains = (CASES / "chains.txt").read_text().replace(
        "  chain3_flop0 clk\n", "  chain3_flop0 clk\n  chain3_tap tck\n")
    path = tmp_path / "chains.txt"
    path.write_text(chains)
    result = run_check("good.def", path)
    assert result.returncode == 1
    assert "chain 3 passes from clk to tck at chain3_tap without a lockup latch" in result.stdout
    assert "chain 3 passes from tck to clk at chain3_flop1 without a lockup latch" in result.stdout
