#!/usr/bin/env python3
"""Clock-gating share of a gate-level netlist."""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_s?df[a-z]*_\d+$")
GATE_CELLS = {"sg13g2_slgcp_1": ("CLK", "GCLK"), "sg13g2_lgcp_1": ("CLK", "GCLK")}
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*|dlyb)_\d+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*([^()]*?)\s*\)")


def read_instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if pins:
            instances.append((match.group(1), match.group(2), pins))
    return instances


def clock_source(net, drivers, limit=64):
    """Follow buffers and inverters back from a clock net; return the driving cell and pin."""
    for _ in range(limit):
        if net not in drivers:
            return ("port", net)
        cell, name, pins = drivers[net]
        if cell in GATE_CELLS:
            return ("gate", name)
        if PASS_CELL.match(cell):
            inputs = [value for pin, value in pins.items() if pin in ("A", "I")]
            if len(inputs) != 1:
                return ("other", name)
            net = inputs[0]
            continue
        return ("other", name)
    return ("loop", net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min", type=float, default=90.0, help="least share in percent")
    parser.add_argument("--list", action="store_true", help="print every ungated flop")
    args = parser.parse_args()

    print(f"gating_share: reading {args.netlist}")
    instances = read_instances(args.netlist)
    drivers = {}
    for cell, name, pins in instances:
        outputs = ("GCLK",) if cell in GATE_CELLS else ("X", "Y", "Z", "Q")
        for pin in outputs:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins)

    flops = [(cell, name, pins) for cell, name, pins in instances if FLOP.match(cell)]
    if not flops:
        print("gating_share: FAIL no flops found; the netlist could not be read")
        return 1
    gated = 0
    ungated = []
    for cell, name, pins in flops:
        clock = pins.get("CLK")
        if clock is None:
            print(f"gating_share: FAIL flop {name} ({cell}) has no CLK pin")
            return 1
        kind, where = clock_source(clock, drivers)
        if kind == "gate":
            gated += 1
        else:
            ungated.append((name, kind, where))

    share = 100.0 * gated / len(flops)
    print(f"gating_share: {len(flops)} flops, {gated} behind a clock gate, {len(ungated)} not")
    if args.list:
        for name, kind, where in ungated:
            print(f"gating_share: ungated {name} clocked from {kind} {where}")
    print(f"gating_share: share {share:.1f}% (at least {args.min:.0f}%)")
    if share < args.min:
        print("gating_share: FAIL")
        return 1
    print("gating_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
