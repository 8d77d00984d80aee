#!/usr/bin/env python3
"""Clock gate and held BUDGET write proofs"""
import argparse
import concurrent.futures
import dataclasses
import os
import pathlib
import re
import shutil
import signal
import string
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PYTHON = os.environ.get("PYTHON", sys.executable)


@dataclasses.dataclass
class Run:
    name: str
    title: str
    expect: str
    kind: str
    rtl: str
    mode: str
    depth: int = 0
    model_options: list = dataclasses.field(default_factory=list)
    fault: str = None
    bound: int = 0
    hold_core_reset: int = 0


# The expected failures start from any state that has met every check for the eight steps of the induction,
# because both faults need a state far from reset. The scan-mode fault of release 1.2 needs a tile in the
# coder. The copy without port_clear fails at a core reset with the core idle, where the edge that clears the
# stream port registers ahead of the logic reset is opened by no other term. Without wake the induction is
# only undecided, so that term cannot serve as the functional mode's failing copy.
RUNS = [
    Run("root_functional", "root gate, RTL, functional mode", "PASS", "root", "rtl", "prove", 8,
        ["--scan-mode", "low"]),
    Run("root_no_port_clear", "root gate, RTL without port_clear in the enable, functional mode", "FAIL", "root",
        "rtl", "bmc", 16, ["--scan-mode", "low", "--premise", "8", "--drop-term", "port_clear"],
        fault=r"\\out\.u_(loader\.entry_|packer\.)"),
    Run("root_scan", "root gate, RTL, scan_mode free", "PASS", "root", "rtl", "prove", 8,
        ["--scan-mode", "free"]),
    Run("root_scan_release_1_2", "root gate, release 1.2, scan_mode free", "FAIL", "root", "release_1_2", "bmc", 16,
        ["--scan-mode", "free", "--premise", "8"], fault=r"\\out\.u_packer\.(bs_t|skid_)"),
    Run("response", "response gate, RTL", "PASS", "response", "rtl", "prove"),
    Run("response_no_data_held", "response gate without data_held", "FAIL", "response", "rtl", "prove",
        model_options=["--drop-term", "data_held"]),
]

# The held BUDGET write on the ECO's patched copy of the RTL and on release 1.5's RTL, taken from its commit.
# The bound is the longest wait in hclk cycles that the patched RTL gives, so one cycle less must fail, and
# release 1.5 must fail where a held write waits for a core reset to end.
WAIT_BOUND = 6
ECO_RUNS = [
    Run("budget_wait", f"held BUDGET write, patched RTL, at most {WAIT_BOUND} wait states", "PASS", "budget", "eco",
        "prove", bound=WAIT_BOUND),
    Run("budget_wait_tight", f"held BUDGET write, patched RTL, at most {WAIT_BOUND - 1} wait states", "FAIL",
        "budget", "eco", "prove", bound=WAIT_BOUND - 1, fault=r"waits <= WAIT_BOUND"),
    Run("budget_wait_release_1_5", f"held BUDGET write, release 1.5, at most {WAIT_BOUND} wait states", "FAIL",
        "budget", "release_1_5", "prove", bound=WAIT_BOUND, fault=r"waits <= WAIT_BOUND"),
    Run("response_eco", "response gate, patched RTL", "PASS", "response", "eco", "prove"),
]

# Cross-checks of the ECO, run only when named with --only: the bound with every synchronizer resolving on
# its edge, and release 1.5 with a core reset that never ends
ECO_EXTRA_RUNS = [
    Run("budget_wait_on_time", f"held BUDGET write, patched RTL, on-time synchronizers, at most {WAIT_BOUND - 1}",
        "PASS", "budget", "eco", "prove", model_options=["--on-time"], bound=WAIT_BOUND - 1),
    Run("budget_wait_on_time_tight", f"held BUDGET write, patched RTL, on-time synchronizers, at most "
        f"{WAIT_BOUND - 2}", "FAIL", "budget", "eco", "prove", model_options=["--on-time"], bound=WAIT_BOUND - 2,
        fault=r"waits <= WAIT_BOUND"),
    Run("budget_wait_release_1_5_held", "held BUDGET write, release 1.5, core reset held to the end, at most 14",
        "FAIL", "budget", "release_1_5", "prove", bound=14, hold_core_reset=1, fault=r"waits <= WAIT_BOUND"),
]

