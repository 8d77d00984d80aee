#!/usr/bin/env python3
"""Bank store counterexample listing"""
import argparse
import pathlib
import sys

# Columns of the listing: heading, signal of store_top, and how it is shown. A macro column shows the
# parity of a word address while the request beside it is presented, and a dash otherwise.
COLUMNS = (
    ("rst", "rst_n", "bit"),
    ("banks", None, "banks"),
    ("code", "code_rd_en", "bit"),
    ("cm", "code_rd_addr", "code_rd_en"),
    ("lrd", "lift_rd_en", "bit"),
    ("rm", "lift_rd_addr", "lift_rd_en"),
    ("lwr", "lift_wr_en", "bit"),
    ("wm", "lift_wr_addr", "lift_wr_en"),
    ("adv", "lift_advance", "bit"),
    ("wreq", "port_wr_request", "bit"),
    ("wgnt", "port_wr_grant", "bit"),
    ("wmac", "port_wr_word", "port_wr_request"),
    ("rgnt", "port_rd_grant", "bit"),
    ("q", "queue_count", "number"),
    ("fifo", "fifo_count", "number"),
    ("load", "load_wr_en", "bit"),
    ("lm", "load_wr_addr", "load_wr_en"),
    ("lgnt", "load_wr_grant", "bit"),
    ("age", "load_age", "number"),
    ("men", "macro_men", "pair"),
    ("wen", "macro_wen", "pair"),
    ("rdw", "lift_read_waits", "number"),
    ("wrw", "lift_write_waits", "number"),
    ("tkw", "lift_taken_waits", "number"),
    ("ldw", "load_waits", "number"),
)
STATES = "FLDTRC"


def read_vcd(path):
    """Values of the top module's signals at each solver step, as integers (None where unknown)."""
    codes = {}
    scope = []
    steps = []
    values = {}
    step_code = None
    new_step = False
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and not scope and words[4] == "smt_step":
                step_code = words[3]
            elif words[0] == "$var" and len(scope) == 1:
                codes[words[3]] = words[4]
            elif words[0].startswith("#"):
                if new_step:
                    steps.append(dict(values))
                new_step = False
            elif words[0][0] == "b" and len(words) == 2:
                bits = words[0][1:]
                if words[1] == step_code:
                    new_step = True
                elif words[1] in codes:
                    values[codes[words[1]]] = int(bits, 2) if set(bits) <= {"0", "1"} else None
            elif words[0][0] in "01xz" and words[0][1:] in codes:
                values[codes[words[0][1:]]] = int(words[0][0]) if words[0][0] in "01" else None
    if new_step:
        steps.append(dict(values))
    return steps


def cell(step, name, kind):
    if kind == "banks":
        first, second = step.get("state0"), step.get("state1")
        if first is None or second is None or max(first, second) >= len(STATES):
            return "??"
        return STATES[first] + STATES[second]
    value = step.get(name)
    if value is None:
        return "?"
    if kind == "pair":
        return f"{value:02b}"
    if kind not in ("bit", "number"):
        return str(bin(value & 0x3FF).count("1") & 1) if step.get(kind) else "-"
    return str(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    if not steps or "rst_n" not in steps[0]:
        sys.exit(f"store trace: no store_top signals in {args.vcd}")

    # Drop the copy of the last step that closes the trace
    if len(steps) > 1 and steps[-1] == steps[-2]:
        steps.pop()

    # List one line a clk cycle; the banks are F(ree), L(oading), D (loaded), T (lifting), R(eady), C(oding)
    widths = [max(len(heading), 2) for heading, _, _ in COLUMNS]
    print(f"counterexample {pathlib.Path(args.vcd).name}, {len(steps)} steps, macro bits as W1 W0")
    print("step " + " ".join(heading.rjust(width) for (heading, _, _), width in zip(COLUMNS, widths)))
    for number, step in enumerate(steps):
        row = [cell(step, name, kind).rjust(width) for (_, name, kind), width in zip(COLUMNS, widths)]
        print(f"{number:>4} " + " ".join(row))


if __name__ == "__main__":
    main()
