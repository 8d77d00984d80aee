#!/usr/bin/env python3
# Bank access schedules of release 1.5's RTL

import argparse
import hashlib
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DEFAULT_BUILD = "build/store-model"
PERIOD_NS = "8.695"
RUNS = ("workload", "sustained")
EVENTS = ("load_done", "lift_start", "lift_done", "dmax_start", "dmax_done", "code_start", "code_done",
          "tile_sent", "bs_last")


# Sources whose change makes a recording stale
def source_digest():
    digest = hashlib.sha256()
    paths = sorted((ROOT / "rtl").glob("*.sv"))
    paths += [ROOT / "tb" / "aracari_lzc_tb.sv", ROOT / "model" / "store_monitor.sv"]
    for path in paths:
        digest.update(path.name.encode())
        digest.update(path.read_bytes())
    return digest.hexdigest()


def default_build():
    return pathlib.Path(os.environ.get("STORE_MODEL_BUILD", ROOT / DEFAULT_BUILD))


def fail(text):
    print(f"record: FAIL, {text}")
    sys.exit(1)


# Copy the RTL with the monitor bound into the top level
def prepare_rtl(build):
    rtl = build / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        shutil.copy(source, rtl / source.name)
    monitor = (ROOT / "model" / "store_monitor.sv").read_text()
    with open(rtl / "aracari_lzc.sv", "a") as top:
        top.write("\n" + monitor)
    return rtl


# Run one bench test through the project's bench-run target
def run_bench(build, rtl, test):
    trace = build / f"{test}.trace"
    log = build / f"{test}.log"
    trace.unlink(missing_ok=True)
    command = ["make", "--no-print-directory", "-C", str(ROOT), "bench-run", "VARIANT=standard", f"BUILD={build}",
               f"BENCH_RTL={rtl}", f"TB_PERIOD={PERIOD_NS}", f"BENCH_RUN=+test={test}:+store_trace={trace}"]
    print(f"record: {test} run, trace in {trace}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    bench_log = build / "tb" / "bench-run.log"
    if bench_log.exists():
        shutil.copy(bench_log, log)
    if result.returncode != 0:
        fail(f"the {test} run did not pass:\n{result.stdout}{result.stderr}")
    if not trace.exists():
        fail(f"the {test} run wrote no trace")
    return trace, log


def read_trace(path):
    with open(path) as handle:
        names = handle.readline().split()
        if not names or names[0] != "cycle":
            fail(f"{path} has no header")
        rows = []
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != len(names):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(names)}")
            rows.append(dict(zip(names, map(int, fields))))
    return rows


def figures(log):
    text = log.read_text()
    found = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", text, re.M):
        found[name] = int(value)
    first = re.search(r"first tile: bitstream from (\d+) cycles", text)
    if first:
        found["first_tile_cycles"] = int(first.group(1))
    return found


# One lifting schedule, the same for every tile, in the engine's own cycles
def lifting_schedule(rows):
    by_cycle = {row["cycle"]: row for row in rows}
    starts = [row["cycle"] for row in rows if row["lift_start"]]
    dones = [row["cycle"] for row in rows if row["lift_done"]]
    if not starts or len(starts) != len(dones):
        fail(f"{len(starts)} lifting starts and {len(dones)} ends in the trace")
    schedules = []
    for start, done in zip(starts, dones):
        cycles = []
        for cycle in range(start, done + 1):
            row = by_cycle.get(cycle)
            if row is None:
                cycles.append([0, 0, 0, 0, 0])
            else:
                cycles.append([row["rd"], row["rd_addr"], row["wr"], row["wr_addr"], row["capture"]])
        schedules.append(cycles)
    for index, schedule in enumerate(schedules[1:], start=1):
        if schedule != schedules[0]:
            fail(f"lifting schedule of tile {index} differs from tile 0's")
    return schedules[0]


# The coding side of each tile, in cycles from its maxima pass start
def coding_schedules(rows):
    starts = [row["cycle"] for row in rows if row["dmax_start"]]
    tiles = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else rows[-1]["cycle"] + 1
        window = [row for row in rows if start <= row["cycle"] < end]
        tile = {"reads": []}
        for row in window:
            offset = row["cycle"] - start
            if row["code_rd"]:
                tile["reads"].append([offset, row["code_addr"]])
            for name in ("dmax_done", "code_start", "code_done", "tile_sent", "bs_last"):
                if row[name] and name not in tile:
                    tile[name] = offset
            if row["bs_valid"] and "first_beat" not in tile:
                tile["first_beat"] = offset
        missing = [name for name in ("dmax_done", "code_start", "code_done", "tile_sent", "bs_last", "first_beat")
                   if name not in tile]
        if missing:
            fail(f"coding window of tile {index} has no {', '.join(missing)}")
        tiles.append(tile)
    for index, tile in enumerate(tiles[1:], start=1):
        if tile["reads"] != tiles[0]["reads"]:
            fail(f"coding reads of tile {index} differ from tile 0's")
    return tiles


def loader_writes(rows):
    return [[row["cycle"], row["ld_addr"], row["ld_bank"]] for row in rows if row["ld_wr"]]


def events(rows):
    found = {name: [row["cycle"] for row in rows if row[name]] for name in EVENTS}
    found["accept"] = [row["cycle"] for row in rows if row["accept"]]
    found["first_beat"] = next(row["cycle"] for row in rows if row["bs_valid"])
    return found


def main():
    parser = argparse.ArgumentParser(description="Record the bank access schedules of the RTL in the bench")
    parser.add_argument("--build", type=pathlib.Path, default=default_build(),
                        help="build folder (STORE_MODEL_BUILD, else build/store-model)")
    args = parser.parse_args()
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Run the bench with the monitor
    traces = {}
    logs = {}
    rtl = prepare_rtl(build)
    for test in RUNS:
        traces[test], logs[test] = run_bench(build, rtl, test)

    # Extract the schedules
    workload = read_trace(traces["workload"])
    sustained = read_trace(traces["sustained"])
    record = {
        "sources": source_digest(),
        "period_ns": float(PERIOD_NS),
        "lifting": lifting_schedule(workload),
        "coding": coding_schedules(workload),
        "workload": {"events": events(workload), "loader_writes": loader_writes(workload),
                     "figures": figures(logs["workload"])},
        "sustained": {"events": events(sustained), "figures": figures(logs["sustained"])},
    }
    if lifting_schedule(sustained) != record["lifting"]:
        fail("the sustained run's lifting schedule differs from the workload run's")
    out = build / "schedules.json"
    out.write_text(json.dumps(record))

    lifting = record["lifting"]
    reads = sum(cycle[0] for cycle in lifting)
    writes = sum(cycle[2] for cycle in lifting)
    print(f"record: lifting {len(lifting)} cycles from start to done, {reads} reads, {writes} writes")
    for index, tile in enumerate(record["coding"]):
        print(f"record: coding tile {index}, {len(tile['reads'])} reads, last beat {tile['bs_last']} cycles "
              f"after the maxima pass start")
    print(f"record: bench figures {record['workload']['figures']} {record['sustained']['figures']}")
    print(f"record: schedules in {out}")


if __name__ == "__main__":
    main()
