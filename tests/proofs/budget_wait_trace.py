#!/usr/bin/env python3
"""Held BUDGET write trace"""
import argparse
import pathlib
import sys

UNIT_NS = 20.0 / 28

# Signals of the handshake, by the end of their path in the trace, with their names in the table
SIGNALS = [
    ("budget_wait_top.hresetn", "hresetn"),
    ("budget_wait_top.rst_n", "rst_n"),
    ("u_core_reset_sync.sampled", "reset first stage"),
    ("u_core_reset_sync.held", "reset stages"),
    ("u_crossing.core_announce", "core_announce"),
    ("u_crossing.u_core_state_sync.stage1", "core state first stage"),
    ("budget_wait_top.core_in_reset", "core_in_reset"),
    ("u_control.core_reset_q", "core_reset_q"),
    ("u_crossing.budget_request", "budget_request"),
    ("u_crossing.u_request_sync.stage1", "request first stage"),
    ("u_crossing.request_sync", "request_sync"),
    ("u_crossing.budget_take", "budget_take"),
    ("u_crossing.budget_ack", "budget_ack"),
    ("u_crossing.u_ack_sync.stage1", "ack first stage"),
    ("u_crossing.ack_sync", "ack_sync"),
    ("budget_wait_top.budget_pending", "budget_pending"),
    ("budget_wait_top.ahb_hreadyout", "ahb_hreadyout"),
]
SYNCS = ["u_core_reset_sync", "u_fabric_state_sync", "u_core_state_sync", "u_echo_sync", "u_run_sync",
         "u_request_sync", "u_ack_sync", "u_event_sync", "u_busy_sync"]


def fail(message):
    sys.exit(f"budget wait trace: {message}")


def read_vcd(path):
    """Values of every signal at each step, keyed by the full path."""
    codes = {}
    scope = []
    current = {}
    steps = {}
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            parts = line.split()
            codes.setdefault(parts[3], []).append(".".join(scope + [parts[4]]))
        elif line[:1] in ("0", "1", "x", "z"):
            for name in codes.get(line[1:], []):
                current[name] = line[0]
        elif line.startswith("b"):
            value, code = line[1:].split()
            for name in codes.get(code, []):
                current[name] = value
        if "smt_step" in current:
            steps[int(current["smt_step"], 2)] = dict(current)
    if not steps:
        fail(f"no steps in {path}")
    return [steps[index] for index in sorted(steps)]


def find(names, end):
    found = sorted((name for name in names if name == end or name.endswith("." + end)), key=len)
    if not found:
        fail(f"no signal {end} in the trace")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--before", type=int, default=3, help="hclk cycles shown ahead of the wait")
    args = parser.parse_args()

    steps = read_vcd(pathlib.Path(args.trace))
    names = list(steps[-1])

    # Drop the copy of the last step that closes the trace
    slot = find(names, "budget_wait_top.slot")
    if len(steps) > 1 and steps[-1][slot] == steps[-2][slot]:
        steps.pop()
    hclk = find(names, "budget_wait_top.hclk")
    clk = find(names, "budget_wait_top.clk")
    duration = find(names, "budget_wait_top.duration")
    ready = find(names, "budget_wait_top.ahb_hreadyout")
    columns = [(find(names, end), label) for end, label in SIGNALS]

    # Take the synchronizers that the proof kept, which are those that reach ahb_hreadyout
    late = []
    for sync in SYNCS:
        value, before = ("reset_in_n", "late_value") if sync == "u_core_reset_sync" else ("d", "d_before")
        ends = [f"{sync}.clk", f"{sync}.late", f"{sync}.{value}", f"{sync}.{before}"]
        if all(any(name.endswith("." + end) for name in names) for end in ends):
            late.append((sync, *(find(names, end) for end in ends)))

    # Find the hclk edge that starts the last wait, and the edges of both clocks
    hclk_edges = [index for index, step in enumerate(steps) if step[hclk] == "1"]
    start = None
    for index in hclk_edges:
        if steps[index][ready] == "0" and (index == 0 or steps[index - 1][ready] == "1"):
            start = index
    if start is None:
        fail("ahb_hreadyout never falls at an hclk edge")
    first = [index for index in hclk_edges if index <= start][-1 - args.before:][0]

    # Number the edges from the start of the wait and time them from it
    times = [0.0]
    for step in steps[:-1]:
        times.append(times[-1] + int(step[duration], 2) * UNIT_NS)
    hclk_number = {index: number - hclk_edges.index(start) for number, index in enumerate(hclk_edges)}
    clk_edges = [index for index, step in enumerate(steps) if step[clk] == "1" and index > start]
    clk_number = {index: number + 1 for number, index in enumerate(clk_edges)}

    # List what changes at each step, and each first stage that resolves late
    print(f"{'edge':<6} {'ns':>7}  changes")
    for index in range(first, len(steps)):
        step = steps[index]
        changes = []
        for name, label in columns:
            if index == first or step[name] != steps[index - 1][name]:
                changes.append(f"{label} {step[name]}")
        for sync, sync_clk, choice, value, before in late:
            sampled = steps[index - 1] if index else step
            if step[sync_clk] == "1" and sampled[sync_clk] == "0" and "1" in sampled[choice] \
                    and sampled[value] != sampled[before]:
                changes.append(f"{sync} resolves late")
        if not changes and step[hclk] != "1" and step[clk] != "1":
            continue
        if step[hclk] == "1":
            edge = f"H{hclk_number[index]}"
        elif step[clk] == "1":
            edge = f"C{clk_number[index]}" if index in clk_number else "C"
        else:
            edge = ""
        print(f"{edge:<6} {times[index] - times[start]:7.1f}  {', '.join(changes)}")


if __name__ == "__main__":
    main()
