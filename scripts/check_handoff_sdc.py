#!/usr/bin/env python3
"""Hand-off constraints check"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PATH_LINE = re.compile(r"^handoff check: (\w+) (max|min) (\S+) slack (-?\d+\.\d+) at (\S+)$")
CLEAN_LINE = re.compile(r"^handoff check: \S+ read clean at (\w+)$")
TOLERANCE_NS = 0.010
TIMEOUT_S = 900


class Failure(Exception):
    pass


def say(text):
    print(f"handoff sdc check: {text}", flush=True)


def run_session(args, corner, sdc, log):
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SDC=str(sdc),
                       CHECK_NETLIST=args.netlist, CHECK_SPEF=args.spef)
    command = shlex.split(args.timer) + [args.script]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIMEOUT_S)
    except FileNotFoundError as error:
        raise Failure(f"cannot start the timer: {error.strerror}")
    except subprocess.TimeoutExpired:
        raise Failure(f"{sdc} at {corner}: no answer after {TIMEOUT_S} s, see {log}")
    return result.returncode, Path(log).read_text()


def parse_paths(text, corner, what):
    paths = []
    clean = False
    for line in text.splitlines():
        if not line.startswith("handoff check: "):
            continue
        match = PATH_LINE.match(line)
        if match:
            if match.group(1) != corner:
                raise Failure(f"{what}: a path at {match.group(1)} in the run at {corner}")
            paths.append((match.group(2), match.group(3), float(match.group(4)), match.group(5)))
            continue
        match = CLEAN_LINE.match(line)
        if match and match.group(1) == corner:
            clean = True
            continue
        raise Failure(f"{what}: unread line '{line}'")
    if not clean:
        raise Failure(f"{what}: the run did not end clean")
    if not any(side == "max" for side, *_ in paths) or not any(side == "min" for side, *_ in paths):
        raise Failure(f"{what}: no late or no early path reported")
    return paths


def compare(handoff, project, what):
    if len(handoff) != len(project):
        raise Failure(f"{what}: {len(handoff)} path groups with the hand-off constraints, {len(project)} with the project's")
    worst = 0.0
    for ours, theirs in zip(handoff, project):
        if ours[:2] != theirs[:2]:
            raise Failure(f"{what}: group {ours[0]} {ours[1]} against {theirs[0]} {theirs[1]}")
        gap = abs(ours[2] - theirs[2])
        if gap > TOLERANCE_NS:
            raise Failure(f"{what}: {ours[0]} {ours[1]} slack {ours[2]:.4f} ns with the hand-off constraints, "
                          f"{theirs[2]:.4f} ns with the project's")
        worst = max(worst, gap)
    return worst


def renamed_copy(sdc, out):
    text = Path(sdc).read_text()
    if not re.search(r"get_ports \{[^}]*\bpix_tvalid\b", text):
        raise Failure(f"{sdc}: no pix_tvalid port to rename for the bad-input run")
    out.write_text(text.replace("pix_tvalid", "pix_tvalid_renamed", 1))
    return out


def check_mode(args, mode, handoff_sdc, project_sdc, work):
    rows = []
    for corner in args.corners:
        results = {}
        sessions = (("handoff", handoff_sdc.replace("{corner}", corner)), ("project", project_sdc))
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {name: pool.submit(run_session, args, corner, sdc, work / f"{mode}_{corner}_{name}.log")
                    for name, sdc in sessions}
            for name, job in jobs.items():
                results[name] = job.result()
        for name, (code, text) in results.items():
            if code != 0:
                tail = "\n".join(text.splitlines()[-6:])
                raise Failure(f"{mode} at {corner}, {name} constraints: the timer stopped ({code})\n{tail}")
        handoff = parse_paths(results["handoff"][1], corner, f"{mode} at {corner}, hand-off")
        project = parse_paths(results["project"][1], corner, f"{mode} at {corner}, project")
        gap = compare(handoff, project, f"{mode} at {corner}")
        say(f"{mode} at {corner}: {len(handoff)} path groups, slacks within {gap * 1000:.1f} ps of the project's constraints")
        rows += [(mode, corner, *path, gap) for path in handoff]
    return rows


def pairs(items, corners):
    """MODE=FILE arguments; {corner} in FILE stands for each corner's own file."""
    table = {}
    for item in items:
        mode, _, path = item.partition("=")
        if not path or not all(Path(path.replace("{corner}", corner)).is_file() for corner in corners):
            raise Failure(f"'{item}' is not MODE=FILE with an existing file at every corner")
        table[mode] = path
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="the timer's command line, ahead of the script")
    parser.add_argument("--script", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--handoff", action="append", default=[],
                        help="MODE=SDC of the hand-off, with {corner} where each corner has its own file")
    parser.add_argument("--project", action="append", default=[], help="MODE=SDC of the project")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        for path in (args.script, args.netlist, args.spef):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                raise Failure(f"missing or empty input {path}")
        handoff = pairs(args.handoff, args.corners)
        project = pairs(args.project, args.corners)
        if not handoff or set(handoff) != set(project):
            raise Failure(f"hand-off modes {sorted(handoff)} and project modes {sorted(project)} differ")
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)

        # Compare each mode's timing with the project's constraints at each corner
        rows = []
        for mode in sorted(handoff):
            rows += check_mode(args, mode, handoff[mode], project[mode], work)

        # See the same step fail on a copy with one port renamed
        mode = sorted(handoff)[0]
        bad = renamed_copy(handoff[mode].replace("{corner}", args.corners[0]), work / f"renamed.{mode}.sdc")
        code, text = run_session(args, args.corners[0], bad, work / "renamed.log")
        if code == 0 or "does not read" not in text and "faults in" not in text:
            raise Failure(f"the copy with pix_tvalid renamed read without a fault, see {work / 'renamed.log'}")
        say(f"the copy of the {mode} constraints with pix_tvalid renamed fails, as it must")

        lines = ["Hand-off constraints read with the hand-off netlist, SPEF and the kit's Liberty, one corner a session",
                 f"Netlist {args.netlist}", f"SPEF    {args.spef}", "",
                 f"{'mode':<6} {'corner':<6} {'check':<6} {'clock':<6} {'slack (ns)':>10} {'gap (ps)':>9}  endpoint"]
        for mode, corner, side, clock, slack, endpoint, gap in rows:
            check = "setup" if side == "max" else "hold"
            lines.append(f"{mode:<6} {corner:<6} {check:<6} {clock:<6} {slack:>10.4f} {gap * 1000:>9.1f}  {endpoint}")
        lines += ["", "gap: largest difference of any group's slack from the project's constraints in that run",
                  f"A copy with pix_tvalid renamed stops the read, as it must.", "", "Result: PASS"]
        Path(args.out).write_text("\n".join(lines) + "\n")
        say(f"report {args.out}: PASS")
        return 0
    except Failure as error:
        say(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
