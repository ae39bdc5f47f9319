import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_chains.py"

# Chain 0 has an inverter between its two flops, chain 1 a lockup latch
NETLIST = r"""
module top (clk, tck, scan_en, scan_in, scan_out);
 input clk;
 input tck;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .QN(n1),
    .D(d0),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_L link (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_R b (.CLK(clk), .QN(n3), .D(d1), .SE(scan_en), .SI(n2));
 BUFx2_ASAP7_75t_R out0 (.A(n3), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R c (.CLK(clk), .QN(n4), .D(d2), .SE(scan_en), .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R scan_lockup_1_0 (.CLK(clk), .D(n4), .Q(n5));
 SDFHx1_ASAP7_75t_R e (.CLK(tck), .QN(scan_out[1]), .D(d3), .SE(scan_en), .SI(n5));
endmodule
"""

CHAINS = r"""chain 0 length 2 scan_in[0] scan_out[0]
  a\[0\]$_DFF_P_ clk
  b clk
chain 1 length 2 scan_in[1] scan_out[1]
  c clk
  scan_lockup_1_0 (lockup clk to tck)
  e tck
"""


def run(tmp_path, netlist=NETLIST, chains=CHAINS):
    (tmp_path / "net.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chains)
    out = tmp_path / "chains.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), "--chains", str(tmp_path / "chains.txt"),
                             "--netlist", str(tmp_path / "net.v"), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_lengths_and_inversion(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "CHAINS = 2;" in text
    assert "'{2, 2}" in text
    assert "'{1'b1, 1'b0}" in text


def test_cut_scan_input_fails(tmp_path):
    result, out = run(tmp_path, NETLIST.replace(".SI(scan_in[1])", ".SI(1'b0)"))
    assert result.returncode == 1
    assert "chain 1: scan_in[1] should feed element 0 (c) and reaches no scan input" in result.stdout
    assert not out.exists()


def test_wrong_order_fails(tmp_path):
    result, _ = run(tmp_path, chains=CHAINS.replace("  a\\[0\\]$_DFF_P_ clk\n  b clk",
                                                    "  b clk\n  a\\[0\\]$_DFF_P_ clk"))
    assert result.returncode == 1
    assert "chain 0: scan_in[0] should feed element 0 (b)" in result.stdout


def test_header_length_fails(tmp_path):
    result, _ = run(tmp_path, chains=CHAINS.replace("chain 1 length 2", "chain 1 length 3"))
    assert result.returncode == 1
    assert "header gives length 3, list holds 2 flops" in result.stdout


def test_unlisted_flop_fails(tmp_path):
    extra = " SDFHx1_ASAP7_75t_R spare (.CLK(clk), .QN(n9), .D(d9), .SE(scan_en), .SI(n8));\nendmodule"
    result, _ = run(tmp_path, NETLIST.replace("endmodule", extra))
    assert result.returncode == 1
    assert "1 scan flops are on no chain" in result.stdout


def test_spare_group_flop_stays_off_the_chains(tmp_path):
    extra = (" TIELOx1_ASAP7_75t_R spare_0_0_TIELOx1_0 (.L(tie));\n"
             " SDFHx1_ASAP7_75t_R spare_0_0_SDFHx1_0 (.CLK(tie), .D(tie), .SE(tie), .SI(tie));\nendmodule")
    result, _ = run(tmp_path, NETLIST.replace("endmodule", extra))
    assert result.returncode == 0, result.stdout + result.stderr


def test_open_scan_output_fails(tmp_path):
    result, _ = run(tmp_path, NETLIST.replace(".Y(scan_out[0])", ".Y(n7)"))
    assert result.returncode == 1
    assert "last element (b) should feed scan_out[0] and reaches nothing" in result.stdout


def test_assign_to_port_is_followed(tmp_path):
    netlist = NETLIST.replace(".Y(scan_out[0])", ".Y(n6)").replace(
        "endmodule", " assign scan_out[0] = n6;\nendmodule")
    result, out = run(tmp_path, netlist)
    assert result.returncode == 0, result.stdout
    assert "'{1'b1, 1'b0}" in out.read_text()


def test_flop_table(tmp_path):
    (tmp_path / "net.v").write_text(NETLIST)
    (tmp_path / "chains.txt").write_text(CHAINS)
    flops = tmp_path / "flops.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), "--chains", str(tmp_path / "chains.txt"),
                             "--netlist", str(tmp_path / "net.v"), "--out", str(tmp_path / "c.svh"),
                             "--flops", str(flops)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    text = flops.read_text()
    assert "localparam int LONGEST = 2;" in text
    assert "ENTRY_INVERTS [CHAINS] = '{2'h0, 2'h2};" in text
    assert "value[0][0] = dut.\\a[0]$_DFF_P_ .D;" in text
    assert "value[1][1] = ~dut.\\e .QN;" in text
    assert '"scan_lockup_1_0"' not in text


# Flop g0 hangs on gate u_a through a buffer, g1 on gate u_b behind u_a through two
# inverters, and f on the clock port
GATED = r"""
module top (clk, scan_en, scan_in, scan_out, load_a, load_b);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input load_a;
 input load_b;

 ICGx1_ASAP7_75t_R \u_a.u_cell  (.ENA(load_a), .GCLK(gclk_a), .SE(scan_en), .CLK(clk));
 BUFx2_ASAP7_75t_R clock_buffer (.A(gclk_a), .Y(clk_a));
 ICGx1_ASAP7_75t_R \u_b.u_cell  (.ENA(load_b), .GCLK(gclk_b), .SE(scan_en), .CLK(gclk_a));
 INVx1_ASAP7_75t_R clock_inverter_1 (.A(gclk_b), .Y(clk_b_n));
 INVx1_ASAP7_75t_R clock_inverter_2 (.A(clk_b_n), .Y(clk_b));
 SDFHx1_ASAP7_75t_R g0 (.CLK(clk_a), .QN(n1), .D(d0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R g1 (.CLK(clk_b), .QN(n2), .D(d1), .SE(scan_en), .SI(n1));
 SDFHx1_ASAP7_75t_R f (.CLK(clk), .QN(scan_out[0]), .D(d2), .SE(scan_en), .SI(n2));
endmodule
"""

GATED_CHAINS = """chain 0 length 3 scan_in[0] scan_out[0]
  g0 clk
  g1 clk
  f clk
"""


def run_flops(tmp_path, netlist, chains=GATED_CHAINS):
    (tmp_path / "net.v").write_text(netlist)
    (tmp_path / "chains.txt").write_text(chains)
    flops = tmp_path / "flops.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), "--chains", str(tmp_path / "chains.txt"),
                             "--netlist", str(tmp_path / "net.v"), "--out", str(tmp_path / "c.svh"),
                             "--flops", str(flops)], capture_output=True, text=True, timeout=60)
    return result, flops


