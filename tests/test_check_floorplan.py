import re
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


def run_check(def_file, chains="chains.txt", config="config.mk"):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--def", str(CASES / def_file),
        "--config", str(CASES / config),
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


# SPARE CELLS
def edited_layout(tmp_path, edit):
    path = tmp_path / "spares.def"
    path.write_text(edit((CASES / "good.def").read_text()))
    return path


def without_instance(layout, name):
    """The layout less one instance and its connections."""
    lines = [line for line in layout.splitlines(keepends=True) if not line.startswith(f"    - {name} ")]
    count = int(layout.split("\nCOMPONENTS ")[1].split()[0])
    text = "".join(lines).replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")
    return re.sub(rf" \( {name} \w+ \)", "", text)


def moved(layout, name, dx, dy):
    start = layout.index(f"    - {name} ")
    line = layout[start:layout.index("\n", start)]
    x, y = (int(value) for value in line.split("( ")[1].split(" )")[0].split())
    return layout.replace(line, line.replace(f"( {x} {y} )", f"( {x + dx} {y + dy} )"))


def test_spare_group_missing_a_cell_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: without_instance(text, "spare_6_11_NOR3xp33_0"))
    result = run_check(path)
    assert result.returncode == 1
    assert "FAIL group spare_6_11 lacks 1 NOR3xp33_ASAP7_75t_R" in result.stdout


def test_spare_input_off_its_tie_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: text.replace(" ( spare_0_0_NAND2xp5_1 B )", ""))
    result = run_check(path)
    assert result.returncode == 1
    assert "spare pin spare_0_0_NAND2xp5_1/B is on no net, not on its group's tie net spare_0_0_tie" in result.stdout


def test_spare_flop_clock_on_the_tree_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: text.replace(" ( spare_10_11_SDFHx1_2 CLK )", "").replace(
        " ( tap_tdo CLK )", " ( tap_tdo CLK ) ( spare_10_11_SDFHx1_2 CLK )"))
    result = run_check(path)
    assert result.returncode == 1
    assert "spare pin spare_10_11_SDFHx1_2/CLK is on net clk, not on its group's tie net spare_10_11_tie" in result.stdout
    assert "spare pin spare_10_11_SDFHx1_2/CLK is on the clock net clk" in result.stdout


def test_tie_net_reaching_another_pin_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: text.replace(" ( chain15_flop1 CLK )", "").replace(
        " ( spare_0_0_XOR2xp5_0 B )", " ( spare_0_0_XOR2xp5_0 B ) ( chain15_flop1 CLK )"))
    result = run_check(path)
    assert result.returncode == 1
    assert "tie net spare_0_0_tie of group spare_0_0 also reaches chain15_flop1/CLK" in result.stdout


def test_spare_flop_on_a_chain_fails(tmp_path):
    chains = (CASES / "chains.txt").read_text().replace(
        "  chain15_flop1 clk\n", "  chain15_flop1 clk\n  spare_6_11_SDFHx1_0 clk\n")
    path = tmp_path / "chains.txt"
    path.write_text(chains)
    result = run_check("good.def", path)
    assert result.returncode == 1
    assert "spare spare_6_11_SDFHx1_0 stands in scan chain 15" in result.stdout


def test_spare_far_from_its_grid_point_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: moved(text, "spare_10_11_XOR2xp5_0", 9000, 0))
    result = run_check(path)
    assert result.returncode == 1
    assert ("spare spare_10_11_XOR2xp5_0 stands 11.1 um from its grid point (157.06, 187.64), limit 10 um"
            in result.stdout)


def test_spare_in_the_staging_channel_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: moved(text, "spare_6_11_INVx2_0", -28000, -79900))
    result = run_check(path)
    assert result.returncode == 1
    assert "spare spare_6_11_INVx2_0 stands in the staging channel" in result.stdout


def test_misnamed_spare_fails(tmp_path):
    path = edited_layout(tmp_path, lambda text: text.replace("spare_0_0_NAND2xp5_1", "spare_0_0_NAND2xp5").replace(
        "spare_6_11_INVx2_1", "spare_6_11_INVx1_1"))
    result = run_check(path)
    assert result.returncode == 1
    assert ("spare instance spare_0_0_NAND2xp5 is not named spare_<column>_<row>_<cell>_<index> "
            "after its master NAND2xp5_ASAP7_75t_R") in result.stdout
    assert "spare instance spare_6_11_INVx1_1 is not named" in result.stdout

    path = edited_layout(tmp_path, lambda text: text.replace("spare_0_0_TIELOx1_0", "spare_0_0_TIELOx1"))
    result = run_check(path)
    assert result.returncode == 1
    assert "spare instance spare_0_0_TIELOx1 is not named" in result.stdout


def test_too_few_spare_groups_fail(tmp_path):
    config = (CASES / "config.mk").read_text().replace("SPARE_MIN_GROUPS = 3", "SPARE_MIN_GROUPS = 4")
    (tmp_path / "config.mk").write_text(config)
    result = run_check("good.def", config=tmp_path / "config.mk")
    assert result.returncode == 1
    assert "3 spare groups, expected 4 to 132" in result.stdout


def test_missing_inputs_fail(tmp_path):
    config = (CASES / "config.mk").read_text().replace("export SPARE_MIN_GROUPS = 3\n", "")
    (tmp_path / "config.mk").write_text(config)
    result = run_check("good.def", config=tmp_path / "config.mk")
    assert result.returncode == 1
    assert "cannot check the spare cells: the configuration sets no SPARE_MIN_GROUPS" in result.stdout

    path = edited_layout(tmp_path, lambda text: text[:text.index("NETS 4 ;")] + "END DESIGN\n")
    result = run_check(path)
    assert result.returncode == 1
    assert "cannot check: the DEF has no NETS section" in result.stdout

    path = edited_layout(tmp_path, lambda text: text.replace("NETS 4 ;", "NETS 5 ;"))
    result = run_check(path)
    assert result.returncode == 1
    assert "the DEF's NETS section declares 5 items, 4 were read" in result.stdout

    chains = tmp_path / "chains.txt"
    chains.write_text((CASES / "chains.txt").read_text() + "chains end here\n")
    result = run_check("good.def", chains)
    assert result.returncode == 1
    assert "line 49 not read: chains end here" in result.stdout

    result = run_check("good.def", tmp_path / "none.txt")
    assert result.returncode == 1
    assert "floorplan check: FAIL" in result.stdout
