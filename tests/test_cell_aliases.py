import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "cell_aliases.py"

KIT = """
`timescale 1ns/10ps
`celldefine
module AND2x2_ASAP7_75t_R (Y, A, B);
	output Y;
	input A, B;
	and (Y, A, B);
endmodule
`endcelldefine
"""

MACRO = """
module fakeram_4x4 (
  input  logic       clk,
  output logic [3:0] rd_out
);
endmodule
"""

NETLIST = """
module top (a, b, y, z, clk);
 AND2x2_ASAP7_75t_R u0 (.A(a), .B(b), .Y(y));
 AND2x2_ASAP7_75t_L u1 (.A(a),
    .B(b),
    .Y(z));
 fakeram_4x4 u_ram (.clk(clk));
endmodule
"""


def run(tmp_path, netlist=NETLIST):
    (tmp_path / "kit.v").write_text(KIT)
    (tmp_path / "ram.sv").write_text(MACRO)
    (tmp_path / "net.v").write_text(netlist)
    out = tmp_path / "aliases.v"
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "net.v"),
                             "--kit", str(tmp_path / "kit.v"), "--models", str(tmp_path / "ram.sv"),
                             "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_lvt_cell_wraps_rvt_model(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "module AND2x2_ASAP7_75t_L (Y, A, B);" in text
    assert "  output Y;\n  input A;\n  input B;\n" in text
    assert "AND2x2_ASAP7_75t_R rvt (.Y(Y), .A(A), .B(B));" in text
    assert "fakeram_4x4" not in text
    assert "1 aliases" in result.stdout


def test_cell_without_model_fails(tmp_path):
    result, out = run(tmp_path, NETLIST.replace("fakeram_4x4 u_ram", "ICGx1_ASAP7_75t_R u_gate"))
    assert result.returncode == 1
    assert "no model for ICGx1_ASAP7_75t_R" in result.stdout
    assert not out.exists()


def test_slvt_cell_without_rvt_model_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace("AND2x2_ASAP7_75t_L", "OR2x2_ASAP7_75t_SL"))
    assert result.returncode == 1
    assert "no model for OR2x2_ASAP7_75t_SL" in result.stdout
