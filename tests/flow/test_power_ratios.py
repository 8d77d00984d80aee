"""Power ratio script on a small gated design."""

import hashlib
import importlib.util
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_ratios.py"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
SRAM_KIT = KIT.parent / "sg13g2_sram"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_INPUTS = ["A_DLY", "A_WEN", "A_BIST_EN", "A_BIST_CLK", "A_BIST_MEN", "A_BIST_REN", "A_BIST_WEN"]
SRAM_INPUTS += [f"{bus}[{bit}]" for bus, width in (("A_ADDR", 8), ("A_BIST_ADDR", 8), ("A_BM", 32), ("A_BIST_BM", 32),
                                                   ("A_DIN", 32), ("A_BIST_DIN", 32)) for bit in range(width)]
READ_BITS = 32
FLOPS = 8
HALF_PERIOD_PS = 5000
CYCLES = 100
SCOPE = ("power_tb", "bench", "dut")

SPEC = importlib.util.spec_from_file_location("power_ratios", SCRIPT)
power_ratios = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(power_ratios)


def netlist(sram=False):
    lines = [f"module tiny (clk, en, rst_n, scan_en, done{', low' if sram else ''});",
             "  input clk;", "  input en;", "  input rst_n;", "  input scan_en;", "  output done;",
             "  wire gclk;"]
    lines += [f"  wire q{index};\n  wire d{index};" for index in range(FLOPS)]
    if sram:
        lines += ["  input low;", "  wire rb1;", "  wire held0;", "  wire held1;"]
        lines += [f"  wire rd{bit};" for bit in range(READ_BITS)]
        buses = {}
        for name in SRAM_INPUTS:
            if "[" in name:
                buses.setdefault(name.split("[")[0], []).append("low")
            else:
                buses[name] = "low"
        buses["A_DOUT"] = [f"rd{bit}" for bit in reversed(range(READ_BITS))]
        connections = ", ".join(f".{name}({{{', '.join(net)}}})" if isinstance(net, list) else f".{name}({net})"
                                for name, net in buses.items())
        lines.append(f"  {SRAM} ram (.A_CLK(gclk), .A_MEN(en), .A_REN(en), {connections});")
        lines += ["  sg13g2_dfrbpq_1 hold0 (.CLK(gclk), .D(rd0), .RESET_B(rst_n), .Q(held0));",
                  "  sg13g2_buf_1 rdbuf (.A(rd1), .X(rb1));",
                  "  sg13g2_dfrbpq_1 hold1 (.CLK(gclk), .D(rb1), .RESET_B(rst_n), .Q(held1));"]
    lines.append("  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(en), .SCE(scan_en), .GCLK(gclk));")
    for index in range(FLOPS):
        lines.append(f"  sg13g2_dfrbpq_1 flop{index} (.CLK(gclk), .D(d{index}), .RESET_B(rst_n), .Q(q{index}));")
        lines.append(f"  sg13g2_inv_1 inv{index} (.A(q{index}), .Y(d{index}));")
    lines += ["  sg13g2_buf_1 out (.A(q0), .X(done));", "endmodule"]
    return "\n".join(lines) + "\n"


def pins(sram=False):
    """Every pin of the design and the signal that drives it."""
    table = {("clk",): "clk", ("en",): "en", ("rst_n",): "rst_n", ("scan_en",): "scan_en", ("done",): "done",
             ("gate", "CLK"): "clk", ("gate", "GATE"): "en", ("gate", "SCE"): "scan_en", ("gate", "GCLK"): "gclk"}
    for index in range(FLOPS):
        table[(f"flop{index}", "CLK")] = "gclk"
        table[(f"flop{index}", "D")] = f"d{index}"
        table[(f"flop{index}", "RESET_B")] = "rst_n"
        table[(f"flop{index}", "Q")] = f"q{index}"
        table[(f"inv{index}", "A")] = f"q{index}"
        table[(f"inv{index}", "Y")] = f"d{index}"
    table[("out", "A")] = "q0"
    table[("out", "X")] = "done"
    if sram:
        table[("low",)] = "low"
        table.update({("ram", name): "low" for name in SRAM_INPUTS})
        table.update({("ram", "A_CLK"): "gclk", ("ram", "A_MEN"): "en", ("ram", "A_REN"): "en"})
        table.update({("ram", f"A_DOUT[{bit}]"): f"rd{bit}" for bit in range(READ_BITS)})
        table.update({("hold0", "CLK"): "gclk", ("hold0", "D"): "rd0", ("hold0", "RESET_B"): "rst_n",
                      ("hold0", "Q"): "held0", ("rdbuf", "A"): "rd1", ("rdbuf", "X"): "rb1",
                      ("hold1", "CLK"): "gclk", ("hold1", "D"): "rb1", ("hold1", "RESET_B"): "rst_n",
                      ("hold1", "Q"): "held1"})
    return table


def initial(enabled, sram=False):
    state = {"clk": 0, "en": int(enabled(0)), "rst_n": 1, "scan_en": 0, "gclk": 0}
    for index in range(FLOPS):
        state[f"q{index}"] = index % 2
        state[f"d{index}"] = 1 - index % 2
    state["done"] = state["q0"]
    if sram:
        state.update({"low": 0, "rb1": 0, "held0": 0, "held1": 0})
        state.update({f"rd{bit}": 0 for bit in range(READ_BITS)})
    return state


