#!/usr/bin/env python3
"""Margin of every judged class, from a sign-off report and the own checks' output"""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift")
SLACK_TEXT = re.compile(r"^(-?[\d.e+-]+) ns \(at least 0\), (.+)$")
WORST_TEXT = re.compile(r"^(\d+) pins over; worst (\S+) ([\d.e+-]+) (ns|fF|) ?\(at most ([\d.e+-]+)\)$")
SKEW_TEXT = re.compile(r"^([\d.e+-]+) ns \(at most ([\d.e+-]+)\), (\S+) at ")
DROP_TEXT = re.compile(r"^([\d.e+-]+) % \(at most ([\d.e+-]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)$")
UTILIZATION_LINE = re.compile(r"^check_floorplan: utilization ([\d.]+)% ")
FLOORPLAN_PASS = "check_floorplan: all targets met"
GATING_LINE = re.compile(r"^gating_share: share ([\d.]+)% \(at least ([\d.]+)%\)$")
RATIO_LINE = re.compile(r"^(idle|half load) / full load\s+([\d.]+)%\s+([\d.]+)%\s+(PASS|FAIL)\s*$")


class Failure(Exception):
    pass


def items_of(report, check):
    if check not in report["checks"]:
        raise Failure(f"the sign-off report has no check '{check}'")
    return {item["name"]: item for item in report["checks"][check]["items"]}


def item(items, name):
    if name not in items:
        raise Failure(f"the sign-off report has no item '{name}'")
    if items[name]["status"] != "pass":
        raise Failure(f"item '{name}' did not pass: {items[name]['text']}")
    return items[name]["text"]


def slack(items, name):
    text = item(items, name)
    match = SLACK_TEXT.match(text)
    if not match:
        raise Failure(f"item '{name}': unread text '{text}'")
    return float(match.group(1)), match.group(2)


def short(corner):
    return corner.split("_")[0]


def timing_rows(report):
    items = items_of(report, "slack")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check, names in (("setup", ("setup", "output_setup")), ("hold", ("hold", "output_hold"))):
                found = [slack(items, f"{name}/{mode}/{corner}") for name in names]
                value, where = min(found)
                rows.append((f"{check}, {mode}, {short(corner)}", "slack >= 0", f"{value:.3f} ns", f"{value:.3f} ns", where))
    for corner in CORNERS:
        for check in ("recovery", "removal"):
            value, where = slack(items, f"{check}/func/{corner}")
            rows.append((f"{check}, func, {short(corner)}", "slack >= 0", f"{value:.3f} ns", f"{value:.3f} ns", where))
    widths = [slack(items, f"pulse_width/{mode}/{corner}") + (mode, corner) for mode in MODES for corner in CORNERS]
    value, where, mode, corner = min(widths)
    rows.append((f"pulse width, {mode}, {short(corner)}", "slack >= 0", f"{value:.3f} ns", f"{value:.3f} ns", where))
    return rows


def electrical_rows(report):
    items = items_of(report, "electrical")
    rows = []
    for check, unit in (("slew", "ns"), ("capacitance", "fF"), ("fanout", "")):
        for corner in CORNERS:
            worst = None
            for mode in MODES:
                text = item(items, f"{check}/{mode}/{corner}")
                match = WORST_TEXT.match(text)
                if not match or match.group(4) != unit:
                    raise Failure(f"item '{check}/{mode}/{corner}': unread text '{text}'")
                over, pin, value, _, limit = match.groups()
                margin = float(limit) - float(value)
                if int(over) != 0 or margin < 0:
                    raise Failure(f"item '{check}/{mode}/{corner}': {over} pins over")
                if worst is None or margin < worst[0]:
                    worst = (margin, pin, float(value), float(limit))
            margin, pin, value, limit = worst
            suffix = f" {unit}" if unit else ""
            digits = 0 if check == "fanout" else (3 if unit == "ns" else 1)
            rows.append((f"{check}, {short(corner)}", f"at most {limit:.{digits}f}{suffix}", f"{value:.{digits}f}{suffix}",
                         f"{margin:.{digits}f}{suffix}", pin))
    return rows


def clock_rows(report):
    items = items_of(report, "clocks")
    rows = []
    for clock in ("clk", "hclk"):
        worst = None
        for corner in CORNERS:
            text = item(items, f"port_skew/func/{corner}/{clock}")
            match = SKEW_TEXT.match(text)
            if not match:
                raise Failure(f"item 'port_skew/func/{corner}/{clock}': unread text '{text}'")
            value, limit, pin = float(match.group(1)), float(match.group(2)), match.group(3)
            if worst is None or limit - value < worst[0]:
                worst = (limit - value, value, limit, pin, corner)
        margin, value, limit, pin, corner = worst
        rows.append((f"port register skew, {clock}, {short(corner)}", f"at most {limit:.3f} ns", f"{value:.3f} ns",
                     f"{margin:.3f} ns", pin))
    return rows


