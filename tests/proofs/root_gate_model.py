#!/usr/bin/env python3
"""Root gate proof model"""
import argparse
import json
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
                  "$dffsre"}


def fail(message):
    sys.exit(f"root gate model: {message}")


def balanced(text, start):
    """Return the index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced parentheses in the root gate instance")


def open_root_gate(source):
    """Tie the root gate's enable high and bring its enable and test enable out as ports."""
    match = re.search(r"\blzc_clock_gate\s+u_core_gate\s*\(", source)
    if not match or len(re.findall(r"\bu_core_gate\b", source)) != 1:
        fail("expected exactly one instance u_core_gate")
    end = balanced(source, match.end() - 1)
    instance = source[match.start():end]

    terms = {}
    for pin in ("enable", "test_enable"):
        found = list(re.finditer(rf"\.{pin}\s*\(", instance))
        if len(found) != 1:
            fail(f"expected one .{pin} connection on u_core_gate")
        close = balanced(instance, found[0].end() - 1)
        terms[pin] = instance[found[0].end():close - 1].strip()
    enable = re.search(r"\.enable\s*\(", instance)
    instance = instance[:enable.end()] + "1'b1" + instance[balanced(instance, enable.end() - 1) - 1:]
    probes = (f"\n\n  assign probe_enable = {terms['enable']};\n"
              f"  assign probe_test_enable = {terms['test_enable']};")
    source = source[:match.start()] + instance + ";" + probes + source[end + 1:]

    header = re.search(r"module\s+aracari_lzc\b", source)
    ports = source.index("\n);", header.end())
    source = source[:ports] + ",\n  output logic probe_enable,\n  output logic probe_test_enable" + source[ports:]
    return source, terms


def drop_term(source, enable, term):
    """Take one term out of the OR that drives the root gate's enable."""
    found = list(re.finditer(rf"\bassign\s+{re.escape(enable)}\s*=\s*([^;]*);", source))
    if len(found) != 1:
        fail(f"expected one assignment of {enable} to take {term} out of")
    terms = [part.strip() for part in found[0].group(1).split("|")]
    if term not in terms or len(terms) < 2:
        fail(f"{term} is not a term of {enable} = {' | '.join(terms)}")
    kept = " | ".join(part for part in terms if part != term)
    return source[:found[0].start(1)] + kept + source[found[0].end(1):], kept


def yosys(script, work, name):
    path = work / f"{name}.ys"
    path.write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{name}.log", "-s", path.name], cwd=work,
                            capture_output=True, text=True)
    if result.returncode != 0:
        tail = "\n".join(result.stderr.splitlines()[-20:] or result.stdout.splitlines()[-20:])
        fail(f"yosys failed in {name}.ys:\n{tail}")


