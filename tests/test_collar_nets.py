import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "collar_nets.py"

FUNCTIONS = {
    "BUFx2_T": "A",
    "INVx1_T": "!A",
    "AND2x2_T": "(A * B)",
    "OR2x2_T": "(A + B)",
    "XOR2x2_T": "(A ^ B)",
    "AO22x1_T": "(A1 * A2) + (B1 * B2)",
    "SDFHx1_T": "IQN",
    "MUX3x1_T": "(E * C) + (!E * S * P) + (!E * !S * Q)",
}


def liberty():
    lines = ["library (toy) {"]
    for cell, function in FUNCTIONS.items():
        pin = "QN" if cell.startswith("SDF") else "Y"
        lines += [f"  cell ({cell}) {{", f"    pin ({pin}) {{", "      direction : output;",
                  f'      function : "{function}";', "    }", "  }"]
    return "\n".join(lines + ["}"]) + "\n"


# A RAM collar of two address bits and four data bits, so that the control word {ce, we, addr}
# is folded once across the bypass
def netlist(fold_source="a0", both_polarities=False, address_flop=False):
    lines = [
        "module top (clk, se, tmi, c0, a0, a1, we, ce, w0, w1, w2, w3);",
        " input clk, se, tmi, c0, a0, a1, we, ce, w0, w1, w2, w3;",
        " BUFx2_T \\u_tap.u_test_mode_buffer  (.A(tmi), .Y(tm));",
        " INVx1_T tm_inverter (.A(tm), .Y(ntm));",
        " SDFHx1_T \\top.u_collar.command[0]$_DFF_P_  (.CLK(clk), .QN(cmd_qn), .D(c0), .SE(se), .SI(c0));",
        " INVx1_T cmd_inverter (.A(cmd_qn), .Y(cmd));",
        " BUFx2_T \\top.u_collar.u_engine_buffer  (.A(cmd), .Y(eng));",
        " INVx1_T eng_inverter (.A(eng), .Y(neng));",
        " AND2x2_T ce_gate (.A(ce), .B(ntm), .Y(ce_masked));",
        " AO22x1_T ce_mux (.A1(eng), .A2(c0), .B1(neng), .B2(ce_masked), .Y(m_ce));",
        " AO22x1_T we_mux (.A1(eng), .A2(c0), .B1(neng), .B2(we), .Y(m_we));",
        " AO22x1_T a0_mux (.A1(eng), .A2(c0), .B1(neng), .B2(a0), .Y(m_a0));",
        " AO22x1_T a1_mux (.A1(eng), .A2(c0), .B1(neng), .B2(a1), .Y(m_a1));",
        " OR2x2_T access (.A(ce), .B(we), .Y(access_any));",
        " AND2x2_T enable_gate (.A(tm), .B(access_any), .Y(enable));",
        " INVx1_T enable_inverter (.A(enable), .Y(nenable));",
    ]
    control = [fold_source, "a1", "we", "ce"]
    for bit in range(4):
        lines += [
            f" AO22x1_T w{bit}_mux (.A1(eng), .A2(c0), .B1(neng), .B2(w{bit}), .Y(m_w{bit}));",
            f" XOR2x2_T fold{bit} (.A(w{bit}), .B({control[bit]}), .Y(x{bit}));"
            if bit or not both_polarities else
            " AO22x1_T fold0 (.A1(w0_n), .A2(a0_p), .B1(w0), .B2(a0_n), .Y(x0));",
            f" INVx1_T hold{bit} (.A(qn{bit}), .Y(q{bit}));",
            f" AO22x1_T next{bit} (.A1(enable), .A2(x{bit}), .B1(nenable), .B2(q{bit}), .Y(d{bit}));",
            f" SDFHx1_T \\top.u_collar.bypass[{bit}]$_DFFE_PP_  (.CLK(clk), .QN(qn{bit}), .D(d{bit}), "
            f".SE(se), .SI(c0));",
        ]
    if both_polarities:
        lines += [
            " SDFHx1_T address_reg (.CLK(clk), .QN(a0_n), .D(a0), .SE(se), .SI(c0));"
            if address_flop else " INVx1_T a0_inverter (.A(a0), .Y(a0_n));",
            " INVx1_T a0_restore (.A(a0_n), .Y(a0_p));",
            " INVx1_T w0_inverter (.A(w0), .Y(w0_n));",
        ]
        lines = [line.replace(".B2(a0), .Y(m_a0)", ".B2(a0_p), .Y(m_a0)") for line in lines]
    lines += [
        " fakeram_t \\top.u_macro  (.clk(clk), .ce_in(m_ce), .we_in(m_we), .addr_in({m_a1, m_a0}),",
        "    .wd_in({m_w3, m_w2, m_w1, m_w0}), .rd_out({r3, r2, r1, r0}));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


CHAINS = r"""chain 0 length 5 c0 so
  top.u_collar.command\[0\]$_DFF_P_ clk
  top.u_collar.bypass\[0\]$_DFFE_PP_ clk
  top.u_collar.bypass\[1\]$_DFFE_PP_ clk
  top.u_collar.bypass\[2\]$_DFFE_PP_ clk
  top.u_collar.bypass\[3\]$_DFFE_PP_ clk
"""


def run(tmp_path, text):
    (tmp_path / "net.v").write_text(text)
    (tmp_path / "chains.txt").write_text(CHAINS)
    (tmp_path / "toy.lib").write_text(liberty())
    out = tmp_path / "collar.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "net.v"),
                             "--chains", str(tmp_path / "chains.txt"), "--liberty",
                             str(tmp_path / "toy.lib"), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_inputs_and_faults(tmp_path):
    result, out = run(tmp_path, netlist())
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "control[0][0] = dut.a0;" in text
    assert "control[0][2] = dut.we;" in text
    assert "control[0][3] = dut.ce;" in text
    assert "wdata[3] = dut.w3;" in text
    assert "fault top addr[0]: net a0, shared with the macro" in result.stdout
    assert "fault top ce: net ce, shared with the macro" in result.stdout
    assert "PINNED_STATE [PINNED] = '{0};" in text
    assert "BYPASS_POSITION [BYPASS_BITS] = '{1, 2, 3, 4};" in text


def test_address_left_out_of_the_fold_fails(tmp_path):
    result, out = run(tmp_path, netlist(fold_source="c0"))
    assert result.returncode == 1
    assert "top: no net carries addr[0] to the bypass" in result.stdout
    assert not out.exists()


# The fold takes addr[0] as a0_p and as its complement a0_n, and only a0_p goes on to the
# macro. A stuck a0_p would reach the fold through one polarity only, so a0_n is taken.
def test_input_folded_through_both_polarities(tmp_path):
    result, out = run(tmp_path, netlist(both_polarities=True))
    assert result.returncode == 0, result.stdout
    assert "control[0][0] = ~dut.a0_n;" in out.read_text()
    assert "fault top addr[0]: net a0_n, shared with the macro" in result.stdout


# With a0_n on a flop output, the bench could not force it without breaking the flop's load
def test_flop_output_is_not_a_fault_site(tmp_path):
    result, out = run(tmp_path, netlist(both_polarities=True, address_flop=True))
    assert result.returncode == 0, result.stdout
    assert "control[0][0] = dut.a0_p;" in out.read_text()
    assert "fault top addr[0]: net a0_p, shared with the macro" in result.stdout


# The same collar as released in 1.1: the bypass flops hang on a clock gate that opens on
# the collar's enable, and the fold takes the macro's own write enable and address pins. The
# address mux is merged with a functional select and built twice, and bypass[4] folds the copy.
def gated_netlist(gate_enable="enable"):
    lines = [
        "module top (clk, se, tmi, c0, sel, p0, q0, a1, we, ce, w0, w1, w2, w3, w4);",
        " input clk, se, tmi, c0, sel, p0, q0, a1, we, ce, w0, w1, w2, w3, w4;",
        " BUFx2_T \\u_tap.u_test_mode_buffer  (.A(tmi), .Y(tm));",
        " INVx1_T tm_inverter (.A(tm), .Y(ntm));",
        " SDFHx1_T \\top.u_collar.command[0]$_DFF_P_  (.CLK(clk), .QN(cmd_qn), .D(c0), .SE(se), .SI(c0));",
        " INVx1_T cmd_inverter (.A(cmd_qn), .Y(cmd));",
        " BUFx2_T \\top.u_collar.u_engine_buffer  (.A(cmd), .Y(eng));",
        " INVx1_T eng_inverter (.A(eng), .Y(neng));",
        " AND2x2_T ce_gate (.A(ce), .B(ntm), .Y(ce_masked));",
        " AO22x1_T ce_mux (.A1(eng), .A2(c0), .B1(neng), .B2(ce_masked), .Y(m_ce));",
        " AO22x1_T we_mux (.A1(eng), .A2(c0), .B1(neng), .B2(we), .Y(m_we));",
        " MUX3x1_T a0_mux (.E(eng), .C(c0), .S(sel), .P(p0), .Q(q0), .Y(m_a0));",
        " MUX3x1_T a0_mux_copy (.E(eng), .C(c0), .S(sel), .P(p0), .Q(q0), .Y(m_a0_copy));",
        " BUFx2_T a0_pin_buffer (.A(m_a0), .Y(m_a0_pin));",
        " AO22x1_T a1_mux (.A1(eng), .A2(c0), .B1(neng), .B2(a1), .Y(m_a1));",
        " OR2x2_T access (.A(ce), .B(we), .Y(access_any));",
        " AND2x2_T enable_gate (.A(tm), .B(access_any), .Y(enable));",
        f" ICGx1_T \\top.u_collar.u_bypass_gate.u_cell  (.CLK(clk), .ENA({gate_enable}), .SE(se), "
        ".GCLK(gclk));",
        " BUFx2_T clock_buffer (.A(gclk), .Y(gclk_leaf));",
    ]
    control = ["m_a0", "m_a1", "m_we", "ce", "m_a0_copy"]
    for bit in range(5):
        lines += [
            f" AO22x1_T w{bit}_mux (.A1(eng), .A2(c0), .B1(neng), .B2(w{bit}), .Y(m_w{bit}));",
            f" XOR2x2_T fold{bit} (.A(w{bit}), .B({control[bit]}), .Y(x{bit}));",
            f" SDFHx1_T \\top.u_collar.bypass[{bit}]$_DFF_P_  (.CLK(gclk_leaf), .QN(qn{bit}), .D(x{bit}), "
            f".SE(se), .SI(c0));",
        ]
    lines += [
        " fakeram_t \\top.u_macro  (.clk(clk), .ce_in(m_ce), .we_in(m_we), .addr_in({m_a1, m_a0_pin}),",
        "    .wd_in({m_w4, m_w3, m_w2, m_w1, m_w0}), .rd_out({r4, r3, r2, r1, r0}));",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


GATED_CHAINS = CHAINS.replace("length 5", "length 6").replace("$_DFFE_PP_", "$_DFF_P_") \
    + "  top.u_collar.bypass\\[4\\]$_DFF_P_ clk\n"


def run_gated(tmp_path, text):
    (tmp_path / "net.v").write_text(text)
    (tmp_path / "chains.txt").write_text(GATED_CHAINS)
    (tmp_path / "toy.lib").write_text(liberty())
    out = tmp_path / "collar.svh"
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(tmp_path / "net.v"),
                             "--chains", str(tmp_path / "chains.txt"), "--liberty",
                             str(tmp_path / "toy.lib"), "--out", str(out)],
                            capture_output=True, text=True)
    return result, out


def test_gated_collar(tmp_path):
    result, out = run_gated(tmp_path, gated_netlist())
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "control[0][0] = dut.m_a0;" in text
    assert "control[0][2] = dut.m_we;" in text
    assert "control[0][3] = dut.ce;" in text
    assert "fault top addr[0]: net m_a0, above the pin's buffers (1 cell to pin net m_a0_pin)" in result.stdout
    assert "fault top ce: net ce, shared with the macro, alone in its collar" in result.stdout
    assert "fault top we: net m_we, macro pin\n" in result.stdout
    assert "FAULT_ALONE [FAULTS] = '{1'b0, 1'b1, 1'b0};" in text


def test_enable_missing_from_the_gate_fails(tmp_path):
    result, out = run_gated(tmp_path, gated_netlist(gate_enable="tm"))
    assert result.returncode == 1
    assert "top: no net carries ce to the bypass" in result.stdout
    assert not out.exists()