def ir_rows(report):
    items = items_of(report, "ir")
    rows = []
    for rail in ("VDD", "VSS"):
        text = item(items, f"drop/{rail}")
        match = DROP_TEXT.match(text)
        if not match:
            raise Failure(f"item 'drop/{rail}': unread text '{text}'")
        value, limit, millivolts, cell, x, y = match.groups()
        rows.append((f"static IR drop, {rail}", f"at most {float(limit):.0f}%", f"{float(value):.3f}% ({millivolts} mV)",
                     f"{float(limit) - float(value):.3f} points", f"{cell} at ({x}, {y}) um"))
    return rows


def own_rows(report, checks_log, power_report, target, tolerance):
    lines = Path(checks_log).read_text().splitlines()
    rows = []

    # Utilization at placement, judged by the floorplan check
    found = [UTILIZATION_LINE.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1 or FLOORPLAN_PASS not in lines:
        raise Failure(f"{checks_log}: no single utilization line from a passing floorplan check")
    value = float(found[0].group(1))
    low, high = 100 * (target - tolerance), 100 * (target + tolerance)
    rows.append(("utilization at placement", f"{low:.0f}% to {high:.0f}% ({100 * target:.0f}% planned)", f"{value:.1f}%",
                 f"{min(value - low, high - value):.1f} points", "cells and macros over the core"))

    # Gating share of the final netlist
    found = [GATING_LINE.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1 or "gating_share: PASS" not in lines:
        raise Failure(f"{checks_log}: no single share line from a passing gating check")
    value, limit = float(found[0].group(1)), float(found[0].group(2))
    rows.append(("flops behind clock gates", f"at least {limit:.0f}%", f"{value:.1f}%", f"{value - limit:.1f} points",
                 "final netlist"))

    # Power ratios
    ratios = {}
    for line in Path(power_report).read_text().splitlines():
        match = RATIO_LINE.match(line)
        if match:
            ratios[match.group(1)] = match.groups()[1:]
    for name in ("idle", "half load"):
        if name not in ratios or ratios[name][2] != "PASS":
            raise Failure(f"{power_report}: no passing '{name} / full load' line")
        value, limit = float(ratios[name][0]), float(ratios[name][1])
        rows.append((f"{name} power, standard cells", f"at most {limit:.0f}% of full load", f"{value:.1f}%",
                     f"{limit - value:.1f} points", "typical corner, bench activity"))

    # Tile interval
    figures = report["figures"]
    for name in ("bench_tile_cycles", "bench_lanes"):
        if name not in figures:
            raise Failure(f"the sign-off report has no figure '{name}'")
    lanes = int(figures["bench_lanes"])
    limit = 65536 // lanes
    value = int(figures["bench_tile_cycles"])
    if value > limit:
        raise Failure(f"tile interval {value} cycles over {limit}")
    rows.append((f"tile interval, {lanes} lanes", f"at most {limit:,} cycles", f"{value:,} cycles",
                 f"{limit - value:,} cycles ({100 * (limit - value) / limit:.1f}%)", "bench run workload"))
    return rows


def table(rows):
    headings = ("class", "limit", "figure", "margin", "binds at")
    widths = [max(len(str(row[k])) for row in [headings, *rows]) for k in range(5)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{headings[k]:<{widths[k]}}" for k in range(5)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(f"{str(row[k]):<{widths[k]}}" for k in range(5)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a sign-off run")
    parser.add_argument("--checks", required=True, help="log of the own checks after sign-off")
    parser.add_argument("--power", required=True, help="power report")
    parser.add_argument("--target-utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for path in (args.report, args.checks, args.power):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise Failure(f"missing or empty input {path}")
        report = json.loads(Path(args.report).read_text())
        if report.get("verdict") != "PASS":
            raise Failure(f"{args.report}: verdict {report.get('verdict')}, not PASS")
        rows = timing_rows(report) + electrical_rows(report) + clock_rows(report) + ir_rows(report)
        rows += own_rows(report, args.checks, args.power, args.target_utilization, args.utilization_tolerance)
        Path(args.out).write_text(table(rows))
        print(f"margin_table: {len(rows)} rows from {args.report}, written to {args.out}")
        return 0
    except (Failure, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"margin_table: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
