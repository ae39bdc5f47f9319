import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "spares"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEF = [PLATFORM / "asap7_tech_1x_201209.lef", PLATFORM / "asap7sc7p5t_28_R_1x_220121a.lef"]


def run_table(def_file, out):
    command = [
        sys.executable, str(ROOT / "scripts" / "spare_table.py"),
        "--def", str(def_file), "--config", str(CASES / "config.mk"),
        "--lef", *map(str, LEF), "--out", str(out),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def edited(tmp_path, keep):
    """The case with only the component lines that keep() accepts, and the count to match."""
    lines = (CASES / "two_groups.def").read_text().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("    - ") or keep(line)]
    count = sum(1 for line in kept if line.startswith("    - "))
    text = "".join(kept).replace("COMPONENTS 34 ;", f"COMPONENTS {count} ;")
    path = tmp_path / "case.def"
    path.write_text(text)
    return path


def test_two_groups_give_two_rows(tmp_path):
    out = tmp_path / "spares.csv"
    result = run_table(CASES / "two_groups.def", out)
    assert result.returncode == 0, result.stdout
    assert "spare table: 2 groups of 16 cells" in result.stdout
    rows = list(csv.DictReader(out.open()))
    assert [row["group"] for row in rows] == ["spare_0_0", "spare_1_0"]
    first = rows[0]
    assert (first["column"], first["row"]) == ("0", "0")
    assert (first["x_min_um"], first["y_min_um"], first["x_max_um"], first["y_max_um"]) == (
        "8.370", "9.990", "12.690", "10.530")
    assert (first["x_um"], first["y_um"]) == ("10.530", "10.260")
    cells = first["cells"].split("; ")
    assert len(cells) == 16
    assert "spare_0_0_TIELOx1_0 TIELOx1_ASAP7_75t_R 8.370 9.990" in cells


def test_group_missing_a_cell_fails(tmp_path):
    path = edited(tmp_path, lambda line: "spare_1_0_XOR2xp5_0 " not in line)
    out = tmp_path / "spares.csv"
    result = run_table(path, out)
    assert result.returncode == 1
    assert "FAIL group spare_1_0 lacks 1 XOR2xp5_ASAP7_75t_R" in result.stdout
    assert not out.exists()


def test_no_groups_fail(tmp_path):
    path = edited(tmp_path, lambda line: "spare_" not in line)
    result = run_table(path, tmp_path / "spares.csv")
    assert result.returncode == 1
    assert "FAIL no spare group in the layout" in result.stdout


def test_unreadable_name_fails(tmp_path):
    path = tmp_path / "case.def"
    path.write_text((CASES / "two_groups.def").read_text().replace("spare_0_0_NOR3xp33_0", "spare_0_0_NOR3_0"))
    result = run_table(path, tmp_path / "spares.csv")
    assert result.returncode == 1
    assert "FAIL cannot read the spare instance name spare_0_0_NOR3_0" in result.stdout


def test_missing_section_and_file_fail(tmp_path):
    path = tmp_path / "case.def"
    path.write_text((CASES / "two_groups.def").read_text().replace("COMPONENTS 34 ;", "COMPONENTS 35 ;"))
    result = run_table(path, tmp_path / "spares.csv")
    assert result.returncode == 1
    assert "COMPONENTS section declares 35 items, 34 were read" in result.stdout

    result = run_table(tmp_path / "none.def", tmp_path / "spares.csv")
    assert result.returncode == 1
    assert "FAIL cannot write the spare table" in result.stdout
