#!/usr/bin/env python3
"""Mutant tests"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TIME_LIMIT = 900


ALL_CHECKS = ["bench-budget", "reset-order", "gate-activity", "unit-clocks"]


def bench_runs(design_file):
    design = json.loads(design_file.read_text())
    return ["bench-run:" + args.replace(" ", ":") for args in design["bench"]["plusargs"]]


def every_check(design_file, checks):
    return bench_runs(design_file) + checks


def read_expectations(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 3 or not fields[0].isdigit() or fields[2] not in ("fail", "pass"):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        if fields[2] == "fail" and len(fields) < 4:
            sys.exit(f"{path}:{number}: a failing check needs the text of its failure")
        rows.append({"mutant": fields[0], "check": fields[1], "result": fields[2],
                     "text": fields[3] if len(fields) > 3 else ""})
    return rows


# Checks of the b1024 derivative that read its RTL from the file list of its design description
DESIGN_CHECKS = ["unit-clocks-b1024", "store-b1024"]


def make_command(make, check, rtl, build, settings=()):
    if check.startswith("bench-run:"):
        return [make, "--no-print-directory", "bench-run", f"BENCH_RUN={check.split(':', 1)[1]}",
                f"BENCH_RTL={rtl}", f"TB_BUILD={build}", *settings]
    if check in DESIGN_CHECKS:
        return [make, "--no-print-directory", check, f"TB_BUILD={build}", *settings]
    variable = {"bench-budget": "BENCH_RTL", "gate-activity": "GATE_ACTIVITY_RTL",
                "reset-order": "RESET_ORDER_RTL", "toggle-hold": "TOGGLE_HOLD_RTL",
                "unit-clocks": "UNIT_CLOCKS_RTL"}.get(check)
    if variable is None:
        sys.exit(f"unknown check '{check}'")
    return [make, "--no-print-directory", check, f"{variable}={rtl}", f"TB_BUILD={build}", *settings]


# A check passes with exit 0 and BENCH PASS, and fails with an exit other than 0 and BENCH FAIL.
# Anything else, a time-out included, means that it did not run. An assertion of the RTL ends a run with
# an error while the bench itself may pass, so such a run fails when the listed text of the assertion,
# given as asserted, is in its output.
def run_check(make, check, rtl, build, settings=(), asserted=None):
    command = make_command(make, check, rtl, build, settings)
    start = time.monotonic()
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return "no result", f"timed out after {TIME_LIMIT} s", time.monotonic() - start
    output = done.stdout + done.stderr
    seconds = time.monotonic() - start
    if done.returncode == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output:
        return "pass", output, seconds
    if done.returncode != 0 and "BENCH FAIL" in output:
        return "fail", output, seconds
    if done.returncode != 0 and asserted and asserted in output:
        return "fail", output, seconds
    return "no result", output, seconds


def make_copy(build, mutant, patches=HERE, folders=("rtl",)):
    copy = build / mutant
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    for folder in folders:
        shutil.copytree(ROOT / folder, copy / folder)
    patch = patches / f"{mutant}.patch"
    applied = subprocess.run(["patch", "--batch", "--forward", "--no-backup-if-mismatch", "-p1", "-d", str(copy),
                              "-i", str(patch)], capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"mutant {mutant}: {patch.name} does not apply:\n{applied.stdout}{applied.stderr}")

    # A hunk placed at an offset or with fuzz means that the RTL moved under the patch
    if "offset" in applied.stdout or "fuzz" in applied.stdout:
        sys.exit(f"mutant {mutant}: {patch.name} no longer applies exactly, write it again:\n{applied.stdout}")
    changed = [p.name for folder in folders for p in sorted((copy / folder).iterdir())
               if p.read_bytes() != (ROOT / folder / p.name).read_bytes()]
    if not changed:
        sys.exit(f"mutant {mutant}: {patch.name} changes nothing")
    return copy


# Point a copy's file lists at its own folders: the bench list, given as BENCH_LIST, and the design
# description, given as the variable that the derivative's own checks read it from
def copy_settings(args, copy):
    if not args.bench_list:
        return []
    prefixes = [folder.rstrip("/") + "/" for folder in args.rtl]

    def moved(line):
        for prefix in sorted(prefixes, key=len, reverse=True):
            if line.startswith(prefix):
                return str(copy / line)
        return line

    bench_list = copy / "bench.f"
    bench_list.write_text("".join(moved(line) + "\n" for line in (ROOT / args.bench_list).read_text().splitlines()))
    settings = [f"BENCH_LIST={bench_list}"]
    if args.design_variable:
        design = json.loads((ROOT / args.design).read_text())
        design["files"] = [moved(name) for name in design["files"]]
        (copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        settings.append(f"{args.design_variable}={copy / 'design.json'}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb-mutants")
    parser.add_argument("--make", default="make")
    parser.add_argument("--checks", default=str(HERE / "checks.txt"))
    parser.add_argument("--patches", default=str(HERE), help="folder of the mutants' patches")
    parser.add_argument("--design", default="design.json", help="design description whose bench runs 'all' takes")
    parser.add_argument("--every", nargs="+", default=ALL_CHECKS, help="checks that 'all' runs besides the bench runs")
    parser.add_argument("--rtl", nargs="+", default=["rtl"], help="folders copied for each mutant")
    parser.add_argument("--variant", help="VARIANT for every check")
    parser.add_argument("--bench-list", help="bench list that each copy gets with its own folders")
    parser.add_argument("--design-variable", help="make variable that takes each copy's design description")
    parser.add_argument("--assertions", action="store_true",
                        help="a listed failure may be the text of an assertion of the RTL")
    args = parser.parse_args()
    build = (ROOT / args.build).resolve() if not Path(args.build).is_absolute() else Path(args.build)
    patch_folder = (ROOT / args.patches).resolve()
    common = [f"VARIANT={args.variant}"] if args.variant else []

    # Pair every patch with its checks
    rows = read_expectations(Path(args.checks))
    patches = sorted(p.stem for p in patch_folder.glob("*.patch"))
    listed = sorted({row["mutant"] for row in rows})
    if patches != listed:
        sys.exit(f"patches {', '.join(patches)} and listed mutants {', '.join(listed)} differ")
    for row in rows:
        row["checks"] = every_check(ROOT / args.design, args.every) if row["check"] == "all" else [row["check"]]

    # Every check must pass on the design
    failures = 0
    design = build / "design"
    design.mkdir(parents=True, exist_ok=True)
    needed = sorted({check for row in rows for check in row["checks"]})
    print(f"mutant tests: {len(patches)} mutants, {len(needed)} checks, first on the design", flush=True)
    for check in needed:
        result, output, seconds = run_check(args.make, check, "rtl", design, common)
        print(f"design  {check:36} {result:9} {seconds:6.1f} s", flush=True)
        if result != "pass":
            failures += 1
            print(output[-3000:], flush=True)

    # Each mutant must give its listed result in every one of its checks
    for row in rows:
        copy = make_copy(build, row["mutant"], patch_folder, args.rtl)
        settings = common + copy_settings(args, copy)
        asserted = row["text"] if args.assertions and row["result"] == "fail" else None
        for check in row["checks"]:
            result, output, seconds = run_check(args.make, check, copy / "rtl", copy, settings, asserted)
            verdict = "as listed" if result == row["result"] else "NOT AS LISTED"
            if result == "fail" and row["text"] not in output:
                verdict = f"NOT AS LISTED, no '{row['text']}' in its output"
            print(f"{row['mutant']:7} {check:36} {result:9} {seconds:6.1f} s  {verdict}", flush=True)
            if verdict != "as listed":
                failures += 1
                print(output[-3000:], flush=True)
            elif result == "fail":
                for line in output.splitlines():
                    if row["text"] in line:
                        print(f"        {line.strip()}", flush=True)
                        break

    print(f"mutant tests: {'PASS' if failures == 0 else f'FAIL, {failures} checks not as listed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
