#!/usr/bin/env python3
"""Clock gate, held BUDGET write and bank store proofs"""
import argparse
import concurrent.futures
import dataclasses
import json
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

# The b1024 derivative's bank store and held BUDGET write. The store's bounds are the most cycles that a
# request loses and the most words that the data FIFO holds beside the coding side's passes, whatever the
# lifting engine's and the loader's requests, so one less must fail. With the engine's read-after-write
# spacing assumed, a lifting read loses one cycle less. Copies of the store with a write ahead of the coding
# side's read, the coding side's data select a cycle early, the engine's data from the FIFO's tail or a push
# into a full write queue must each fail their own check. The held write keeps the ECO's bound at the
# derivative's clock ratio of 10:23, one cycle less must fail, and so must release 1.5's control unit there.
STORE_BOUNDS = {"LIFT_READ_WAIT": 7, "LIFT_WRITE_WAIT": 8, "LIFT_TAKEN_WAIT": 2, "LOAD_WAIT": 12, "FIFO_WORDS": 3}
STORE_DEPTH = 16
STORE_TIGHT_DEPTH = 26
SHARE_FAULT = r"code_use\[\d\]\} \+ lift_write_use"
B1024_WAIT_BOUND = 6


def store_options(*extra, **bounds):
    """Parameters of store_top: the proven bounds with some changed, and any other settings."""
    options = []
    for name, value in {**STORE_BOUNDS, **bounds}.items():
        options += ["--set", name, str(value)]
    return options + list(extra)


def bounds_title(**bounds):
    values = {**STORE_BOUNDS, **bounds}
    return (f"lifting read {values['LIFT_READ_WAIT']}, lifting write {values['LIFT_WRITE_WAIT']} "
            f"({values['LIFT_TAKEN_WAIT']} to be taken), loader {values['LOAD_WAIT']}, "
            f"FIFO {values['FIFO_WORDS']} words")


def store_tight(name, title, parameter, fault):
    return Run(name, f"bank store, RTL, {title} {STORE_BOUNDS[parameter] - 1}", "FAIL", "store", "b1024", "bmc",
               STORE_TIGHT_DEPTH, store_options(**{parameter: STORE_BOUNDS[parameter] - 1}), fault=fault)


def store_fault(name, title, fault):
    return Run(f"store_{name}", f"bank store, {title}", "FAIL", "store", "b1024", "bmc", STORE_TIGHT_DEPTH,
               store_options("--fault", name), fault=fault)


