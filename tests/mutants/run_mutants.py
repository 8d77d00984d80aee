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


def bench_runs():
    design = json.loads((ROOT / "design.json").read_text())
    return ["bench-run:" + args.replace(" ", ":") for args in design["bench"]["plusargs"]]


def every_check():
    return bench_runs() + ["bench-budget", "reset-order", "gate-activity", "unit-clocks"]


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


def make_command(make, check, rtl, build):
    if check.startswith("bench-run:"):
        return [make, "--no-print-directory", "bench-run", f"BENCH_RUN={check.split(':', 1)[1]}",
                f"BENCH_RTL={rtl}", f"TB_BUILD={build}"]
    variable = {"bench-budget": "BENCH_RTL", "gate-activity": "GATE_ACTIVITY_RTL",
                "reset-order": "RESET_ORDER_RTL", "toggle-hold": "TOGGLE_HOLD_RTL",
                "unit-clocks": "UNIT_CLOCKS_RTL"}.get(check)
    if variable is None:
        sys.exit(f"unknown check '{check}'")
    return [make, "--no-print-directory", check, f"{variable}={rtl}", f"TB_BUILD={build}"]


# A check passes with exit 0 and BENCH PASS, and fails with an exit other than 0 and BENCH FAIL.
# Anything else, a time-out included, means that it did not run.
def run_check(make, check, rtl, build):
    command = make_command(make, check, rtl, build)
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
    return "no result", output, seconds


def make_copy(build, mutant):
    copy = build / mutant
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patch = HERE / f"{mutant}.patch"
    applied = subprocess.run(["patch", "--batch", "--forward", "--no-backup-if-mismatch", "-p1", "-d", str(copy),
                              "-i", str(patch)], capture_output=True, text=True)
    if applied.returncode != 0:
        sys.exit(f"mutant {mutant}: {patch.name} does not apply:\n{applied.stdout}{applied.stderr}")

    # A hunk placed at an offset or with fuzz means that the RTL moved under the patch
    if "offset" in applied.stdout or "fuzz" in applied.stdout:
        sys.exit(f"mutant {mutant}: {patch.name} no longer applies exactly, write it again:\n{applied.stdout}")
    changed = [p.name for p in sorted((copy / "rtl").iterdir())
               if p.read_bytes() != (ROOT / "rtl" / p.name).read_bytes()]
    if not changed:
        sys.exit(f"mutant {mutant}: {patch.name} changes nothing")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb-mutants")
    parser.add_argument("--make", default="make")
    parser.add_argument("--checks", default=str(HERE / "checks.txt"))
    args = parser.parse_args()
    build = (ROOT / args.build).resolve() if not Path(args.build).is_absolute() else Path(args.build)

    # Pair every patch with its checks
    rows = read_expectations(Path(args.checks))
    patches = sorted(p.stem for p in HERE.glob("*.patch"))
    listed = sorted({row["mutant"] for row in rows})
    if patches != listed:
        sys.exit(f"patches {', '.join(patches)} and listed mutants {', '.join(listed)} differ")
    for row in rows:
        row["checks"] = every_check() if row["check"] == "all" else [row["check"]]

    # Every check must pass on the design
    failures = 0
    design = build / "design"
    design.mkdir(parents=True, exist_ok=True)
    needed = sorted({check for row in rows for check in row["checks"]})
    print(f"mutant tests: {len(patches)} mutants, {len(needed)} checks, first on the design", flush=True)
    for check in needed:
        result, output, seconds = run_check(args.make, check, "rtl", design)
        print(f"design  {check:36} {result:9} {seconds:6.1f} s", flush=True)
        if result != "pass":
            failures += 1
            print(output[-3000:], flush=True)

    # Each mutant must give its listed result in every one of its checks
    for row in rows:
        copy = make_copy(build, row["mutant"])
        for check in row["checks"]:
            result, output, seconds = run_check(args.make, check, copy / "rtl", copy)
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