def core_clock_registers(module):
    """Register bits clocked by the root gate's output or by a gate behind it."""
    clock = set(module["netnames"]["core_clk"]["bits"])
    grown = True
    while grown:
        grown = False
        for cell in module["cells"].values():
            if cell["type"] in ("$and", "$logic_and"):
                inputs = set(cell["connections"]["A"]) | set(cell["connections"]["B"])
                outputs = set(cell["connections"]["Y"])
                if inputs & clock and not outputs <= clock:
                    clock |= outputs
                    grown = True
    bits = set()
    for cell in module["cells"].values():
        if cell["type"] in REGISTER_TYPES and set(cell["connections"]["CLK"]) <= clock:
            bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder with the RTL files of design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-mode", choices=("low", "free"), required=True)
    parser.add_argument("--premise", type=int, default=0,
                        help="steps from a free start state over which every check is assumed")
    parser.add_argument("--invariants", default=str(HERE / "root_gate_invariants.vh"))
    parser.add_argument("--drop-term", help="take this term out of the root gate's enable")
    args = parser.parse_args()

    work = pathlib.Path(args.out).resolve()
    rtl = pathlib.Path(args.rtl).resolve()
    (work / "rtl").mkdir(parents=True, exist_ok=True)

    # Copy the RTL with the root gate open
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = rtl / pathlib.Path(name).name
        if not path.is_file():
            fail(f"{path} is missing")
        text = path.read_text()
        if path.name == "aracari_lzc.sv":
            text, terms = open_root_gate(text)
            print(f"root gate model: enable ({terms['enable']}), test enable ({terms['test_enable']})")
            if args.drop_term:
                text, kept = drop_term(text, terms["enable"], args.drop_term)
                print(f"root gate model: {args.drop_term} taken out, {terms['enable']} = {kept}")
        (work / "rtl" / path.name).write_text(text)
        sources.append(f"rtl/{path.name}")
    for model in ("cells.v", "sram_boxes.v"):
        (work / model).write_text((HERE / model).read_text())

    # Flatten with the macros as boxes and every register as a port
    front = f"""read_slang --top aracari_lzc {' '.join(sources)} cells.v sram_boxes.v
hierarchy -top aracari_lzc
proc
flatten
memory
read_verilog -lib sram_boxes.v
expose -evert aracari_lzc
expose -dff aracari_lzc
{"setundef -zero -init aracari_lzc" if args.premise == 0 else ""}
opt_clean
rename aracari_lzc design
"""
    yosys(front + "select design\nwrite_json -selected design.json\n", work, "ports")
    module = json.loads((work / "design.json").read_text())["modules"]["design"]
    ports = module["ports"]
    width = {name: len(port["bits"]) for name, port in ports.items()}
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]

    # Pick the registers behind the root gate and the macro pins
    behind = core_clock_registers(module)
    watched = [name for name in outputs if "." in name and ".u_macro." not in name
               and set(ports[name]["bits"]) <= behind]
    macros = sorted({name.rsplit(".", 1)[0] for name in outputs if name.endswith(".A_CLK")})
    if not watched or not macros:
        fail(f"found {len(watched)} registers and {len(macros)} macros behind the root gate")
    (work / "watched.txt").write_text("\n".join(watched + [f"{macro} access" for macro in macros]) + "\n")
    print(f"root gate model: {len(behind)} register bits in {len(watched)} registers, {len(macros)} macros")

    # Write the checking wrapper
    lines = ["module root_gate_top;"]
    for name in inputs:
        if name == "scan_en":
            lines.append("  wire scan_en = 1'b0;")
        elif name == "scan_mode" and args.scan_mode == "low":
            lines.append("  wire scan_mode = 1'b0;")
        elif name == "scan_mode":
            lines.append("  (* anyconst *) wire scan_mode;")
        else:
            lines.append(f"  (* anyseq *) wire [{width[name] - 1}:0] \\{name} ;")
    for name in outputs:
        lines.append(f"  wire [{width[name] - 1}:0] \\out.{name} ;")
    connections = [f"    .\\{name} (\\{name} )" for name in inputs]
    connections += [f"    .\\{name} (\\out.{name} )" for name in outputs]
    lines += ["", "  design u_design (", ",\n".join(connections), "  );", ""]

    lines += [
        "  reg started = 1'b0;",
        "  reg clk_before = 1'b0;",
        "  reg open_before = 1'b1;",
        "  reg reset_before = 1'b1;",
        "  reg [7:0] steps = 8'd0;",
        f"  wire premise = steps < 8'd{args.premise};",
        "  wire open = \\out.probe_enable  | \\out.probe_test_enable ;",
        "  (* gclk *) wire global_clock;",
        "",
        "  always @(posedge global_clock) begin",
        "    started <= 1'b1;",
        "    clk_before <= \\clk ;",
        "    open_before <= open;",
        "    reset_before <= !\\out.core_rst_n ;",
        "    if (started && premise) steps <= steps + 8'd1;",
        "  end",
        "",
        "  // Toggle clk at every step",
        "  always @* if (!started) assume (!\\clk  && !\\hclk );",
        "  always @* if (started) assume (\\clk  != clk_before);",
        "  always @* if (!$initstate) assume (started);",
        "",
        "  // Edge that the root gate would stop",
        "  wire stopped = started && \\clk  && !clk_before && !open_before && !reset_before && \\out.core_rst_n ;",
        "",
    ]
    for index, name in enumerate(watched):
        lines += [f"  reg [{width[name] - 1}:0] held_{index};",
                  f"  always @(posedge global_clock) held_{index} <= \\out.{name} ;",
                  f"  always @* if (stopped) begin if (premise) assume (\\out.{name}  == held_{index});"
                  f" else assert (\\out.{name}  == held_{index}); end"]
    for index, macro in enumerate(macros):
        lines += [f"  reg enable_before_{index} = 1'b0;",
                  f"  always @(posedge global_clock) enable_before_{index} <= \\out.{macro}.A_MEN ;",
                  f"  wire access_{index} = \\out.{macro}.A_CLK  && enable_before_{index};",
                  f"  always @* if (stopped) begin if (premise) assume (!access_{index});"
                  f" else assert (!access_{index}); end"]

    # Add the helper invariants, checked in the functional mode
    declarations, _, body = pathlib.Path(args.invariants).read_text().partition("always @* begin")
    statements = re.findall(r"assert\s*\((.*?)\);", body, re.S)
    if not statements:
        fail(f"no assertion in {args.invariants}")
    lines += [""] + [f"  {line}" for line in declarations.splitlines() if line.strip()]
    lines += ["", "  always @* if (started) begin"]
    for statement in statements:
        lines += [f"    if (premise) assume ({statement});", f"    else if (!scan_mode) assert ({statement});"]
    lines += ["  end", "endmodule", ""]
    (work / "wrapper.v").write_text("\n".join(lines))
    print(f"root gate model: {len(statements)} helper invariants, premise of {args.premise} steps")

    yosys(front + """read_verilog -sv -formal wrapper.v
hierarchy -top root_gate_top
proc
opt_clean
write_rtlil model.il
""", work, "model")
    print(f"root gate model: {work / 'model.il'}")


if __name__ == "__main__":
    main()
