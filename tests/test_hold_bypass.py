import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_bypass.py"

NETLIST = r"""module top (clk, se, si, d0, d1);
 input clk, se, si, d0, d1;
 SDFHx1_ASAP7_75t_R \u_a.u_collar.bypass[0]$_DFFE_PP_  (.CLK(clk),
    .QN(q0),
    .D(d0),
    .SE(se),
    .SI(si));
 SDFHx1_ASAP7_75t_R \u_a.u_collar.command[0]$_DFF_P_  (.CLK(clk), .QN(q1), .D(d1), .SE(se), .SI(q0));
endmodule
"""


def run(tmp_path, text):
    (tmp_path / "net.v").write_text(text)
    out = tmp_path / "held.v"
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "net.v"),
                             "--out", str(out)], capture_output=True, text=True)
    return result, out


def test_bypass_holds(tmp_path):
    result, out = run(tmp_path, NETLIST)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "INVx1_ASAP7_75t_R bypass_hold_cell_1 (.A(q0 ), .Y(bypass_hold_1));" in text
    assert ".D(bypass_hold_1)" in text
    assert ".D(d0)" not in text
    assert ".D(d1)" in text
    assert " wire bypass_hold_1;\nendmodule" in text


def test_no_bypass_fails(tmp_path):
    result, out = run(tmp_path, NETLIST.replace("u_collar.bypass", "u_collar.other"))
    assert result.returncode == 1
    assert "hold bypass: no collar bypass flops" in result.stdout
    assert not out.exists()