B1024_RUNS = [
    Run("store", f"bank store, RTL, one access a macro, latency 3, waits {bounds_title()}", "PASS", "store",
        "b1024", "prove", STORE_DEPTH, store_options()),
    Run("budget_wait_b1024", f"held BUDGET write, derivative, at most {B1024_WAIT_BOUND} wait states", "PASS",
        "budget_b1024", "b1024", "prove", bound=B1024_WAIT_BOUND),
    Run("store_reach", "bank store, RTL, every covered case reached", "PASS", "store", "b1024", "cover",
        STORE_TIGHT_DEPTH, store_options()),
    store_tight("store_read_tight", "lifting read", "LIFT_READ_WAIT", r"lift_read_waits <= LIFT_READ_WAIT"),
    store_tight("store_write_tight", "lifting write", "LIFT_WRITE_WAIT", r"lift_write_waits <= LIFT_WRITE_WAIT"),
    store_tight("store_taken_tight", "lifting write taken in", "LIFT_TAKEN_WAIT",
                r"lift_taken_waits <= LIFT_TAKEN_WAIT"),
    store_tight("store_load_tight", "loader", "LOAD_WAIT", r"load_waits <= LOAD_WAIT"),
    store_tight("store_fifo_tight", "FIFO words", "FIFO_WORDS", r"fifo_count <= FIFO_WORDS"),
    Run("store_schedule", f"bank store, RTL, engine's spacing, waits {bounds_title(LIFT_READ_WAIT=6)}", "PASS",
        "store", "b1024", "prove", STORE_DEPTH, store_options("--set", "ENGINE_SCHEDULE", "1", LIFT_READ_WAIT=6)),
    Run("store_schedule_tight", "bank store, RTL, engine's spacing, lifting read 5", "FAIL", "store", "b1024", "bmc",
        STORE_TIGHT_DEPTH, store_options("--set", "ENGINE_SCHEDULE", "1", LIFT_READ_WAIT=5),
        fault=r"lift_read_waits <= LIFT_READ_WAIT"),
    store_fault("loader_over_coding", "loader's write ahead of the coding side's read", SHARE_FAULT),
    store_fault("lifting_over_coding", "lifting write ahead of the coding side's read", SHARE_FAULT),
    store_fault("early_select", "coding side's data select a cycle early", r"code_rd_data == code_value"),
    store_fault("fifo_tail", "lifting engine's data from the FIFO's tail", r"lift_rd_data == mark_value"),
    store_fault("queue_full", "lifting write pushed into a full queue", r"queue_push && !queue_pop"),
    Run("budget_wait_b1024_tight", f"held BUDGET write, derivative, at most {B1024_WAIT_BOUND - 1} wait states",
        "FAIL", "budget_b1024", "b1024", "prove", bound=B1024_WAIT_BOUND - 1, fault=r"waits <= WAIT_BOUND"),
    Run("budget_wait_b1024_release_1_5", f"held BUDGET write, derivative with release 1.5's control unit, at most "
        f"{B1024_WAIT_BOUND} wait states", "FAIL", "budget_b1024", "b1024_control_1_5", "prove",
        bound=B1024_WAIT_BOUND, fault=r"waits <= WAIT_BOUND"),
]

# Cross-checks of the derivative, run only when named with --only: the held write with every synchronizer
# resolving on its edge
B1024_EXTRA_RUNS = [
    Run("budget_wait_b1024_on_time", f"held BUDGET write, derivative, on-time synchronizers, at most "
        f"{B1024_WAIT_BOUND - 1}", "PASS", "budget_b1024", "b1024", "prove", model_options=["--on-time"],
        bound=B1024_WAIT_BOUND - 1),
    Run("budget_wait_b1024_on_time_tight", f"held BUDGET write, derivative, on-time synchronizers, at most "
        f"{B1024_WAIT_BOUND - 2}", "FAIL", "budget_b1024", "b1024", "prove", model_options=["--on-time"],
        bound=B1024_WAIT_BOUND - 2, fault=r"waits <= WAIT_BOUND"),
]

# Cross-checks, run only when named with --only
EXTRA_RUNS = [
    Run("root_scan_window", "root gate, RTL, scan_mode free, from the premise", "PASS", "root", "rtl", "bmc", 16,
        ["--scan-mode", "free", "--premise", "8"]),
]


JOBS = {"root": "root_gate.sby", "response": "response_gate.sby", "budget": "budget_wait.sby",
        "budget_b1024": "budget_wait_b1024.sby", "store": "store.sby"}

# Clock periods in ns of the derivative's design description that budget_wait_b1024_top.sv steps through
B1024_CLOCKS = {"clk": 8.695, "hclk": 20.0}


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
    elif run.kind in ("budget", "budget_b1024"):
        command = [PYTHON, HERE / "budget_wait_model.py", "--rtl", rtl, "--out", model] + run.model_options
    elif run.kind == "store":
        command = [PYTHON, HERE / "store_model.py", "--rtl", rtl, "--out", model] + run.model_options
    else:
        command = [PYTHON, HERE / "response_gate_model.py", "--rtl", rtl, "--out", model] + run.model_options
    with open(work / "model.log", "w") as output:
        status = subprocess.run([str(part) for part in command], stdout=output, stderr=subprocess.STDOUT).returncode
    if status == 0 and run.kind == "budget_b1024":
        shutil.copy(HERE / "budget_wait_b1024_top.sv", model / "budget_wait_b1024_top.sv")
    return status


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

    # List the events of a held write's or the store's counterexample
    listing = {"budget": "budget_wait_trace.py", "budget_b1024": "budget_wait_b1024_trace.py",
               "store": "store_trace.py"}.get(run.kind)
    if listing and result.startswith("FAIL"):
        traces = sorted((work / "sby").glob("engine_*/trace.vcd"))
        with open(work / "trace.txt", "w") as output:
            if subprocess.run([PYTHON, HERE / listing, traces[0]], stdout=output,
                              stderr=subprocess.STDOUT).returncode != 0:
                return run, "ERROR", "trace: unreadable counterexample", time.monotonic() - start
        note += f", events in {work / 'trace.txt'}"
    return run, result, note, time.monotonic() - start