def waves(enabled, sram=False):
    """Signal changes of CYCLES clk cycles, the gate open while enabled(cycle) holds.

    With the SRAM, each open cycle reads back the first two flops' values, which two more flops take."""
    state = initial(enabled, sram)
    changes = []
    for step in range(1, 2 * CYCLES + 1):
        new = dict(state)
        new["clk"] = step % 2
        if new["clk"]:
            new["gclk"] = new["en"]
            if new["en"]:
                for index in range(FLOPS):
                    new[f"q{index}"] = 1 - state[f"q{index}"]
                    new[f"d{index}"] = state[f"q{index}"]
                new["done"] = new["q0"]
                if sram:
                    new.update({"rd0": state["q0"], "rd1": state["q1"], "rb1": state["q1"],
                                "held0": state["rd0"], "held1": state["rb1"]})
        else:
            new["gclk"] = 0
            new["en"] = int(enabled(step // 2))
        changes.append((step * HALF_PERIOD_PS, {name: value for name, value in new.items() if value != state[name]}))
        state = new
    return changes


def vcd(enabled, sram=False):
    table = pins(sram)
    codes = {pin: f"v{number}" for number, pin in enumerate(sorted(table))}
    lines = ["$timescale 1 ps $end"]
    lines += [f"$scope module {name} $end" for name in SCOPE]
    for pin in sorted(table):
        if len(pin) == 1:
            lines.append(f"$var wire 1 {codes[pin]} {pin[0]} $end")
    instances = sorted({pin[0] for pin in table if len(pin) == 2})
    for instance in instances:
        lines.append(f"$scope module {instance} $end")
        for pin in sorted(table):
            if len(pin) == 2 and pin[0] == instance:
                lines.append(f"$var wire 1 {codes[pin]} {pin[1]} $end")
        lines.append("$upscope $end")
    lines += ["$upscope $end"] * len(SCOPE)
    lines.append("$enddefinitions $end")

    start = initial(enabled, sram)
    lines += ["#0", "$dumpvars"]
    lines += [f"{start[signal]}{codes[pin]}" for pin, signal in sorted(table.items())]
    lines.append("$end")
    for time, changed in waves(enabled, sram):
        lines.append(f"#{time}")
        lines += [f"{changed[signal]}{codes[pin]}" for pin, signal in sorted(table.items()) if signal in changed]
    return "\n".join(lines) + "\n"


def spef(sram=False):
    nets = {}
    for pin, signal in pins(sram).items():
        nets.setdefault(signal, []).append(pin)
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "tiny"', '*DATE "0"', '*VENDOR "test"', '*PROGRAM "test"',
             '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for signal, members in sorted(nets.items()):
        lines += [f"*D_NET {signal} 0.002", "*CONN"]
        for pin in members:
            if len(pin) == 1:
                lines.append(f"*P {pin[0]} {'O' if pin[0] == 'done' else 'I'}")
            else:
                direction = "O" if pin[1] in ("GCLK", "Q", "Y", "X") or pin[1].startswith("A_DOUT") else "I"
                lines.append(f"*I {pin[0]}:{pin[1]} {direction}")
        lines += ["*CAP", f"1 {signal}:1 0.002", "*END", ""]
    return "\n".join(lines) + "\n"


def sim_log(first_cycle):
    return (f"POWER window_from_ns 0.000 cycle {first_cycle}\n"
            f"POWER window_to_ns {CYCLES * 2 * HALF_PERIOD_PS / 1000:.3f} cycle {first_cycle + CYCLES}\n"
            "POWER ERRORS 0\n")


def write_case(tmp_path, sram):
    """A consistent case: full load always gated on, half load for half the cycles, idle never."""
    (tmp_path / "tiny.v").write_text(netlist(sram))
    (tmp_path / "tiny.spef").write_text(spef(sram))
    (tmp_path / "tiny.sdc").write_text("create_clock -name clk -period 10 [get_ports clk]\n")
    (tmp_path / "workload.vcd").write_text(vcd(lambda cycle: True, sram))
    (tmp_path / "half_load.vcd").write_text(vcd(lambda cycle: cycle < CYCLES // 2, sram))
    (tmp_path / "idle.vcd").write_text(vcd(lambda cycle: False, sram))
    rows = "".join(f"{run} 0.000 {CYCLES * 2 * HALF_PERIOD_PS / 1000:.3f} {CYCLES}\n"
                   for run in ("workload", "half_load", "idle"))
    (tmp_path / "windows.txt").write_text("# run from_ns to_ns cycles\n" + rows)
    for run in ("workload", "half_load", "idle"):
        (tmp_path / f"{run}.log").write_text(sim_log(10))
    return tmp_path


@pytest.fixture
def case(tmp_path):
    return write_case(tmp_path, sram=False)


@pytest.fixture
def sram_case(tmp_path):
    return write_case(tmp_path, sram=True)


SRAM_VIEWS = ("--lef", str(SRAM_KIT / "lef" / f"{SRAM}.lef"),
              "--liberty", str(SRAM_KIT / "lib" / f"{SRAM}_typ_1p20V_25C.lib"), "--macros", "1")


def run(path, *extra):
    command = [sys.executable, str(SCRIPT), "report", "--netlist", str(path / "tiny.v"), "--top", "tiny",
               "--spef", str(path / "tiny.spef"),
               "--lef", str(KIT / "lef" / "sg13g2_tech.lef"), "--lef", str(KIT / "lef" / "sg13g2_stdcell.lef"),
               "--liberty", str(KIT / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"),
               "--sdc", str(path / "tiny.sdc"), "--windows", str(path / "windows.txt"),
               "--macros", "0", "--bus-select", "en", "--work", str(path / "analysis"),
               "--out", str(path / "report.txt"), "--clock", "clk", "--port-domain", "en=clk",
               "--port-domain", "low=none"]
    for name in ("workload", "half_load", "idle"):
        command += ["--activity", f"{name}={path / (name + '.vcd')}", "--sim-log", f"{name}={path / (name + '.log')}"]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def verdict(report, *bars):
    command = [sys.executable, str(SCRIPT), "verdict", str(report), *bars]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_consistent_case_passes(case):
    result = run(case)
    assert result.returncode == 0
    report = (case / "report.txt").read_text()
    print(report)
    assert "Result: PASS" in report
    assert "Corner       process 1, 1.20 V, 25 C in every library" in report
    assert f"sha256 {hashlib.sha256((case / 'tiny.v').read_bytes()).hexdigest()}" in report
    assert f"SPEF {case / 'tiny.spef'}" in report
    for heading in ("Standard cells (mW)", "SRAM macros (mW)", "Standard-cell ratio", "Left out"):
        assert heading in report
    for run_name in ("workload", "half_load", "idle"):
        assert f"+test={run_name}" in report
    words = " ".join(report.split())
    assert "en changes 0 times at full load, 1 time at half load, 0 times at idle" in words
    assert "Glitch power" in words and "SRAM read data" not in words

    # the full-load rows add up to the all-cells row
    rows = [line.split() for line in report.splitlines()]
    start = rows.index(["Window", "Group", "Internal", "Switching", "Leakage", "Total"])
    groups = [float(row[-1]) for row in rows[start + 1:start + 4]]
    assert rows[start + 4][:2] == ["all", "cells"]
    assert abs(sum(groups) - float(rows[start + 4][-1])) < 2e-4
    assert verdict(case / "report.txt").returncode == 0

    # the domain table follows the ratios and adds up to the same cells
    assert report.index("Standard-cell ratio") < report.index("Standard cells by clock domain") \
        < report.index("Idle power by unit")
    split = next(index for index, row in enumerate(rows) if row[:2] == ["all", "leakage"]) + 1
    assert rows[split][:3] == ["total", "18", rows[start + 4][-1]]
    assert ["full", "load", "standard", "cells", rows[start + 4][-1], "mW"] in rows
    assert verdict(case / "report.txt", "--full-max-mw", rows[start + 4][-1]).returncode == 0


def test_busy_idle_fails(case):
    (case / "idle.vcd").write_text(vcd(lambda cycle: cycle % 4 != 0))
    result = run(case)
    assert result.returncode == 1
    assert "Result: FAIL" in (case / "report.txt").read_text()
    stored = verdict(case / "report.txt")
    assert stored.returncode == 1
    assert "idle / full load" in stored.stdout and "FAIL" in stored.stdout


def test_netlist_changed_during_the_runs_fails(case):
    (case / "source.v").write_text(netlist().replace("flop7", "flop8"))
    result = run(case, "--netlist-source", str(case / "source.v"))
    assert result.returncode == 1
    assert "changed during the runs" in result.stdout
    assert not (case / "report.txt").exists()


def test_idle_equal_to_full_load_fails(case):
    shutil.copy(case / "workload.vcd", case / "idle.vcd")
    result = run(case)
    assert result.returncode == 1
    assert "same activity file content" in result.stdout


def test_missing_activity_fails(case):
    (case / "half_load.vcd").unlink()
    result = run(case)
    assert result.returncode == 1
    assert "missing or empty input" in result.stdout


def test_parasitics_of_another_netlist_fail(case):
    text = spef().replace("*I flop7:Q O", "*I flop9:Q O")
    (case / "tiny.spef").write_text(text)
    result = run(case)
    assert result.returncode == 1
    assert "the SPEF names nets or pins" in result.stdout


def test_window_off_the_figures_fails(case):
    (case / "idle.log").write_text(sim_log(10).replace(f"cycle {10 + CYCLES}", f"cycle {10 + CYCLES + 7}"))
    result = run(case)
    assert result.returncode == 1
    assert "clk cycles" in result.stdout


def test_sram_read_data_carries_its_activity(sram_case):
    result = run(sram_case, *SRAM_VIEWS)
    assert result.returncode == 0
    assert f"{SRAM}_typ_1p20V_25C.lib read without its 1 clock-to-output arc" in result.stdout
    view = (sram_case / "analysis" / "liberty" / f"{SRAM}_typ_1p20V_25C.lib").read_text()
    assert "rising_edge" not in view and "setup_rising" in view

    # the read-data pins take the simulation's activity, and the read-data nets switch
    origins = (sram_case / "analysis" / "workload" / "pins.txt").read_text().splitlines()
    for pin in ("ram/A_DOUT[0]", "ram/A_DOUT[1]", "hold0/D", "rdbuf/A", "rdbuf/X", "hold1/D"):
        assert f"vcd {pin}" in origins
    report = (sram_case / "report.txt").read_text()
    print(report)
    row = next(line.split() for line in report.splitlines() if line.split()[:3] == ["full", "load", "ram"])
    assert float(row[4]) > 0.0
    assert "SRAM output slew" in " ".join(report.split())
    assert str(SRAM_KIT / "lib" / f"{SRAM}_typ_1p20V_25C.lib") in report
    assert "analysis/liberty" not in report


def test_sram_read_data_without_activity_fails(sram_case):
    result = run(sram_case, *SRAM_VIEWS, "--macro-pattern", "RM_OTHER_*", "--macros", "0")
    assert result.returncode == 1
    assert "read without" not in result.stdout
    assert "does not use the simulated activity of 36 pins" in result.stdout
    assert "(36 unknown), first hold0/D, hold1/D, ram/A_DOUT[0]" in result.stdout
    assert not (sram_case / "report.txt").exists()


def bench_log(outs, ins, figures):
    lines = [f"[{time:.1f} ns] tile workload[{index}] in" for index, time in enumerate(ins)]
    lines += [f"[{time:.1f} ns] tile workload[{index}] out, 1664 beats" for index, time in enumerate(outs)]
    lines.sort(key=lambda line: float(line[1:line.index(" ")]))
    lines += [f"FIGURE {name} {value}" for name, value in figures.items()]
    return "\n".join(lines + ["BENCH PASS"]) + "\n"


HALF_LOAD_INS = [500, 1000, 2500, 4400, 6400]
HALF_LOAD_OUTS = [2000, 3000, 4000, 5500, 7500]
HALF_LOAD_FIGURES = {"half_load_period": 200, "half_load_start_ns": 6200, "half_load_end_ns": 8200}


def windows(tmp_path, workload_ins, half_load_outs=HALF_LOAD_OUTS, **half_load_figures):
    """Three tiles back to back at 10 ns a cycle, then two offered at 4200 and 6200 ns."""
    figures = dict(HALF_LOAD_FIGURES, **half_load_figures)
    (tmp_path / "workload.log").write_text(bench_log([2000, 3000, 4000, 5000], workload_ins, {"tile_cycles": 100}))
    (tmp_path / "half_load.log").write_text(bench_log(half_load_outs, HALF_LOAD_INS, figures))
    (tmp_path / "idle.log").write_text(bench_log([1500], [500], {"idle_start_ns": 2003, "idle_end_ns": 3005}))
    command = [sys.executable, str(SCRIPT), "windows", "--workload", str(tmp_path / "workload.log"),
               "--half-load", str(tmp_path / "half_load.log"), "--idle", str(tmp_path / "idle.log"),
               "--out", str(tmp_path / "windows.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_windows_from_the_bench(tmp_path):
    result = windows(tmp_path, [500, 1000, 2500, 3500])
    assert result.returncode == 0
    rows = {line.split()[0]: line.split()[1:] for line in (tmp_path / "windows.txt").read_text().splitlines()
            if not line.startswith("#")}
    assert rows["workload"] == ["1995.000", "3995.000", "200"]
    assert rows["half_load"] == ["6195.000", "8195.000", "200"]
    assert rows["idle"] == ["2003.000", "3000.000", "100"]


def test_windows_without_steady_state_fail(tmp_path):
    result = windows(tmp_path, [500, 1000, 2500, 4500])
    assert result.returncode == 1
    assert "no steady state" in result.stdout


def test_half_load_off_half_the_full_rate_fails(tmp_path):
    result = windows(tmp_path, [500, 1000, 2500, 3500], half_load_period=220, half_load_end_ns=8400)
    assert result.returncode == 1
    assert "not twice the full-load interval" in result.stdout


def test_half_load_window_of_part_periods_fails(tmp_path):
    result = windows(tmp_path, [500, 1000, 2500, 3500], half_load_end_ns=8700)
    assert result.returncode == 1
    assert "not a whole number" in result.stdout


def test_half_load_tile_past_its_period_fails(tmp_path):
    result = windows(tmp_path, [500, 1000, 2500, 3500], half_load_outs=[2000, 3000, 4000, 5500, 8300])
    assert result.returncode == 1
    assert "not one tile of its own" in result.stdout


def test_half_load_window_after_full_load_fails(tmp_path):
    result = windows(tmp_path, [500, 1000, 2500, 3500], half_load_outs=[2000, 3000, 4000, 6300, 7500])
    assert result.returncode == 1
    assert "period before the window" in result.stdout


# Timer reports, in the form of the routed netlist's full-load run
DESIGN_REPORT = """\
Group                    Internal    Switching      Leakage        Total
                            Power        Power        Power        Power (Watts)
------------------------------------------------------------------------
Sequential           7.133126e-03 4.474086e-04 2.503982e-06 7.583039e-03  39.8%
Combinational        4.176552e-04 1.597907e-03 1.789997e-06 2.017352e-03  10.6%
Clock                2.870828e-03 2.036937e-03 5.631938e-07 4.908328e-03  25.7%
Macro                4.564208e-03 0.000000e+00 1.881147e-06 4.566089e-03  23.9%
Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
------------------------------------------------------------------------
Total                1.498584e-02 4.082257e-03 6.738277e-06 1.907484e-02 100.0%
                            78.6%        21.4%         0.0%
"""

MACRO_REPORT = """\
count 2
     Internal    Switching      Leakage        Total
        Power        Power        Power        Power (Watts)
----------------------------------------------------
 1.728218e-03 0.000000e+00 1.980155e-07 1.728416e-03 u_markers.u_macro
 2.128641e-04 0.000000e+00 9.900769e-08 2.129631e-04 u_maxima.u_macro
"""

STORED_REPORT = """\
Standard-cell ratio     Measured   Limit  Result
idle / full load           14.6%   15.0%  PASS
half load / full load      58.1%   60.0%  PASS

Result: PASS
"""


def write(path, text):
    path.write_text(text)
    return path


def parse(function, tmp_path, text):
    path = tmp_path / "timer.txt"
    path.write_text(text)
    try:
        value = function(path)
    except power_ratios.Failure as error:
        print(f"fails: {error}")
        return str(error)
    print(f"parsed: {value}")
    return value


def test_design_report_parsed(tmp_path):
    groups = parse(power_ratios.parse_design, tmp_path, DESIGN_REPORT)
    assert groups["Sequential"] == [7.133126e-03, 4.474086e-04, 2.503982e-06, 7.583039e-03]
    assert groups["Total"][3] == 1.907484e-02


def test_design_report_with_an_unknown_line_fails(tmp_path):
    text = DESIGN_REPORT.replace("Pad ", "Warning: no pad cells\nPad ")
    assert "unparsed line 8: 'Warning: no pad cells'" in parse(power_ratios.parse_design, tmp_path, text)


def test_design_report_without_a_group_fails(tmp_path):
    text = "".join(line for line in DESIGN_REPORT.splitlines(True) if not line.startswith("Clock"))
    assert "no Clock line" in parse(power_ratios.parse_design, tmp_path, text)


def test_design_report_in_other_units_fails(tmp_path):
    text = DESIGN_REPORT.replace("(Watts)", "(mW)")
    assert "unparsed line 2" in parse(power_ratios.parse_design, tmp_path, text)


def test_design_report_off_its_total_fails(tmp_path):
    text = DESIGN_REPORT.replace("4.908328e-03  25.7%", "5.908328e-03  25.7%")
    assert "does not add up" in parse(power_ratios.parse_design, tmp_path, text)


def test_macro_report_parsed(tmp_path):
    count, rows = parse(power_ratios.parse_macros, tmp_path, MACRO_REPORT)
    assert count == 2
    assert rows["u_maxima.u_macro"] == [2.128641e-04, 0.0, 9.900769e-08, 2.129631e-04]


def test_macro_report_with_a_bad_number_fails(tmp_path):
    text = MACRO_REPORT.replace("2.128641e-04", "2.128641e-0x")
    assert "unparsed line 6: '2.128641e-0x" in parse(power_ratios.parse_macros, tmp_path, text)


def test_activity_of_an_unknown_origin_fails(tmp_path):
    text = "port clk 1.15e+08 0.500 clock\npins cell input vcd 46599\npins cell output guessed 3\n"
    assert "unparsed line 3" in parse(power_ratios.parse_activity, tmp_path, text)


def test_libraries_at_two_corners_fail(tmp_path):
    files = [str(KIT / "lib" / name) for name in ("a_typ_1p20V_25C.lib", "b_typ_1p20V_25C.lib")]
    lines = [f"library a 1.0 1.2000000476837158 25.0 {files[0]}", f"library b 1.0 1.08 125.0 {files[1]}"]
    libraries = parse(power_ratios.parse_libraries, tmp_path, "\n".join(lines) + "\n")
    results = {run: {"libraries": libraries} for run in ("workload", "half_load", "idle")}
    args = type("Args", (), {"liberty": files, "views": files})
    with pytest.raises(power_ratios.Failure, match="2 different operating conditions"):
        power_ratios.corner(results, args)


MACRO_LIBERTY = """\
library (macros) {
  /* a brace in a comment: { */
  cell (RM_IHPSG13_1P_64x8) {
    pin (A_CLK) { direction : input; clock : true; }
    pin (A_DIN) {
      direction : input;
      timing () { related_pin : "A_CLK"; timing_type : setup_rising; rise_constraint (scalar) { values ("0.1"); } }
    }
    bus (A_DOUT) {
      direction : output;
      timing () {
        related_pin : "A_CLK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("3.0"); }
      }
    }
  }
  cell (sg13g2_dfrbpq_1) {
    pin (Q) { direction : output; timing () { related_pin : "CLK"; timing_type : rising_edge; } }
  }
}
"""


def test_macro_read_arcs_removed():
    text, removed = power_ratios.read_arcs_removed(MACRO_LIBERTY, "RM_IHPSG13_*", "macros.lib")
    print(text)
    assert removed == 1
    assert "setup_rising" in text and "cell_rise" not in text
    assert text.count("rising_edge") == 1 and 'related_pin : "CLK"' in text
    assert "bus (A_DOUT) {\n      direction : output;\n      \n    }\n" in text


def test_macro_without_a_read_arc_fails():
    text = MACRO_LIBERTY.replace("timing_type : rising_edge;\n", "timing_type : combinational;\n")
    with pytest.raises(power_ratios.Failure, match="RM_IHPSG13_1P_64x8 has no clock-to-output arc"):
        power_ratios.read_arcs_removed(text, "RM_IHPSG13_*", "macros.lib")


def test_macro_group_left_open_fails():
    text = MACRO_LIBERTY[:MACRO_LIBERTY.index("  cell (sg13g2_dfrbpq_1)")]
    with pytest.raises(power_ratios.Failure, match="is not closed"):
        power_ratios.read_arcs_removed(text.replace("  }\n  }\n", "  }\n", 1), "RM_IHPSG13_*", "macros.lib")


ANNOTATION_REPORT = """\
vcd             4
unannotated     0
Annotated pins:
  vcd clk
  vcd ram/A_CLK
  vcd ram/A_DOUT[0]
  vcd hold0/D
"""


def test_annotation_listing_parsed(tmp_path):
    counts, recorded = parse(power_ratios.parse_annotation, tmp_path, ANNOTATION_REPORT)
    assert counts == {"vcd": 4, "unannotated": 0}
    assert recorded == ["clk", "ram/A_CLK", "ram/A_DOUT[0]", "hold0/D"]


def test_annotation_listing_short_of_its_count_fails(tmp_path):
    text = ANNOTATION_REPORT.replace("  vcd hold0/D\n", "")
    assert "lists 3 annotated pins, its counts give 4" in parse(power_ratios.parse_annotation, tmp_path, text)


def test_recorded_pin_without_activity_fails(tmp_path):
    _, recorded = power_ratios.parse_annotation(write(tmp_path / "annotation.txt", ANNOTATION_REPORT))
    origins = parse(power_ratios.parse_pin_origins, tmp_path,
                    "clock ram/A_CLK\nunknown ram/A_DOUT[0]\nunknown hold0/D\nvcd hold0/Q\n")
    origins["clk"] = "clock"
    with pytest.raises(power_ratios.Failure, match=r"simulated activity of 2 pins .* \(2 unknown\), "
                                                    r"first ram/A_DOUT\[0\], hold0/D"):
        power_ratios.check_simulated(recorded, origins, "workload")
    origins.update({"ram/A_DOUT[0]": "vcd", "hold0/D": "vcd"})
    power_ratios.check_simulated(recorded, origins, "workload")


def test_recorded_pin_the_timer_does_not_list_fails(tmp_path):
    origins = {"clk": "clock", "ram/A_CLK": "clock", "hold0/D": "vcd"}
    with pytest.raises(power_ratios.Failure, match="does not list, first ram/A_DOUT"):
        power_ratios.check_simulated(["clk", "ram/A_CLK", "ram/A_DOUT[0]", "hold0/D"], origins, "workload")


def test_pin_list_with_an_unknown_origin_fails(tmp_path):
    assert "unparsed line 2" in parse(power_ratios.parse_pin_origins, tmp_path, "vcd hold0/D\nguessed hold0/Q\n")


def test_stored_verdict_passes(tmp_path):
    (tmp_path / "report.txt").write_text(STORED_REPORT)
    result = verdict(tmp_path / "report.txt")
    assert result.returncode == 0
    assert "power: idle / full load 14.6% against 15%: PASS" in result.stdout
    assert "power: half load / full load 58.1% against 60%: PASS" in result.stdout


def test_stored_verdict_of_a_failed_ratio_fails(tmp_path):
    text = STORED_REPORT.replace("14.6%   15.0%  PASS", "15.2%   15.0%  FAIL").replace("Result: PASS", "Result: FAIL")
    (tmp_path / "report.txt").write_text(text)
    result = verdict(tmp_path / "report.txt")
    assert result.returncode == 1
    assert "power: idle / full load 15.2% against 15%: FAIL" in result.stdout


def test_stored_verdict_against_an_idle_bar(tmp_path):
    (tmp_path / "report.txt").write_text(STORED_REPORT)
    assert verdict(tmp_path / "report.txt", "--idle-max-pct", "15").returncode == 0
    result = verdict(tmp_path / "report.txt", "--idle-max-pct", "4")
    assert result.returncode == 1
    assert "idle / full load 14.6% against the bar of 4%: FAIL" in result.stdout


def test_stored_verdict_of_a_cut_report_fails(tmp_path):
    (tmp_path / "report.txt").write_text(STORED_REPORT.replace("Result: PASS\n", ""))
    result = verdict(tmp_path / "report.txt")
    assert result.returncode == 1
    assert "no finished power report" in result.stdout


def test_stored_verdict_against_its_ratios_fails(tmp_path):
    (tmp_path / "report.txt").write_text(STORED_REPORT.replace("58.1%   60.0%  PASS", "61.0%   60.0%  FAIL"))
    result = verdict(tmp_path / "report.txt")
    assert result.returncode == 1
    assert "disagrees with its ratios" in result.stdout


def test_instance_report_with_negative_internal_power_parsed(tmp_path):
    antenna = " -9.645086e-14 0.000000e+00 4.320002e-12 4.223551e-12 ANTENNA_2\n"
    text = MACRO_REPORT.replace("count 2", "count 3") + antenna
    count, rows = parse(power_ratios.parse_macros, tmp_path, text)
    assert count == 3 and rows["ANTENNA_2"][0] == -9.645086e-14


# A small netlist of both clocks, with a root gate ahead of a unit gate
SPLIT_NETLIST = r"""// clock domains
module small (clk, hclk, rst_n, hresetn, pix_tvalid, ahb_hsel, scan_en, ahb_hrdata, bs_tdata);
 input clk;
 input hclk;
 input rst_n;
 input hresetn;
 input pix_tvalid;
 input ahb_hsel;
 input scan_en;
 output [1:0] ahb_hrdata;
 output [1:0] bs_tdata;

 wire [1:0] rd;
 wire \u_unit.count_q ;

 sg13g2_inv_8 clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 sg13g2_buf_8 clkbuf_1_0_clk (.A(clknet_0_clk), .X(clknet_1_0_clk));
 sg13g2_buf_8 clkbuf_1_1_clk (.A(clknet_0_clk), .X(clknet_1_1_clk));
 sg13g2_antennanp ANTENNA_1 (.A(clknet_0_clk));
 sg13g2_slgcp_1 \u_root.u_cell  (.GATE(run_q), .SCE(scan_en), .CLK(clknet_1_0_clk), .GCLK(root_gclk));
 sg13g2_buf_4 clkbuf_0_root_gclk (.A(root_gclk), .X(root_net));
 sg13g2_slgcp_1 \u_unit.u_cell  (.GATE(unit_en), .SCE(scan_en), .CLK(root_net), .GCLK(unit_gclk));
 sg13g2_inv_2 clkbuf_0_unit_gclk (.A(unit_gclk), .Y(unit_net));
 sg13g2_inv_2 clkbuf_1_unit_gclk (.A(unit_net), .Y(unit_leaf));
 sg13g2_dfrbpq_1 \u_unit.count[0]$_DFF_PP0_  (.Q(\u_unit.count_q ), .CLK(unit_leaf), .D(count_d), .RESET_B(rst_n));
 sg13g2_dlhq_1 \u_root.held  (.GATE(root_net), .D(\u_unit.count_q ), .Q(held_q));
 sg13g2_dfrbpq_1 run_q_reg (.CLK(clknet_1_1_clk), .D(pix_tvalid), .RESET_B(rst_n), .Q(run_q));
 sg13g2_sdfrbpq_1 spare_0_sdfrbpq_1_0 (.CLK(clknet_1_1_clk), .RESET_B(spare_hi), .SCD(spare_lo), .D(spare_lo),
    .SCE(spare_lo));
 sg13g2_tiehi spare_0_tiehi_0 (.L_HI(spare_hi));
 sg13g2_tielo spare_0_tielo_0 (.L_LO(spare_lo));
 RM_IHPSG13_1P_256x32_c2_bm_bist \u_unit.u_macro  (.A_CLK(unit_leaf), .A_MEN(run_q), .A_DIN({\u_unit.count_q ,
    1'b0}), .A_DOUT(rd));
 sg13g2_inv_1 \u_unit.count_next  (.A(\u_unit.count_q ), .Y(count_d));
 sg13g2_buf_1 rdbuf (.A(rd[0]), .X(bs_tdata[0]));
 sg13g2_inv_1 scan_inv (.A(scan_en), .Y(scan_n));
 sg13g2_and2_1 unit_en_and (.A(scan_n), .B(run_q), .X(unit_en));
 sg13g2_buf_1 pix_buf (.A(pix_tvalid), .X(bs_tdata[1]));
 sg13g2_buf_8 clkbuf_0_hclk (.A(hclk), .X(hclknet_0));
 sg13g2_slgcp_1 \u_control.u_gate.u_cell  (.GATE(ahb_hsel), .SCE(scan_en), .CLK(hclknet_0), .GCLK(hgclk));
 sg13g2_sdfrbpq_1 \u_control.ahb_hrdata[0]$_DFFE_PN0P_  (.Q(ahb_hrdata[0]), .CLK(hgclk), .D(hrdata_d),
    .RESET_B(hresetn), .SCD(scan_en), .SCE(scan_en));
 sg13g2_dfrbpq_1 \u_control.sel_q$_DFF_PN0_  (.CLK(hclknet_0), .D(ahb_hsel), .RESET_B(hresetn), .Q(sel_q));
 sg13g2_nand2_1 hrdata_nand (.A(sel_q), .B(ahb_hsel), .Y(hrdata_d));
 sg13g2_buf_1 hsel_buf (.A(ahb_hsel), .X(ahb_hrdata[1]));
 sg13g2_xor2_1 \u_crossing.flag  (.A(sel_q), .B(run_q), .X(cross));
 sg13g2_nand2_1 cross_use (.A(cross), .B(spare_lo), .Y(cross_n));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
"""

# Domain and row (order, step) of each cell, under the timer's names
SPLIT_CLASSES = {
    "clkbuf_0_clk": ("clk", (0, 1)), "clkbuf_1_0_clk": ("clk", (0, 2)), "clkbuf_1_1_clk": ("clk", (0, 2)),
    "u_root.u_cell": ("clk", (1, 1)), "u_unit.u_cell": ("clk", (1, 2)),
    "clkbuf_0_root_gclk": ("clk", (2, 1)), "clkbuf_0_unit_gclk": ("clk", (2, 2)), "clkbuf_1_unit_gclk": ("clk", (2, 2)),
    r"u_unit.count\[0\]$_DFF_PP0_": ("clk", (3, 0)), "u_root.held": ("clk", (3, 0)),
    "run_q_reg": ("clk", (4, 0)), "spare_0_sdfrbpq_1_0": ("clk", (4, 0)),
    "ANTENNA_1": ("clk", (5, 0)), "u_unit.count_next": ("clk", (5, 0)), "rdbuf": ("clk", (5, 0)),
    "unit_en_and": ("clk", (5, 0)), "pix_buf": ("clk", (5, 0)),
    "clkbuf_0_hclk": ("hclk", (0, 1)), "u_control.u_gate.u_cell": ("hclk", (1, 1)),
    r"u_control.ahb_hrdata\[0\]$_DFFE_PN0P_": ("hclk", (3, 0)), "u_control.sel_q$_DFF_PN0_": ("hclk", (4, 0)),
    "hrdata_nand": ("hclk", (5, 0)), "hsel_buf": ("hclk", (5, 0)),
    "u_crossing.flag": (None, (5, 0)), "cross_use": (None, (5, 0)), "scan_inv": (None, (5, 0)),
    "spare_0_tiehi_0": (None, (5, 0)), "spare_0_tielo_0": (None, (5, 0)), "FILLER_0_0": (None, (5, 0)),
}
SPLIT_MACRO = "u_unit.u_macro"
SPLIT_SCALES = {"workload": 1.0, "half_load": 0.5, "idle": 0.1}


def split_powers(run):
    """Internal, switching and leakage power of each instance in watts, with the filler at zero."""
    powers = {}
    for index, name in enumerate([*SPLIT_CLASSES, SPLIT_MACRO]):
        scale = 0.0 if name.startswith("FILLER") else SPLIT_SCALES[run]
        powers[name] = ((index + 1) * 2e-5 * scale, (index + 1) * 1e-5 * scale, (index + 1) * 1e-9)
    return powers


def split_reports(run):
    """The timer's instance report and design report of one window."""
    powers = split_powers(run)
    rows = [f"{internal:13.6e} {switching:12.6e} {leakage:12.6e} {internal + switching + leakage:12.6e} {name}"
            for name, (internal, switching, leakage) in powers.items()]
    instances = ("     Internal    Switching      Leakage        Total\n"
                 "        Power        Power        Power        Power (Watts)\n" + "-" * 52 + "\n"
                 + "\n".join(rows) + "\n")
    groups = {group: [0.0] * 3 for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    for name, values in powers.items():
        order = 9 if name == SPLIT_MACRO else SPLIT_CLASSES[name][1][0]
        group = ("Macro" if order == 9 else "Sequential" if order in (3, 4) else "Clock" if order < 3
                 else "Combinational")
        groups[group] = [total + value for total, value in zip(groups[group], values)]
    groups["Total"] = [sum(row[kind] for row in groups.values()) for kind in range(3)]
    lines = ["Group                    Internal    Switching      Leakage        Total",
             "                            Power        Power        Power        Power (Watts)", "-" * 72]
    for group, row in groups.items():
        if group == "Total":
            lines.append("-" * 72)
        lines.append(f"{group:<20} {row[0]:.6e} {row[1]:.6e} {row[2]:.6e} {sum(row):.6e} 100.0%")
    return instances, "\n".join(lines) + "\n"


@pytest.fixture
def split_case(tmp_path):
    (tmp_path / "small.v").write_text(SPLIT_NETLIST)
    for run in SPLIT_SCALES:
        (tmp_path / run).mkdir()
        instances, design = split_reports(run)
        (tmp_path / run / "instances.txt").write_text(instances)
        (tmp_path / run / "design.txt").write_text(design)
    return tmp_path


def split(path, *extra):
    command = [sys.executable, str(SCRIPT), "split", "--netlist", str(path / "small.v")]
    command += [item for run in SPLIT_SCALES for item in ("--instances", f"{run}={path / run / 'instances.txt'}")]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_split_by_clock_domain(split_case):
    netlist = power_ratios.read_netlist(split_case / "small.v")
    classes, macros = power_ratios.classify(netlist, ["clk", "hclk"], power_ratios.port_rules([]), "RM_IHPSG13_*")
    assert classes == SPLIT_CLASSES
    assert macros == {SPLIT_MACRO}
    assert netlist["instances"][SPLIT_MACRO][1]["A_DIN"] == ["\\u_unit.count_q", None]
    assert netlist["instances"][SPLIT_MACRO][1]["A_DOUT"] == ["rd[1]", "rd[0]"]

    result = split(split_case)
    assert result.returncode == 0
    assert "clk: 2 tree levels ahead of the gates, 2 clock gates, 2 of 4 registers behind a gate" in result.stdout
    rows = {}
    domain = None
    for line in result.stdout[result.stdout.index("Domain "):].splitlines():
        words = line.split()
        if len(words) >= 5 and words[-4].isdigit():
            label = " ".join(words[:-4])
            if label.startswith(("clk ", "hclk ", "mixed or none ", "all ")):
                domain, label = ("mixed or none", label[14:]) if label.startswith("mixed") else label.split(" ", 1)
            rows[(domain, label)] = [int(words[-4])] + [float(word) for word in words[-3:]]

    # each row holds its cells' total less leakage, each leakage row the leakage alone
    expected = {}
    for run_index, run in enumerate(SPLIT_SCALES):
        for name, (internal, switching, leakage) in split_powers(run).items():
            if name == SPLIT_MACRO:
                continue
            clock, row = SPLIT_CLASSES[name]
            label = power_ratios.row_label(row)
            for key, value in (((clock or "mixed or none", label), internal + switching),
                               ((clock or "mixed or none", "leakage"), leakage),
                               (("all", "total"), internal + switching + leakage)):
                counts = expected.setdefault(key, [set(), 0.0, 0.0, 0.0])
                counts[0].add(name)
                counts[run_index + 1] += value * 1e3
    for key, (names, *values) in expected.items():
        print(key, rows[key])
        assert rows[key][0] == len(names)
        assert rows[key][1:] == pytest.approx(values, abs=1e-4)
    assert rows[("clk", "gated tree depth 2")][0] == 2 and rows[("clk", "clock gates depth 2")][0] == 1
    assert rows[("mixed or none", "combinational")][0] == 6

    # the clock network behind a gate: the gated trees and the second gate
    network = [name for name, (clock, (order, _)) in SPLIT_CLASSES.items() if clock == "clk" and order < 3]
    behind = [name for name in network if SPLIT_CLASSES[name][1][0] == 2 or SPLIT_CLASSES[name][1] == (1, 2)]
    powers = split_powers("workload")
    share = sum(sum(powers[name][:2]) for name in behind) / sum(sum(powers[name][:2]) for name in network)
    line = next(line for line in result.stdout.splitlines() if line.startswith("clk ") and "%" in line)
    assert line.split()[1] == f"{share * 100:.1f}%"
    assert rows[("clk", "behind gates")][0] == len(behind) + 2
    assert rows[("hclk", "ahead of gates")][0] == 3


def test_split_of_an_instance_the_netlist_lacks_fails(split_case):
    report = split_case / "half_load" / "instances.txt"
    report.write_text(report.read_text() + " 1.000000e-06 0.000000e+00 1.000000e-09 1.001000e-06 u_unit.ghost\n")
    result = split(split_case)
    assert result.returncode == 1
    assert "half load: the instance report names 1 instance that the netlist lacks, first u_unit.ghost" in result.stdout


def test_split_of_a_cell_missing_from_the_instance_report_fails(split_case):
    report = split_case / "idle" / "instances.txt"
    report.write_text("".join(line for line in report.read_text().splitlines(True) if not line.endswith(" rdbuf\n")))
    result = split(split_case)
    assert result.returncode == 1
    assert "idle: the instance report lacks 1 instance of the netlist, first rdbuf" in result.stdout


def test_split_off_the_design_total_fails(split_case):
    design = split_case / "workload" / "design.txt"
    rows = [line.split() for line in design.read_text().splitlines()]
    clock = next(row for row in rows if row[0] == "Clock")
    total = next(row for row in rows if row[0] == "Total")
    text = design.read_text()
    for row in (clock, total):
        moved = f"{float(row[1]) + 1e-4:.6e} {row[2]} {row[3]} {float(row[4]) + 1e-4:.6e}"
        text = text.replace(" ".join(row[1:5]), moved)
    design.write_text(text)
    result = split(split_case, "--design", f"workload={design}")
    assert result.returncode == 1
    assert "full load: the standard cells' internal power adds up to" in result.stdout
    assert "the timer's design report gives" in result.stdout


def test_split_without_a_design_report_fails(split_case):
    (split_case / "idle" / "design.txt").unlink()
    result = split(split_case)
    assert result.returncode == 1
    assert "cannot read power report" in result.stdout


def test_split_of_an_unparsed_netlist_line_fails(split_case):
    netlist = SPLIT_NETLIST.replace(" wire [1:0] rd;", " wire [1:0] rd;\n assign bs_tdata[1] = run_q;")
    (split_case / "small.v").write_text(netlist)
    result = split(split_case)
    assert result.returncode == 1
    assert "small.v: unparsed line 14: 'assign bs_tdata[1] = run_q;'" in result.stdout
    (split_case / "small.v").write_text(SPLIT_NETLIST.replace(".A(pix_tvalid), .X(bs_tdata[1])",
                                                              ".A(pix_tvalid), X(bs_tdata[1])"))
    result = split(split_case)
    assert result.returncode == 1
    assert "small.v: unparsed line 39: 'sg13g2_buf_1 pix_buf (.A(pix_tvalid), X(bs_tdata[1]));'" in result.stdout
    (split_case / "small.v").write_text(SPLIT_NETLIST.replace(".A(scan_en), .Y(scan_n)", ".A(~scan_en), .Y(scan_n)"))
    result = split(split_case)
    assert result.returncode == 1
    assert "small.v: unparsed line 37: 'sg13g2_inv_1 scan_inv (.A(~scan_en), .Y(scan_n));'" in result.stdout


def test_split_of_a_clock_into_logic_fails(split_case):
    (split_case / "small.v").write_text(SPLIT_NETLIST.replace(".A(sel_q), .B(run_q), .X(cross)",
                                                              ".A(sel_q), .B(root_net), .X(cross)"))
    result = split(split_case)
    assert result.returncode == 1
    assert "the clk network reaches pin B of u_crossing.flag (sg13g2_xor2_1), which is neither" in result.stdout


def test_split_of_an_unknown_cell_fails(split_case):
    (split_case / "small.v").write_text(SPLIT_NETLIST.replace("sg13g2_fill_2 FILLER_0_0", "other_fill_2 FILLER_0_0"))
    result = split(split_case)
    assert result.returncode == 1
    assert "FILLER_0_0 is a other_fill_2, neither a standard cell of the kit nor a macro" in result.stdout


def test_split_of_an_unclocked_register_fails(split_case):
    (split_case / "small.v").write_text(SPLIT_NETLIST.replace(".CLK(clknet_1_1_clk), .D(pix_tvalid)",
                                                              ".CLK(scan_n), .D(pix_tvalid)"))
    result = split(split_case)
    assert result.returncode == 1
    assert "the clock pins of 1 instance take no clock from clk or hclk, first run_q_reg (sg13g2_dfrbpq_1)" \
        in result.stdout


BARRED_REPORT = STORED_REPORT.replace("\nResult:", """
full load standard cells     13.7666 mW
half load standard cells      8.0245 mW
idle standard cells           1.9994 mW

Result:""")


def test_stored_verdict_within_the_bars_passes(tmp_path):
    (tmp_path / "report.txt").write_text(BARRED_REPORT)
    result = verdict(tmp_path / "report.txt", "--idle-max-mw", "2.0", "--full-max-mw", "14", "--half-max-pct", "60")
    assert result.returncode == 0
    assert "power: idle standard cells 1.9994 mW against the bar of 2 mW: PASS" in result.stdout
    assert "power: full load standard cells 13.7666 mW against the bar of 14 mW: PASS" in result.stdout
    assert "power: half load / full load 58.1% against the bar of 60%: PASS" in result.stdout


def test_stored_verdict_over_a_bar_fails(tmp_path):
    (tmp_path / "report.txt").write_text(BARRED_REPORT)
    result = verdict(tmp_path / "report.txt", "--idle-max-mw", "1.99", "--half-max-pct", "60")
    assert result.returncode == 1
    assert "power: idle standard cells 1.9994 mW against the bar of 1.99 mW: FAIL" in result.stdout
    assert "Result" not in result.stdout and "report.txt: FAIL" in result.stdout
    result = verdict(tmp_path / "report.txt", "--half-max-pct", "58")
    assert result.returncode == 1
    assert "power: half load / full load 58.1% against the bar of 58%: FAIL" in result.stdout


def test_stored_verdict_of_a_bar_without_its_line_fails(tmp_path):
    (tmp_path / "report.txt").write_text(STORED_REPORT)
    assert verdict(tmp_path / "report.txt").returncode == 0
    result = verdict(tmp_path / "report.txt", "--full-max-mw", "14")
    assert result.returncode == 1
    assert "has no 'full load standard cells' line for the bar of 14 mW" in result.stdout
