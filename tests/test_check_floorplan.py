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


def test_outline_other_than_frozen_fails(tmp_path):
    config = (CASES / "config.mk").read_text().replace("165.564 215.190", "165.564 214.920")
    path = tmp_path / "config.mk"
    path.write_text(config)
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(CASES / "good.def"), "--config", str(path),
        "--chains", str(CASES / "chains.txt"), "--swap-report", str(CASES / "scan_swap.txt"),
        "--lef", *map(str, LEF), "--no-supply",
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "frozen outline 165.564 x 214.920 um" in result.stdout


def test_final_layout_has_its_own_band_and_leaves_fill_out(tmp_path):
    layout = (CASES / "good.def").read_text()
    count = int(layout.split("\nCOMPONENTS ")[1].split()[0])
    fill = "".join(f"    - fill_{index} FILLER_ASAP7_75t_R + PLACED ( 2160 {2160 + 270 * index} ) N ;\n"
                   for index in range(2000))
    layout = layout.replace(f"\nCOMPONENTS {count} ;\n", f"\nCOMPONENTS {count + 2000} ;\n{fill}", 1)
    layout_path = tmp_path / "final.def"
    layout_path.write_text(layout)
    config = (CASES / "config.mk").read_text().replace("FINAL_UTIL_BAND = 20 54", "FINAL_UTIL_BAND = 40 54")
    config_path = tmp_path / "config.mk"
    config_path.write_text(config)
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(layout_path), "--config", str(config_path),
        "--chains", str(CASES / "chains.txt"), "--swap-report", str(CASES / "scan_swap.txt"),
        "--lef", *map(str, LEF), "--no-supply",
    ]
    placed = subprocess.run(command, capture_output=True, text=True)
    final = subprocess.run(command + ["--final"], capture_output=True, text=True)
    assert placed.returncode == 0, placed.stdout
    assert "utilization 30.7%" in placed.stdout
    assert final.returncode == 1
    assert "utilization 30.7% outside 40 to 54%" in final.stdout
