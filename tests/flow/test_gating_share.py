"""Gating share script on small netlists."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "gating_share.py"


def netlist(gated, free):
    lines = ["module top (clk, d, q);", "  input clk;", "  input d;", "  output q;"]
    lines.append("  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(d), .SCE(1'b0), .GCLK(gclk));")
    lines.append("  sg13g2_buf_2 leaf (.A(gclk), .X(gclk_buffered));")
    for index in range(gated):
        lines.append(f"  sg13g2_dfrbpq_1 gated_{index} (.CLK(gclk_buffered), .D(d), .RESET_B(1'b1), .Q(q{index}));")
    for index in range(free):
        lines.append(f"  sg13g2_sdfrbpq_1 free_{index} (.CLK(clk), .D(d), .SCD(d), .SCE(1'b0), .RESET_B(1'b1), .Q(r{index}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(tmp_path, text):
    path = tmp_path / "net.v"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    print(result.stdout)
    return result


def test_share_met(tmp_path):
    result = run(tmp_path, netlist(9, 1))
    assert result.returncode == 0
    assert "share 90.0%" in result.stdout


def test_share_missed(tmp_path):
    result = run(tmp_path, netlist(8, 2))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    result = run(tmp_path, "this is not a netlist\n")
    assert result.returncode == 1
    assert "no flops found" in result.stdout
