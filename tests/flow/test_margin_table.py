"""Margin table script on a small made-up sign-off report."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "margin_table.py"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def passing(name, text):
    return {"name": name, "status": "pass", "text": text}


def report():
    slack, electrical, clocks = [], [], []
    for mode in ("func", "shift"):
        for corner in CORNERS:
            for check, value in (("setup", 1.25), ("output_setup", 2.0), ("hold", 0.05), ("output_hold", 0.2),
                                 ("pulse_width", 3.8), ("recovery", 2.5), ("removal", 0.27)):
                if mode == "shift" and check in ("recovery", "removal"):
                    continue
                slack.append(passing(f"{check}/{mode}/{corner}", f"{value} ns (at least 0), a/Q to b/D"))
            electrical.append(passing(f"slew/{mode}/{corner}", "0 pins over; worst m/A 0.3084 ns (at most 0.5952)"))
            electrical.append(passing(f"capacitance/{mode}/{corner}", "0 pins over; worst m/Y 32.27 fF (at most 64)"))
            electrical.append(passing(f"fanout/{mode}/{corner}", "0 pins over; worst g/X 8 (at most 8)"))
            for clock in ("clk", "hclk"):
                clocks.append(passing(f"port_skew/{mode}/{corner}/{clock}",
                                      "0.106 ns (at most 0.5), r/CLK at 2.871, mean 2.765; 0 of 201 port registers over"))
    ir = [passing("drop/VDD", "0.088167 % (at most 3), 1.06 mV at c1 (795.12, 427.647)"),
          passing("drop/VSS", "0.11408 % (at most 3), 1.37 mV at c2 (769.68, 854.669)")]
    checks = {"slack": slack, "electrical": electrical, "clocks": clocks, "ir": ir}
    return {"verdict": "PASS", "figures": {"bench_tile_cycles": 15428.0, "bench_lanes": 4.0},
            "checks": {name: {"items": items} for name, items in checks.items()}}


CHECKS = """check_floorplan: utilization 53.5% (cells 1 um2, macros 2 um2, core 3 um2)
check_floorplan: all targets met
gating_share: share 97.1% (at least 90%)
gating_share: PASS
"""
POWER = """Ratio                   Measured   Limit  Result
idle / full load           14.6%   15.0%  PASS
half load / full load      58.1%   60.0%  PASS
"""


def run(tmp_path, data, checks=CHECKS, power=POWER):
    (tmp_path / "report.json").write_text(json.dumps(data))
    (tmp_path / "checks.log").write_text(checks)
    (tmp_path / "power.txt").write_text(power)
    command = [sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.json"),
               "--checks", str(tmp_path / "checks.log"), "--power", str(tmp_path / "power.txt"),
               "--target-utilization", "0.54", "--utilization-tolerance", "0.06", "--out", str(tmp_path / "table.rst")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


def test_table_written(tmp_path):
    result = run(tmp_path, report())
    assert result.returncode == 0
    table = (tmp_path / "table.rst").read_text()
    assert "hold, func, fast" in table
    assert "0.050 ns" in table
    assert "0.4 points" in table
    assert "956 cycles" in table


def test_missing_item_fails(tmp_path):
    data = report()
    data["checks"]["ir"]["items"].pop()
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "no item 'drop/VSS'" in result.stdout


def test_unread_text_fails(tmp_path):
    data = report()
    data["checks"]["slack"]["items"][0]["text"] = "slack unknown"
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "unread text" in result.stdout


def test_failed_gating_check_fails(tmp_path):
    result = run(tmp_path, report(), checks=CHECKS.replace("gating_share: PASS", "gating_share: FAIL"))
    assert result.returncode == 1
    assert "gating" in result.stdout