# Cross-checks, run only when named with --only
EXTRA_RUNS = [
    Run("root_scan_window", "root gate, RTL, scan_mode free, from the premise", "PASS", "root", "rtl", "bmc", 16,
        ["--scan-mode", "free", "--premise", "8"]),
]


JOBS = {"root": "root_gate.sby", "response": "response_gate.sby", "budget": "budget_wait.sby"}


def log(message):
    print(f"proofs: {message}", flush=True)


def minutes(seconds):
    return f"{int(seconds) // 60} min {int(seconds) % 60:02d} s"


def failed_assertions(text, model):
    """Source lines of the assertions that a counterexample breaks."""
    found = []
    for match in re.finditer(r"failed assertion \S+ at (\S+?):(\d+)\.\S* step (\d+)", text):
        path = model / pathlib.Path(match.group(1)).name
        number = int(match.group(2))
        lines = path.read_text().splitlines() if path.is_file() else []
        source = lines[number - 1] if number <= len(lines) else ""
        checked = re.findall(r"assert \((.*)\);", source)
        found.append(f"step {match.group(3)}, {path.name}:{number} {checked[-1] if checked else source.strip()}")
    return found


def judge(run, work, log_text):
    """Read the verdict of one sby run: PASS, FAIL, or what went wrong instead."""
    status_file = work / "sby" / "status"
    status = status_file.read_text().split()[0] if status_file.is_file() else "ERROR"
    if status not in ("PASS", "FAIL"):
        return status, ""
    if status == "PASS":
        if "DONE (PASS, rc=0)" not in log_text:
            return "ERROR", "status PASS without its closing line"
        return "PASS", ""
    if "DONE (FAIL, rc=2)" not in log_text or not list((work / "sby").glob("engine_*/trace*.vcd")):
        return "ERROR", "FAIL without a counterexample trace"
    broken = failed_assertions(log_text, work / "model")
    if not broken:
        return "ERROR", "FAIL without a failed assertion"
    note = f"{len(broken)} broken, first at {broken[0]}"
    if run.fault and not any(re.search(run.fault, line) for line in broken):
        return "FAIL-OTHER", note
    return "FAIL", note


def build_model(run, work, rtl, invariants):
    model = work / "model"
    if run.kind == "root":
        command = [PYTHON, HERE / "root_gate_model.py", "--rtl", rtl, "--invariants", invariants, "--out", model]
        command += run.model_options
    elif run.kind == "budget":
        command = [PYTHON, HERE / "budget_wait_model.py", "--rtl", rtl, "--out", model] + run.model_options
    else:
        command = [PYTHON, HERE / "response_gate_model.py", "--rtl", rtl, "--out", model] + run.model_options
    with open(work / "model.log", "w") as output:
        return subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT).returncode


