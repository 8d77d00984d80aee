#!/usr/bin/env python3
"""Held BUDGET write proof model"""
import argparse
import pathlib
import re
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent
INSTANCES = ("u_core_reset_sync", "u_control", "u_crossing")

# First stage of each synchronizer with the choice of a late resolution. The harness opens the choice
# only at an edge just after the input changed, and the stage then takes the value from before that
# change and the new one an edge later.
SYNC_LATE = {
    "lzc_sync.sv": ("logic [WIDTH-1:0] stage1;", "stage1 <= d;",
                    "  logic             other_clk;\n  logic [WIDTH-1:0] late;\n  logic [WIDTH-1:0] d_before;\n\n"
                    "  always_ff @(posedge other_clk) d_before <= d;",
                    "stage1 <= (late & d_before) | (~late & d);"),
    "lzc_reset_sync.sv": ("logic       sampled;", "sampled <= reset_in_n;",
                          "  logic       late;\n  logic       late_value;\n",
                          "sampled <= late ? late_value : reset_in_n;"),
}
CHOICE_BITS = 16


def fail(message):
    sys.exit(f"budget wait model: {message}")


def connections(source, instance, where):
    """Port connections of one instance, as a map of port to expression."""
    found = list(re.finditer(rf"\b{instance}\s*\(", source))
    if len(found) != 1:
        fail(f"expected one instance {instance} in {where}")
    depth = 0
    for index in range(found[0].end() - 1, len(source)):
        if source[index] == "(":
            depth += 1
        elif source[index] == ")":
            depth -= 1
            if depth == 0:
                break
    body = source[found[0].end():index]
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", body):
        pins[match.group(1)] = re.sub(r"\s+", "", match.group(2))
    return pins


def sync_instances(crossing):
    """Name, clock and width of each synchronizer in the crossing."""
    found = []
    for match in re.finditer(r"\blzc_sync\s*(#\s*\((?:[^()]*\([^()]*\))*[^()]*\))?\s*(u_\w+)\s*\(", crossing):
        width = re.search(r"\.WIDTH\s*\(\s*(\d+)\s*\)", match.group(1) or "")
        pins = connections(crossing, match.group(2), "lzc_crossing.sv")
        found.append((match.group(2), pins.get("clk"), int(width.group(1)) if width else 1))
    if not found:
        fail("no lzc_sync instance in lzc_crossing.sv")
    return found


def late_assignments(crossing):
    """Drive every late first stage from the harness ports."""
    lines = ["  // Resolve the synchronizers' first stages late where the harness allows",
             "  assign u_core_reset_sync.late = late_choice[0] & reset_window;",
             "  assign u_core_reset_sync.late_value = reset_before;"]
    bit = 1
    for name, clock, width in sync_instances(crossing):
        if clock not in ("clk", "hclk"):
            fail(f"{name} in lzc_crossing.sv is clocked by {clock}, neither clk nor hclk")
        other, window = ("hclk", "late_window_clk") if clock == "clk" else ("clk", "late_window_hclk")
        bits = f"{bit + width - 1}:{bit}" if width > 1 else f"{bit}"
        gate = f"{{{width}{{{window}}}}}" if width > 1 else window
        lines += [f"  assign u_crossing.{name}.other_clk = {other};",
                  f"  assign u_crossing.{name}.late = late_choice[{bits}] & {gate};"]
        bit += width
        print(f"budget wait model: {name} on {clock}, {width} bit{'s' if width > 1 else ''}")
    if bit > CHOICE_BITS:
        fail(f"{bit} late choices, more than the harness's {CHOICE_BITS}")
    return "\n".join(lines) + "\n\n"


def late_stage(text, name):
    declaration, assignment, added, late = SYNC_LATE[name]
    if text.count(declaration) != 1 or text.count(assignment) != 1:
        fail(f"expected one '{declaration}' and one '{assignment}' in {name}")
    text = text.replace(declaration, declaration + "\n" + added)
    return text.replace(assignment, late)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--on-time", action="store_true", help="let every synchronizer resolve on its edge")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)

    # Check that the harness connects the three blocks as the top level does
    top = (rtl / "aracari_lzc.sv").read_text()
    harness = (HERE / "budget_path.sv").read_text()
    for instance in INSTANCES:
        wanted = connections(top, instance, "aracari_lzc.sv")
        used = connections(harness, instance, "budget_path.sv")
        if wanted != used:
            differ = sorted(port for port in set(wanted) | set(used) if wanted.get(port) != used.get(port))
            fail(f"{instance} in budget_path.sv differs from aracari_lzc.sv at {', '.join(differ)}")
    print(f"budget wait model: {', '.join(INSTANCES)} connected as in {rtl / 'aracari_lzc.sv'}")

    # Copy the RTL, with the late first stages unless asked otherwise
    for name in ("lzc_pkg.sv", "lzc_clock_gate.sv", "lzc_sync.sv", "lzc_reset_sync.sv", "lzc_crossing.sv",
                 "lzc_control.sv"):
        path = rtl / name
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        if name in SYNC_LATE and not args.on_time:
            text = late_stage(text, name)
        (work / name).write_text(text)
    print(f"budget wait model: synchronizers {'on time' if args.on_time else 'may resolve one edge late'}")

    # Copy the harness and the checks, the harness with the late stages driven
    harness_model = harness
    if not args.on_time:
        end = harness.rindex("endmodule")
        harness_model = harness[:end] + late_assignments((rtl / "lzc_crossing.sv").read_text()) + harness[end:]
    (work / "budget_path.sv").write_text(harness_model)
    for name in ("cells.v", "budget_wait_top.sv"):
        shutil.copy(HERE / name, work / name)
    print(f"budget wait model: {work}")


if __name__ == "__main__":
    main()