def derivative_design(path):
    """The derivative's design description, with the clock periods that the held write's harness assumes."""
    if not path.is_file():
        raise ValueError(f"no design description {path}")
    design = json.loads(path.read_text())
    periods = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
    if periods != B1024_CLOCKS:
        raise ValueError(f"{path} gives the clocks {periods}, and budget_wait_b1024_top.sv steps through "
                         f"{B1024_CLOCKS}")
    return design


def derivative_rtl(design, out, control=None):
    """One folder with the derivative's RTL from its design description, with another control unit if given."""
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for name in design["files"]:
        source = ROOT / name
        if control is not None and source.name == control.name:
            source = control
        if not source.is_file():
            raise ValueError(f"no {source}, listed in the design description")
        if (out / source.name).exists():
            raise ValueError(f"two files named {source.name} in the design description")
        shutil.copy(source, out / source.name)
    log(f"{out}: {len(design['files'])} files{', control unit ' + str(control) if control else ''}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--suite", choices=("rtl", "eco", "b1024"), default="rtl",
                        help="the clock gate proofs of the RTL, those of the patched copy of the ECO, or the "
                             "b1024 derivative's store and held BUDGET write proofs")
    parser.add_argument("--release-rtl", help="RTL of release 1.2, which has the scan-mode fault")
    parser.add_argument("--release-invariants", help="root gate helper invariants written for release 1.2's RTL")
    parser.add_argument("--eco-rtl", help="patched copy of the RTL")
    parser.add_argument("--release-1-5-rtl", help="RTL of release 1.5, without the patch")
    parser.add_argument("--design", help="design description of the b1024 derivative")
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
    elif args.suite == "eco":
        if not args.eco_rtl or not args.release_1_5_rtl:
            parser.error("the eco suite needs --eco-rtl and --release-1-5-rtl")
        table = ECO_RUNS + ECO_EXTRA_RUNS
        sources = {"eco": (pathlib.Path(args.eco_rtl).resolve(), invariants),
                   "release_1_5": (pathlib.Path(args.release_1_5_rtl).resolve(), invariants)}
    else:
        if not args.design:
            parser.error("the b1024 suite needs --design")
        table = B1024_RUNS + B1024_EXTRA_RUNS
        try:
            design = derivative_design(pathlib.Path(args.design))
            sources = {"b1024": (derivative_rtl(design, build / "rtl"), invariants),
                       "b1024_control_1_5": (derivative_rtl(design, build / "rtl-control-1.5",
                                                            ROOT / "rtl" / "lzc_control.sv"), invariants)}
        except ValueError as error:
            log(str(error))
            return 1
    for rtl, invariants in sources.values():
        if not (rtl / "aracari_lzc.sv").is_file() or not invariants.is_file():
            log(f"no RTL in {rtl} or no invariants in {invariants}")
            return 1
    runs = {"rtl": RUNS, "eco": ECO_RUNS, "b1024": B1024_RUNS}[args.suite]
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
    width = max([28] + [len(run.name) for run in runs])
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, run, build, sources, args.timeout) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, result, note, seconds = future.result()
            good = result == run.expect
            line = (f"{run.name:<{width}} {result:<8} expected {run.expect:<5} {minutes(seconds):>13}"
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