def prove(run, build, sources, timeout):
    work = build / run.name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    start = time.monotonic()

    # Build the model from the RTL
    if build_model(run, work, *sources[run.rtl]) != 0:
        tail = (work / "model.log").read_text().strip().splitlines()[-1:]
        return run, "ERROR", f"model: {' '.join(tail)}", time.monotonic() - start

    # Write the job from its template
    template = string.Template((HERE / JOBS[run.kind]).read_text())
    job = work / f"{run.name}.sby"
    job.write_text(template.substitute(mode=run.mode, depth=run.depth, timeout=timeout, model="model/model.il",
                                       bound=run.bound, hold_core_reset=run.hold_core_reset))

    # Run the solver on one core. sby ends it at its own timeout, and the wait here catches a hang.
    with open(work / "sby.log", "w") as output:
        process = subprocess.Popen(["sby", "-f", "-j", "1", "-d", "sby", job.name], cwd=work, stdout=output,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout + 120)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return run, "TIMEOUT", "", time.monotonic() - start
    result, note = judge(run, work, (work / "sby.log").read_text())

    # List the events of a held write's counterexample
    if run.kind == "budget" and result.startswith("FAIL"):
        traces = sorted((work / "sby").glob("engine_*/trace.vcd"))
        with open(work / "trace.txt", "w") as output:
            if subprocess.run([PYTHON, HERE / "budget_wait_trace.py", traces[0]], stdout=output,
                              stderr=subprocess.STDOUT).returncode != 0:
                return run, "ERROR", "trace: unreadable counterexample", time.monotonic() - start
        note += f", events in {work / 'trace.txt'}"
    return run, result, note, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--suite", choices=("rtl", "eco"), default="rtl",
                        help="the clock gate proofs of the RTL, or those of the patched copy of the ECO")
    parser.add_argument("--release-rtl", help="RTL of release 1.2, which has the scan-mode fault")
    parser.add_argument("--release-invariants", help="root gate helper invariants written for release 1.2's RTL")
    parser.add_argument("--eco-rtl", help="patched copy of the RTL")
    parser.add_argument("--release-1-5-rtl", help="RTL of release 1.5, without the patch")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each solver run")
    parser.add_argument("--only", nargs="*", help="names of the runs to make")
    args = parser.parse_args()

    build = pathlib.Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    invariants = HERE / "root_gate_invariants.vh"
    if args.suite == "rtl":
        if not args.release_rtl or not args.release_invariants:
            parser.error("the rtl suite needs --release-rtl and --release-invariants")
        table = RUNS + EXTRA_RUNS
        sources = {"rtl": (ROOT / "rtl", invariants),
                   "release_1_2": (pathlib.Path(args.release_rtl).resolve(),
                                   pathlib.Path(args.release_invariants).resolve())}
    else:
        if not args.eco_rtl or not args.release_1_5_rtl:
            parser.error("the eco suite needs --eco-rtl and --release-1-5-rtl")
        table = ECO_RUNS + ECO_EXTRA_RUNS
        sources = {"eco": (pathlib.Path(args.eco_rtl).resolve(), invariants),
                   "release_1_5": (pathlib.Path(args.release_1_5_rtl).resolve(), invariants)}
    for rtl, invariants in sources.values():
        if not (rtl / "aracari_lzc.sv").is_file() or not invariants.is_file():
            log(f"no RTL in {rtl} or no invariants in {invariants}")
            return 1
    runs = RUNS if args.suite == "rtl" else ECO_RUNS
    if args.only:
        runs = [run for run in table if run.name in args.only]
        unknown = set(args.only) - {run.name for run in runs}
        if unknown:
            log(f"no run named {', '.join(sorted(unknown))}")
            return 1

    # Run the proofs side by side, at most --jobs at once
    for run in runs:
        log(f"{run.name}: {run.title}, expected {run.expect}")
    summary = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, run, build, sources, args.timeout) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, result, note, seconds = future.result()
            good = result == run.expect
            line = (f"{run.name:<28} {result:<8} expected {run.expect:<5} {minutes(seconds):>13}"
                    f"  {'ok' if good else 'WRONG'}{'  ' + note if note else ''}")
            log(line)
            summary.append((run, good, line))

    # Record the results in the order of the table
    order = {run.name: index for index, run in enumerate(runs)}
    summary.sort(key=lambda entry: order[entry[0].name])
    (build / "results.txt").write_text("".join(line + "\n" for _, _, line in summary))
    passed = sum(1 for _, good, _ in summary if good)
    print(f"{passed} passed, {len(summary) - passed} failed")
    return 0 if passed == len(summary) else 1


if __name__ == "__main__":
    sys.exit(main())