def test_clock_gates(tmp_path):
    result, flops = run_flops(tmp_path, GATED)
    assert result.returncode == 0, result.stdout
    assert "clock gates: 2 (1 behind another gate), 2 scan flops behind them, 1 on a clock port" \
        in result.stdout
    text = flops.read_text()
    assert "localparam int GATES = 2;" in text
    assert "GATE_NAME [GATE_ENTRIES] = '{\"u_a.u_cell\", \"u_b.u_cell\"};" in text
    assert "GATE_PARENT [GATE_ENTRIES] = '{-1, 0};" in text
    assert "FLOP_GATE [CHAINS][LONGEST] = '{\n  '{0, 1, -1}};" in text
    assert "value[1] = dut.\\u_b.u_cell .ENA | dut.\\u_b.u_cell .SE;" in text


def test_no_clock_gates(tmp_path):
    result, flops = run_flops(tmp_path, NETLIST, CHAINS)
    assert result.returncode == 0, result.stdout
    text = flops.read_text()
    assert "localparam int GATES = 0;" in text
    assert "FLOP_GATE [CHAINS][LONGEST] = '{\n  '{-1, -1},\n  '{-1, -1}};" in text
    assert "  value[0] = 1'b1;\n" in text


def test_falling_edge_flop_fails(tmp_path):
    result, flops = run_flops(tmp_path, GATED.replace(".Y(clk_b));", ".Y(clk_b_unused));").replace(
        "SDFHx1_ASAP7_75t_R g1 (.CLK(clk_b)", "SDFHx1_ASAP7_75t_R g1 (.CLK(clk_b_n)"))
    assert result.returncode == 1
    assert "g1 captures on the falling edge of its clock port" in result.stdout
    assert not flops.exists()


def test_clock_through_logic_fails(tmp_path):
    netlist = GATED.replace("BUFx2_ASAP7_75t_R clock_buffer (.A(gclk_a),",
                            "AND2x2_ASAP7_75t_R clock_buffer (.B(load_b), .A(gclk_a),")
    result, _ = run_flops(tmp_path, netlist)
    assert result.returncode == 1
    assert "the clock of g0 comes from net clk_a, which is neither a port" in result.stdout


def test_clock_loop_fails(tmp_path):
    netlist = GATED.replace("BUFx2_ASAP7_75t_R clock_buffer (.A(gclk_a),",
                            "BUFx2_ASAP7_75t_R clock_loop (.A(clk_a), .Y(clk_a_loop));\n"
                            " BUFx2_ASAP7_75t_R clock_buffer (.A(clk_a_loop),")
    result, _ = run_flops(tmp_path, netlist)
    assert result.returncode == 1
    assert "the clock of g0 runs in a loop through net clk_a" in result.stdout
