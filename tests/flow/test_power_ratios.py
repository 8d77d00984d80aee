"""Power ratio script on a small gated design."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_ratios.py"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell"
FLOPS = 8
HALF_PERIOD_PS = 5000
CYCLES = 100
SCOPE = ("power_tb", "bench", "dut")


def netlist():
    lines = ["module tiny (clk, en, rst_n, scan_en, done);",
             "  input clk;", "  input en;", "  input rst_n;", "  input scan_en;", "  output done;",
             "  wire gclk;"]
    lines += [f"  wire q{index};\n  wire d{index};" for index in range(FLOPS)]
    lines.append("  sg13g2_slgcp_1 gate (.CLK(clk), .GATE(en), .SCE(scan_en), .GCLK(gclk));")
    for index in range(FLOPS):
        lines.append(f"  sg13g2_dfrbpq_1 flop{index} (.CLK(gclk), .D(d{index}), .RESET_B(rst_n), .Q(q{index}));")
        lines.append(f"  sg13g2_inv_1 inv{index} (.A(q{index}), .Y(d{index}));")
    lines += ["  sg13g2_buf_1 out (.A(q0), .X(done));", "endmodule"]
    return "\n".join(lines) + "\n"


def pins():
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
    return table


def initial(enabled):
    state = {"clk": 0, "en": int(enabled(0)), "rst_n": 1, "scan_en": 0, "gclk": 0}
    for index in range(FLOPS):
        state[f"q{index}"] = index % 2
        state[f"d{index}"] = 1 - index % 2
    state["done"] = state["q0"]
    return state


def waves(enabled):
    """Signal changes of CYCLES clk cycles, the gate open while enabled(cycle) holds."""
    state = initial(enabled)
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
        else:
            new["gclk"] = 0
            new["en"] = int(enabled(step // 2))
        changes.append((step * HALF_PERIOD_PS, {name: value for name, value in new.items() if value != state[name]}))
        state = new
    return changes


def vcd(enabled):
    table = pins()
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

    start = initial(enabled)
    lines += ["#0", "$dumpvars"]
    lines += [f"{start[signal]}{codes[pin]}" for pin, signal in sorted(table.items())]
    lines.append("$end")
    for time, changed in waves(enabled):
        lines.append(f"#{time}")
        lines += [f"{changed[signal]}{codes[pin]}" for pin, signal in sorted(table.items()) if signal in changed]
    return "\n".join(lines) + "\n"


def spef():
    nets = {}
    for pin, signal in pins().items():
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
                direction = "O" if pin[1] in ("GCLK", "Q", "Y", "X") else "I"
                lines.append(f"*I {pin[0]}:{pin[1]} {direction}")
        lines += ["*CAP", f"1 {signal}:1 0.002", "*END", ""]
    return "\n".join(lines) + "\n"


def sim_log(first_cycle):
    return (f"POWER window_from_ns 0.000 cycle {first_cycle}\n"
            f"POWER window_to_ns {CYCLES * 2 * HALF_PERIOD_PS / 1000:.3f} cycle {first_cycle + CYCLES}\n"
            "POWER ERRORS 0\n")


@pytest.fixture
def case(tmp_path):
    """A consistent case: full load always gated on, half load for half the cycles, idle never."""
    (tmp_path / "tiny.v").write_text(netlist())
    (tmp_path / "tiny.spef").write_text(spef())
    (tmp_path / "tiny.sdc").write_text("create_clock -name clk -period 10 [get_ports clk]\n")
    (tmp_path / "workload.vcd").write_text(vcd(lambda cycle: True))
    (tmp_path / "half_load.vcd").write_text(vcd(lambda cycle: cycle < CYCLES // 2))
    (tmp_path / "idle.vcd").write_text(vcd(lambda cycle: False))
    rows = "".join(f"{run} 0.000 {CYCLES * 2 * HALF_PERIOD_PS / 1000:.3f} {CYCLES}\n"
                   for run in ("workload", "half_load", "idle"))
    (tmp_path / "windows.txt").write_text("# run from_ns to_ns cycles\n" + rows)
    for run in ("workload", "half_load", "idle"):
        (tmp_path / f"{run}.log").write_text(sim_log(10))
    return tmp_path


def run(path, *extra):
    command = [sys.executable, str(SCRIPT), "report", "--netlist", str(path / "tiny.v"), "--top", "tiny",
               "--spef", str(path / "tiny.spef"),
               "--lef", str(KIT / "lef" / "sg13g2_tech.lef"), "--lef", str(KIT / "lef" / "sg13g2_stdcell.lef"),
               "--liberty", str(KIT / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"),
               "--sdc", str(path / "tiny.sdc"), "--windows", str(path / "windows.txt"),
               "--macros", "0", "--work", str(path / "analysis"), "--out", str(path / "report.txt")]
    for name in ("workload", "half_load", "idle"):
        command += ["--activity", f"{name}={path / (name + '.vcd')}", "--sim-log", f"{name}={path / (name + '.log')}"]
    result = subprocess.run(command + list(extra), capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_consistent_case_passes(case):
    result = run(case)
    assert result.returncode == 0
    report = (case / "report.txt").read_text()
    print(report)
    assert "Result: PASS" in report
    assert "SPEF" in report


def test_busy_idle_fails(case):
    (case / "idle.vcd").write_text(vcd(lambda cycle: cycle % 4 != 0))
    result = run(case)
    assert result.returncode == 1
    assert "idle / full load" in result.stdout and "FAIL" in result.stdout
    assert "Result: FAIL" in (case / "report.txt").read_text()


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
