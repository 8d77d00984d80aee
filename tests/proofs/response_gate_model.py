#!/usr/bin/env python3
"""Response gate proof model"""
import argparse
import pathlib
import re
import shutil
import sys

HERE = pathlib.Path(__file__).resolve().parent


def fail(message):
    sys.exit(f"response gate model: {message}")


def gate_enable(source):
    """Return the span of the response gate's enable expression."""
    match = re.search(r"\blzc_clock_gate\s+u_response_gate\s*\(", source)
    if not match or len(re.findall(r"\bu_response_gate\b", source)) != 1:
        fail("expected exactly one instance u_response_gate")
    enable = re.compile(r"\.enable\s*\(").search(source, match.end())
    depth = 0
    for index in range(enable.end() - 1, len(source)):
        if source[index] == "(":
            depth += 1
        elif source[index] == ")":
            depth -= 1
            if depth == 0:
                return enable.end(), index
    fail("unbalanced parentheses in the response gate instance")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-term", help="take this term out of the gated copy's enable")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    control = (rtl / "lzc_control.sv").read_text()
    start, end = gate_enable(control)
    terms = [term.strip() for term in control[start:end].split("|")]
    print(f"response gate model: enable of {len(terms)} terms: {' | '.join(terms)}")

    # Write the ungated copy with the gate held open
    if len(re.findall(r"\bmodule\s+lzc_control\b", control)) != 1:
        fail("expected one module lzc_control")
    ungated = control[:start] + "1'b1" + control[end:]
    ungated = re.sub(r"\bmodule\s+lzc_control\b", "module lzc_control_ungated", ungated)
    (work / "lzc_control_ungated.sv").write_text(ungated)

    # Write the gated copy, less one term if asked
    if args.drop_term:
        if args.drop_term not in terms:
            fail(f"{args.drop_term} is not a term of the enable")
        kept = " | ".join(term for term in terms if term != args.drop_term)
        control = control[:start] + kept + control[end:]
        print(f"response gate model: {args.drop_term} taken out of the gated copy")
    (work / "lzc_control.sv").write_text(control)

    for name in ("lzc_pkg.sv", "lzc_clock_gate.sv"):
        shutil.copy(rtl / name, work / name)
    for name in ("cells.v", "response_miter.sv"):
        shutil.copy(HERE / name, work / name)
    print(f"response gate model: {work}")


if __name__ == "__main__":
    main()
