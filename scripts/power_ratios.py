#!/usr/bin/env python3
"""Standard-cell power ratios of the load windows."""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

WINDOWS = {"workload": "full load", "half_load": "half load", "idle": "idle"}
LIMITS = {"idle": 0.15, "half_load": 0.60}
CELL_GROUPS = {"Sequential": "sequential", "Combinational": "combinational", "Clock": "clock"}
GROUPS = (*CELL_GROUPS, "Macro", "Pad")
ORIGINS = {"global", "input", "user", "vcd", "saif", "propagated", "clock", "constant", "defaulted", "unknown"}
SIMULATED = {"vcd", "clock", "constant"}
EVENT = re.compile(r"^\[([\d.]+) ns\] tile (\S+) (in|out)\b")
FIGURE = re.compile(r"^FIGURE (\w+) (-?\d+)\s*$")
WINDOW_EDGE = re.compile(r"^POWER window_(from|to)_ns ([\d.]+) cycle (\d+)\s*$")
BENCH_ERRORS = re.compile(r"^POWER ERRORS (\d+)\s*$")

# Lines of the timer's reports
GROUP_HEADING = re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total\s*$")
INSTANCE_HEADING = re.compile(r"^\s+Internal\s+Switching\s+Leakage\s+Total\s*$")
UNIT_HEADING = re.compile(r"^\s+Power\s+Power\s+Power\s+Power \(Watts\)\s*$")
RULE = re.compile(r"^-+\s*$")
SHARES = re.compile(r"^\s+[\d.]+%\s+[\d.]+%\s+[\d.]+%\s*$")
POWER_ROW = re.compile(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+[\d.]+%\s*$")
NUMBER = r"[-+]?[\d.]+(?:[eE][-+]?\d+)?"
INSTANCE_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)\s*$")
MACRO_COUNT = re.compile(r"^count (\d+)\s*$")
ANNOTATION_ROW = re.compile(r"^(vcd|saif|input|unannotated)\s+(\d+)\s*$")
ANNOTATED_HEADING = re.compile(r"^Annotated pins:\s*$")
ANNOTATED_ROW = re.compile(r"^\s+(vcd|saif|input)\s+(\S+)\s*$")
LIBRARY_ROW = re.compile(r"^library (\S+) (\S+) (\S+) (\S+) (\S+)\s*$")
PORT_ROW = re.compile(r"^port (\S+) (\S+) (\S+) (\w+)\s*$")
PIN_ROW = re.compile(r"^pins (sram|cell) (\w+) (\w+) (\d+)\s*$")
PIN_ORIGIN_ROW = re.compile(r"^(\w+) (\S+)\s*$")

# Groups of a Liberty file
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
LIBERTY_CELL = re.compile(r'\bcell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{')
LIBERTY_TIMING = re.compile(r"\btiming\s*\(\s*\)\s*\{")
CLOCK_EDGE = re.compile(r'\btiming_type\s*:\s*"?(rising_edge|falling_edge)"?\s*;')

# Lines of the written report
RATIO_LINE = re.compile(r"^(idle|half load) / full load\s+([\d.]+)%\s+([\d.]+)%\s+(PASS|FAIL)\s*$")
RESULT_LINE = re.compile(r"^Result: (PASS|FAIL)\s*$")
TOTAL_LINE = re.compile(r"^(full load|half load|idle) standard cells\s+([\d.]+) mW\s*$")

# Cells and ports of the netlist
VERILOG_TOKEN = re.compile(r"\s*(?:(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<name>\\\S+|[A-Za-z_][\w$]*)"
                           r"|(?P<constant>\d*'[sS]?[bBoOdDhH][\w?]+)|(?P<number>\d+)|(?P<mark>[(){}\[\],.;:])"
                           r"|(?P<other>\S))", re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CELL_KINDS = (("gate", re.compile(r"sg13g2_s?lgcp_\d+")), ("flop", re.compile(r"sg13g2_s?df\w+")),
              ("latch", re.compile(r"sg13g2_dl[hl]\w+")), ("buffer", re.compile(r"sg13g2_(?:buf|inv)_\d+")),
              ("logic", re.compile(r"sg13g2_\w+")))
CLOCK_PINS = {"gate": ("CLK",), "flop": ("CLK",), "latch": ("GATE", "GATE_N"), "macro": ("A_CLK",)}
ANTENNA = "sg13g2_antennanp"
CLOCKS = ("clk", "hclk")
PORT_DOMAINS = ("ahb_*=hclk", "hresetn=hclk", "pix_*=clk", "bs_*=clk", "rst_n=clk", "scan_*=none")
LEAKAGE_ROW, TOTAL_ROW = (6, 0), (7, 0)


class Failure(Exception):
    pass


def say(text):
    print(f"power: {text}", flush=True)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read {what} {path}: {error.strerror}")


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{what}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{what}: '{text}' is not a finite number")
    return value


# Bench logs

def read_bench_log(path):
    events = {"in": [], "out": []}
    figures = {}
    text = read_text(path, "bench log")
    for line in text.splitlines():
        match = EVENT.match(line)
        if match:
            events[match.group(3)].append(float(match.group(1)))
            continue
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS":
        raise Failure(f"{path} does not end in BENCH PASS")
    return events, figures


def figure(figures, name, path):
    if name not in figures:
        raise Failure(f"{path} has no FIGURE {name}")
    return figures[name]


def full_load_window(path, intervals):
    events, figures = read_bench_log(path)
    outs, ins = events["out"], events["in"]
    tile_cycles = figure(figures, "tile_cycles", path)
    if len(outs) < intervals + 1 or len(ins) < intervals + 2:
        raise Failure(f"{path}: {len(outs)} tiles out, too few for {intervals} steady intervals")

    # check the steady state: the loader fills tile k + 2 while tile k + 1 codes
    lengths = [outs[k + 1] - outs[k] for k in range(intervals)]
    period = sum(lengths) / (intervals * tile_cycles)
    for k in range(intervals):
        if not outs[k] < ins[k + 2] < outs[k + 1]:
            raise Failure(f"{path}: tile {k + 2} is not loaded between tiles {k} and {k + 1} out, no steady state")
        if abs(lengths[k] - tile_cycles * period) > period:
            raise Failure(f"{path}: tile interval {k} is {lengths[k]:.1f} ns, not {tile_cycles} cycles")
    return outs[0], outs[intervals], tile_cycles, period


def half_load_window(path, tile_cycles, period):
    events, figures = read_bench_log(path)
    ins, outs = events["in"], events["out"]
    start = figure(figures, "half_load_start_ns", path)
    end = figure(figures, "half_load_end_ns", path)
    cycles = figure(figures, "half_load_period", path)

    # Tiles must be offered at half the full-load rate. One cycle either way on each of the two
    # intervals is allowed, since the workload run gives its longest interval.
    if abs(cycles - 2 * tile_cycles) > 2:
        raise Failure(f"{path}: tiles offered every {cycles} clk cycles, "
                      f"not twice the full-load interval of {tile_cycles}")
    length = cycles * period
    count = round((end - start) / length)
    if count < 1 or abs(end - start - count * length) > period / 2:
        raise Failure(f"{path}: half-load window {start} to {end} ns is not a whole number of {cycles}-cycle periods")

    # check the period before the window and each one in it: one tile taken in and coded
    for k in range(-1, count):
        low, high = start + k * length, start + (k + 1) * length
        taken = [index for index, time in enumerate(ins) if low <= time < high]
        coded = [index for index, time in enumerate(outs) if low <= time < high]
        if len(taken) != 1 or coded != taken:
            where = "before the window" if k < 0 else f"{k} of the window"
            raise Failure(f"{path}: half-load period {where} takes in tiles {taken} and codes tiles {coded}, "
                          "not one tile of its own")
    return start, end, count * cycles


def idle_window(path, period):
    _, figures = read_bench_log(path)
    start = figure(figures, "idle_start_ns", path)
    end = figure(figures, "idle_end_ns", path)
    if end <= start:
        raise Failure(f"{path}: idle window {start} to {end} ns is empty")
    return start, end, round((end - start) / period)


def windows(args):
    full_from, full_to, tile_cycles, period = full_load_window(args.workload, args.intervals)
    full_cycles = args.intervals * tile_cycles
    half_from, half_to, half_cycles = half_load_window(args.half_load, tile_cycles, period)
    idle_from, idle_to, idle_cycles = idle_window(args.idle, period)

    # The power wrapper opens and closes the window a quarter period after the next rising edge.
    # Ends that fall on a rising edge are moved half a period early so that they keep their own edge.
    # The idle window opens on an hclk edge and keeps its time.
    early = period / 2
    rows = [
        ("workload", full_from - early, full_to - early, full_cycles),
        ("half_load", half_from - early, half_to - early, half_cycles),
        ("idle", idle_from, idle_to - early, idle_cycles),
    ]
    text = "# run from_ns to_ns cycles\n"
    text += "".join(f"{run} {start:.3f} {stop:.3f} {cycles}\n" for run, start, stop, cycles in rows)
    Path(args.out).write_text(text)
    for run, start, stop, cycles in rows:
        say(f"{WINDOWS[run]} window {start:.3f} to {stop:.3f} ns, {cycles} clk cycles")
    say(f"full-load interval {tile_cycles} clk cycles, half-load window {half_cycles} clk cycles")
    say(f"simulated clk period {period:.4f} ns")


def read_windows(path):
    rows = {}
    for line in read_text(path, "window list").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[0] not in WINDOWS:
            raise Failure(f"{path}: unreadable line '{line}'")
        rows[fields[0]] = (number(fields[1], path), number(fields[2], path), int(fields[3]))
    missing = set(WINDOWS) - set(rows)
    if missing:
        raise Failure(f"{path} has no window for {', '.join(sorted(missing))}")
    return rows


# Gate-level runs

def read_sim_log(path):
    edges, errors = {}, None
    for line in read_text(path, "simulation log").splitlines():
        match = WINDOW_EDGE.match(line)
        if match:
            edges[match.group(1)] = (float(match.group(2)), int(match.group(3)))
        match = BENCH_ERRORS.match(line)
        if match:
            errors = int(match.group(1))
    if set(edges) != {"from", "to"}:
        raise Failure(f"{path}: the activity window was not closed")
    if errors is None:
        raise Failure(f"{path}: no bench error count at the end of the window")
    if errors:
        raise Failure(f"{path}: the bench reported {errors} errors before the end of the window")
    return edges["from"], edges["to"]


def vcd_span(path):
    """First and last time of a VCD file, in ns."""
    scale = None
    first = None
    with open(path, "rb") as stream:
        for line in stream:
            match = re.match(rb"\$timescale\s+(\d+)\s*(fs|ps|ns)\s+\$end", line)
            if match:
                scale = int(match.group(1)) * {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}[match.group(2)]
            if line.startswith(b"$enddefinitions"):
                break
        if scale is None:
            raise Failure(f"{path}: no one-line timescale in the header")
        for line in stream:
            if line.startswith(b"#"):
                first = int(line[1:])
                break
        stream.seek(0, os.SEEK_END)
        stream.seek(max(0, stream.tell() - 65536))
        tail = stream.read().splitlines()
    stamps = [line for line in tail if line.startswith(b"#")]
    if first is None or not stamps:
        raise Failure(f"{path} holds no value changes")
    return first * scale, int(stamps[-1][1:]) * scale


def check_run(run, window, log, vcd):
    want_from, want_to, want_cycles = window
    (got_from, from_cycle), (got_to, to_cycle) = read_sim_log(log)
    cycles = to_cycle - from_cycle
    if abs(cycles - want_cycles) > 1:
        raise Failure(f"{WINDOWS[run]}: the window holds {cycles} clk cycles, the bench's figures give {want_cycles}")
    if not want_from <= got_from <= want_from + 2 * (got_to - got_from) / cycles:
        raise Failure(f"{WINDOWS[run]}: the window opened at {got_from:.3f} ns, asked for {want_from:.3f} ns")
    span_from, span_to = vcd_span(vcd)
    if abs(span_from - got_from) > 0.002 or abs(span_to - got_to) > 0.002:
        raise Failure(f"{WINDOWS[run]}: {vcd} spans {span_from:.3f} to {span_to:.3f} ns, "
                      f"the run's window {got_from:.3f} to {got_to:.3f} ns")
    return got_from, got_to, cycles


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Power analysis

def group_end(text, brace, path):
    depth = 0
    for token in LIBERTY_TOKEN.finditer(text, brace):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise Failure(f"{path}: the group at character {brace} is not closed")


def read_arcs_removed(text, pattern, path):
    """The Liberty text without the clock-to-output arcs of its macro cells, and how many were removed."""
    cuts = []
    for cell in LIBERTY_CELL.finditer(text):
        if not fnmatch.fnmatchcase(cell.group(1), pattern):
            continue
        end = group_end(text, cell.end() - 1, path)
        found = 0
        for timing in LIBERTY_TIMING.finditer(text, cell.end(), end):
            stop = group_end(text, timing.end() - 1, path)
            if CLOCK_EDGE.search(text, timing.end(), stop):
                cuts.append((timing.start(), stop))
                found += 1
        if not found:
            raise Failure(f"{path}: macro cell {cell.group(1)} has no clock-to-output arc")
    kept, last = [], 0
    for start, stop in cuts:
        kept.append(text[last:start])
        last = stop
    return "".join(kept) + text[last:], len(cuts)


# The timer carries no activity across the clock-to-output arc of a cell without flops, so with the kit's SRAM
# views it leaves the read-data pins, and every pin they drive, without activity even where the VCD records them.
# The SRAM views are read without that arc, which makes the read-data pins start points that take the VCD.
def power_views(args):
    """The Liberty files the timer reads, and how many arcs were removed from their macro cells."""
    folder = Path(args.work).resolve() / "liberty"
    folder.mkdir(parents=True, exist_ok=True)
    views, removed = [], 0
    for source in args.liberty:
        text, arcs = read_arcs_removed(read_text(source, "Liberty file"), args.macro_pattern, source)
        if not arcs:
            views.append(str(Path(source).resolve()))
            continue
        view = folder / Path(source).name
        if str(view) in views:
            raise Failure(f"two Liberty files are named {view.name}")
        view.write_text(text)
        views.append(str(view))
        removed += arcs
        say(f"{Path(source).name} read without its {counted(arcs, 'clock-to-output arc')}")
    return views, removed


def tcl_list(paths):
    return " ".join("{" + str(Path(path).resolve()) + "}" for path in paths)


def power_script(args, vcd, out):
    lines = [
        "proc stop {message} { puts \"POWER-FAIL $message\"; exit 1 }",
        f"foreach lef [list {tcl_list(args.lef)}] {{ read_lef $lef }}",
        f"foreach lib [list {tcl_list(args.views)}] {{ read_liberty $lib }}",
        f"read_verilog {{{Path(args.netlist).resolve()}}}",
        f"link_design {args.top}",
    ]
    if args.spef:
        lines.append(f"read_spef {{{Path(args.spef).resolve()}}}")
    else:
        lines += [
            f"read_def -incremental {{{Path(args.def_file).resolve()}}}",
            f"source {{{Path(args.rc).resolve()}}}",
            "estimate_parasitics -placement",
        ]
    lines += [
        f"read_sdc {{{Path(args.sdc).resolve()}}}",
        f"read_vcd -scope {args.scope} {{{Path(vcd).resolve()}}}",
        f"report_power -digits 6 > {{{out}/design.txt}}",
        f"set macros [get_cells -quiet -filter \"ref_name =~ {args.macro_pattern}\" *]",
        f"set macro_file [open {{{out}/macros.txt}} w]",
        "puts $macro_file \"count [llength $macros]\"",
        "close $macro_file",
        f"if {{[llength $macros]}} {{ report_power -instances $macros -digits 6 >> {{{out}/macros.txt}} }}",
        f"report_power -instances [get_cells *] -digits 6 > {{{out}/instances.txt}}",
        f"report_activity_annotation -report_annotated > {{{out}/annotation.txt}}",

        # write the corner of each library, from its default operating conditions
        f"set library_file [open {{{out}/libraries.txt}} w]",
        "foreach library [get_libs *] {",
        "  set conditions [sta::LibertyLibrary_default_operating_conditions $library]",
        "  if {$conditions eq \"NULL\"} { stop \"library [get_name $library] has no operating conditions\" }",
        "  puts $library_file \"library [get_name $library] [sta::OperatingConditions_process $conditions]"
        " [sta::OperatingConditions_voltage $conditions] [sta::OperatingConditions_temperature $conditions]"
        " [get_property $library filename]\"",
        "}",
        "close $library_file",

        # write each port's activity, each pin's origin and the pin counts by origin
        f"set activity_file [open {{{out}/activity.txt}} w]",
        f"set pin_file [open {{{out}/pins.txt}} w]",
        "foreach port [get_ports *] {",
        "  puts $activity_file \"port [get_full_name $port] [get_property $port activity]\"",
        "}",
        "foreach cell [get_cells *] {",
        f"  set sram [string match {{{args.macro_pattern}}} [get_property $cell ref_name]]",
        "  set kind [expr {$sram ? \"sram\" : \"cell\"}]",
        "  foreach pin [get_pins -of_objects $cell] {",
        "    set origin [lindex [get_property $pin activity] 2]",
        "    incr pins($kind,[get_property $pin direction],$origin)",
        "    puts $pin_file \"$origin [get_full_name $pin]\"",
        "  }",
        "}",
        "foreach key [lsort [array names pins]] { puts $activity_file \"pins [split $key ,] $pins($key)\" }",
        "close $activity_file",
        "close $pin_file",
        "puts POWER-DONE",
    ]
    return "\n".join(lines) + "\n"


def run_power(args, run, vcd):
    out = (Path(args.work) / run).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for name in ("design.txt", "macros.txt", "instances.txt", "annotation.txt", "libraries.txt", "activity.txt",
                 "pins.txt"):
        (out / name).unlink(missing_ok=True)
    script = out / "power.tcl"
    script.write_text(power_script(args, vcd, out))
    log = out / "power.log"
    command = [args.sta, "-no_splash", "-threads", "1", "-exit", str(script)]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    except OSError as error:
        raise Failure(f"{WINDOWS[run]}: cannot start {args.sta}: {error.strerror}")
    text = log.read_text()
    if result.returncode != 0 or "POWER-DONE" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise Failure(f"{WINDOWS[run]}: power analysis stopped, see {log}\n{tail}")
    if args.spef and re.search(r"spef line \d+, .* not found", text):
        raise Failure(f"{WINDOWS[run]}: the SPEF names nets or pins that the netlist lacks, see {log}")
    if "differs from SDC clock period" in text:
        raise Failure(f"{WINDOWS[run]}: the activity's clock period differs from the constraints, see {log}")
    return out


def unparsed(path, index, line):
    return Failure(f"{path}: unparsed line {index}: '{line.strip()}'")


def powers(match, first, path):
    return [number(match.group(k), path) for k in range(first, first + 4)]


def parse_design(path):
    """Power of each group in watts: internal, switching, leakage and total."""
    groups, headings = {}, set()
    for index, line in enumerate(read_text(path, "power report").splitlines(), 1):
        if not line.strip() or RULE.match(line) or SHARES.match(line):
            continue
        if GROUP_HEADING.match(line) or UNIT_HEADING.match(line):
            headings.add("group" if GROUP_HEADING.match(line) else "unit")
            continue
        match = POWER_ROW.match(line)
        if not match or match.group(1) not in (*GROUPS, "Total"):
            raise unparsed(path, index, line)
        if match.group(1) in groups:
            raise Failure(f"{path}: {match.group(1)} appears twice")
        groups[match.group(1)] = powers(match, 2, path)
    if headings != {"group", "unit"}:
        raise Failure(f"{path}: no group heading in watts")
    missing = [name for name in (*GROUPS, "Total") if name not in groups]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} line")

    # The groups must add up to the Total line, and each line's kinds to its total. The timer sums in
    # single precision, so a column can miss by some parts in a million of the design's power.
    tolerance = 1e-4 * abs(groups["Total"][3]) + 1e-12
    for name, row in groups.items():
        if abs(sum(row[:3]) - row[3]) > tolerance:
            raise Failure(f"{path}: the {name} line does not add up to its total")
    for k in range(4):
        if abs(sum(groups[name][k] for name in GROUPS) - groups["Total"][k]) > tolerance:
            raise Failure(f"{path}: the groups do not add up to the Total line")
    return groups


def parse_instances(path, text=None, first=1):
    """Power of each instance in watts, from the lines of an instance report."""
    rows = {}
    lines = (read_text(path, "instance report") if text is None else text).splitlines()
    for index, line in enumerate(lines, first):
        if not line.strip() or RULE.match(line) or INSTANCE_HEADING.match(line) or UNIT_HEADING.match(line):
            continue
        match = INSTANCE_ROW.match(line)
        if not match:
            raise unparsed(path, index, line)
        if match.group(5) in rows:
            raise Failure(f"{path}: instance {match.group(5)} appears twice")
        rows[match.group(5)] = powers(match, 1, path)
    return rows


def parse_macros(path):
    text = read_text(path, "macro report")
    first, _, rest = text.partition("\n")
    count = MACRO_COUNT.match(first)
    if not count:
        raise Failure(f"{path}: no macro count on the first line")
    return int(count.group(1)), parse_instances(path, rest, 2)


def parse_annotation(path):
    """Pin counts by annotation, and the pins and ports that the timer matched in the activity file."""
    counts, recorded, listing = {}, [], False
    for index, line in enumerate(read_text(path, "annotation report").splitlines(), 1):
        if not line.strip():
            continue
        if ANNOTATED_HEADING.match(line) and not listing:
            listing = True
            continue
        match = ANNOTATED_ROW.match(line) if listing else ANNOTATION_ROW.match(line.strip())
        if not match:
            raise unparsed(path, index, line)
        if listing:
            recorded.append(match.group(2))
        else:
            counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise Failure(f"{path}: no annotated and unannotated pin counts")
    if not listing:
        raise Failure(f"{path}: no list of annotated pins")
    if len(recorded) != sum(counts[kind] for kind in counts if kind != "unannotated"):
        raise Failure(f"{path}: lists {len(recorded)} annotated pins, its counts give "
                      f"{sum(counts[kind] for kind in counts if kind != 'unannotated')}")
    return counts, recorded


def parse_libraries(path):
    """Name, process, voltage, temperature and file of each library the timer read."""
    libraries = []
    for index, line in enumerate(read_text(path, "library list").splitlines(), 1):
        if not line.strip():
            continue
        match = LIBRARY_ROW.match(line)
        if not match:
            raise unparsed(path, index, line)
        name, process, voltage, temperature, file = match.groups()
        libraries.append((name, number(process, path), number(voltage, path), number(temperature, path), file))
    if not libraries:
        raise Failure(f"{path} lists no library")
    return libraries


def parse_activity(path):
    """Activity of each port (transitions per second, duty, origin) and pin counts by origin."""
    ports, pins = {}, {}
    for index, line in enumerate(read_text(path, "activity list").splitlines(), 1):
        if not line.strip():
            continue
        port = PORT_ROW.match(line)
        pin = PIN_ROW.match(line)
        origin = port.group(4) if port else pin.group(3) if pin else None
        if origin not in ORIGINS:
            raise unparsed(path, index, line)
        if port:
            ports[port.group(1)] = (number(port.group(2), path), number(port.group(3), path), origin)
        else:
            pins[(pin.group(1), pin.group(2), origin)] = int(pin.group(4))
    if not ports or not pins:
        raise Failure(f"{path}: no port activity or no pin counts")
    return ports, pins


def parse_pin_origins(path):
    """Where the timer takes each instance pin's activity from."""
    origins = {}
    for index, line in enumerate(read_text(path, "pin list").splitlines(), 1):
        match = PIN_ORIGIN_ROW.match(line)
        if not match or match.group(1) not in ORIGINS:
            raise unparsed(path, index, line)
        origins[match.group(2)] = match.group(1)
    if not origins:
        raise Failure(f"{path} lists no pin")
    return origins


def check_simulated(recorded, origins, run):
    """Every pin and port that the activity file records must carry the simulated activity in the timer."""
    missing = [name for name in recorded if name not in origins]
    if missing:
        raise Failure(f"{WINDOWS[run]}: the timer matched {counted(len(missing), 'pin')} of the activity file "
                      f"that it does not list, first {missing[0]}")
    silent = [name for name in recorded if origins[name] not in SIMULATED]
    if silent:
        kinds = {}
        for name in silent:
            kinds[origins[name]] = kinds.get(origins[name], 0) + 1
        found = ", ".join(f"{count} {origin}" for origin, count in sorted(kinds.items()))
        raise Failure(f"{WINDOWS[run]}: the timer does not use the simulated activity of "
                      f"{counted(len(silent), 'pin')} that the activity file records ({found}), "
                      f"first {', '.join(silent[:3])}")


def column_sums(rows):
    rows = list(rows)
    return [sum(row[k] for row in rows) for k in range(4)]


def analyse(args, run, out):
    # check that the timer uses the simulated activity at every recorded pin
    annotation, recorded = parse_annotation(out / "annotation.txt")
    annotated, unannotated = annotation["vcd"], annotation["unannotated"]
    if annotated == 0 or unannotated > args.unannotated * (annotated + unannotated):
        raise Failure(f"{WINDOWS[run]}: {unannotated} pins have no activity and {annotated} have, "
                      "the activity does not match the netlist")
    ports, pins = parse_activity(out / "activity.txt")
    origins = parse_pin_origins(out / "pins.txt")
    origins.update((name, port[2]) for name, port in ports.items())
    check_simulated(recorded, origins, run)
    if args.bus_select not in ports or ports[args.bus_select][2] != "vcd":
        raise Failure(f"{WINDOWS[run]}: port {args.bus_select} takes no activity from the simulation")

    groups = parse_design(out / "design.txt")
    count, macros = parse_macros(out / "macros.txt")
    if len(macros) != count or count != args.macros:
        raise Failure(f"{WINDOWS[run]}: {len(macros)} macro instances found, {args.macros} expected")

    # check that the macro group holds exactly the SRAM instances
    sram = column_sums(macros.values())
    if abs(sram[3] - groups["Macro"][3]) > 1e-4 * groups["Total"][3] + 1e-12:
        raise Failure(f"{WINDOWS[run]}: the macro instances give {sram[3]:.6e} W, the macro group "
                      f"{groups['Macro'][3]:.6e} W")
    if groups["Pad"][3] != 0.0:
        raise Failure(f"{WINDOWS[run]}: the timer finds pad cells ({groups['Pad'][3]:.6e} W), "
                      "which the report has no row for")

    # add up the standard cells: the sequential, combinational and clock groups
    cells = column_sums(groups[name] for name in CELL_GROUPS)
    if cells[3] <= 0.0 or cells[0] + cells[1] <= 0.0:
        raise Failure(f"{WINDOWS[run]}: no dynamic standard-cell power")

    return {"cells": cells, "groups": groups, "sram": sram, "macros": macros, "annotated": annotated,
            "libraries": parse_libraries(out / "libraries.txt"), "ports": ports, "pins": pins,
            "instances": parse_instances(out / "instances.txt")}


def unit_of(name):
    name = name.replace("\\", "")
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "(clock tree)"
    if "." not in name and "$" not in name:
        return "(unnamed logic)"
    return name.split(".")[0].split("$")[0]


def breakdown(result, limit):
    units = {}
    for name, row in result["instances"].items():
        if name not in result["macros"]:
            unit = unit_of(name)
            units[unit] = units.get(unit, 0.0) + row[3]
    return sorted(units.items(), key=lambda item: -item[1])[:limit]


def milliwatts(value):
    return f"{value * 1e3:.4f}"


def corner(results, args):
    """The one process, voltage and temperature of every library, the same in each window."""
    listed = {run: sorted(result["libraries"]) for run, result in results.items()}
    libraries = listed["workload"]
    if any(other != libraries for other in listed.values()):
        raise Failure("the windows were analysed with different libraries")
    conditions = {(process, voltage, temperature) for _, process, voltage, temperature, _ in libraries}
    if len(conditions) != 1:
        raise Failure(f"the libraries are at {len(conditions)} different operating conditions")
    files = {str(Path(file).resolve()) for *_, file in libraries}
    if files != {str(Path(file).resolve()) for file in args.views}:
        raise Failure("the timer's libraries are not the Liberty files given")
    return conditions.pop(), [str(Path(file).resolve()) for file in args.liberty]


def source_of(copy, source, what):
    """The file a copy was taken from, which must still hold the same content."""
    if not source:
        return copy
    if not Path(source).is_file() or digest(source) != digest(copy):
        raise Failure(f"the {what} {source} changed during the runs")
    return source


def counted(value, noun):
    return f"{value} {noun}" if value == 1 else f"{value} {noun}s"


def per_window(values):
    """One phrase when every window gives the same, else the phrase of each window."""
    if len(set(values.values())) == 1:
        return f"{next(iter(values.values()))} in every window"
    return ", ".join(f"{value} at {WINDOWS[run]}" for run, value in values.items())


def pin_count(result, kind, origin):
    return sum(count for (pin_kind, _, pin_origin), count in result["pins"].items()
               if pin_kind == kind and pin_origin == origin)


def notes(args, results, spans):
    """What the figures leave out, in plain sentences."""
    lines = ["Glitch power. The gate-level runs have no cell delays, so the activity holds no glitches."]

    if args.read_arcs:
        lines.append("SRAM output slew. The SRAM views are read without the clock-to-output arcs of their read "
                     "data, because the timer carries no activity across such an arc of a cell without flops. The "
                     "read-data nets therefore start with zero slew, and the input power of the cells on them is "
                     "taken at that slew.")

    lines.append("I/O. No pad cells are modelled. Output ports count with the loads of the constraints. Nets "
                 "driven by input ports, clk and hclk included, have no driving cell, so their switching power "
                 "is not counted.")

    trunk = {run: counted(pin_count(result, "cell", "clock") + pin_count(result, "sram", "clock"), "pin")
             for run, result in results.items()}
    lines.append(f"Clock trunks. Ahead of the clock gates, the clock tree takes the clock rates of the constraints "
                 f"rather than the simulation's ({per_window(trunk)}). Both clocks run through every window.")

    changes = {run: round(results[run]["ports"][args.bus_select][0] * (spans[run][1] - spans[run][0]) * 1e-9)
               for run in WINDOWS}
    if any(changes.values()):
        times = per_window({run: counted(value, "time") for run, value in changes.items()})
        traffic = f"{args.bus_select} changes {times}, so AHB-Lite transfers are part of the activity."
    else:
        traffic = f"The bench makes no AHB-Lite transfer inside the windows ({args.bus_select} holds its value)."
    lines.append("Fabric clock. The hclk domain is included, since the activity covers every net of the block. "
                 + traffic)
    return lines


def wrap(text, indent, width=100):
    lines, line = [], ""
    for word in text.split():
        if line and len(indent) + len(line) + 1 + len(word) > width:
            lines.append(indent + line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [indent + line]


def write_report(args, results, spans, ratios, verdicts, domain_table):
    (process, voltage, temperature), libraries = corner(results, args)
    netlist = source_of(args.netlist, args.netlist_source, "netlist")
    if args.spef:
        parasitics, parasitics_file = f"SPEF {source_of(args.spef, args.spef_source, 'SPEF')}", args.spef
    else:
        parasitics, parasitics_file = f"placement estimate from DEF {args.def_file}", args.def_file
    lines = [
        "Aracari-LZC power at the typical corner",
        "",
        f"Corner       process {process:g}, {voltage:.2f} V, {temperature:g} C in every library",
        f"Liberty      {libraries[0]}",
        *(f"             {library}" for library in libraries[1:]),
        f"Netlist      {netlist}",
        f"             sha256 {digest(args.netlist)}",
        f"Parasitics   {parasitics}",
        f"             sha256 {digest(parasitics_file)}",
        f"Constraints  {args.sdc}",
        "",
        f"{'Window':<10} {'Bench run':<16} {'From (ns)':>12} {'To (ns)':>12} {'clk cycles':>10} "
        f"{'clk (ns)':>8} {'Pins from VCD':>13}",
    ]
    for run, label in WINDOWS.items():
        start, stop, cycles = spans[run]
        lines.append(f"{label:<10} {'+test=' + run:<16} {start:>12.3f} {stop:>12.3f} {cycles:>10} "
                     f"{(stop - start) / cycles:>8.4f} {results[run]['annotated']:>13}")

    # list the standard cells by group and kind
    heading = f"{'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}"
    lines += ["", "Standard cells (mW)", f"{'Window':<10} {'Group':<14} {heading}"]
    for run, label in WINDOWS.items():
        rows = [(name, results[run]["groups"][group]) for group, name in CELL_GROUPS.items()]
        for index, (name, row) in enumerate(rows + [("all cells", results[run]["cells"])]):
            lines.append(f"{label if index == 0 else '':<10} {name:<14} "
                         + " ".join(f"{milliwatts(value):>9}" for value in row))

    # list the SRAMs by instance and kind
    width = max([len(name) for result in results.values() for name in result["macros"]] + [14])
    lines += ["", "SRAM macros (mW)", f"{'Window':<10} {'Instance':<{width}} {heading}"]
    for run, label in WINDOWS.items():
        rows = sorted(results[run]["macros"].items()) + [(f"all {args.macros}", results[run]["sram"])]
        for index, (name, row) in enumerate(rows):
            lines.append(f"{label if index == 0 else '':<10} {name:<{width}} "
                         + " ".join(f"{milliwatts(value):>9}" for value in row))

    lines += ["", f"{'Standard-cell ratio':<22} {'Measured':>9} {'Limit':>7}  Result"]
    for run in LIMITS:
        lines.append(f"{WINDOWS[run] + ' / full load':<22} {ratios[run] * 100:>8.1f}% {LIMITS[run] * 100:>6.1f}%  "
                     f"{verdicts[run]}")
    lines.append("")
    for run, label in WINDOWS.items():
        lines.append(f"{label + ' standard cells':<26} {milliwatts(results[run]['cells'][3]):>9} mW")
    lines += ["", *domain_table, "", "Idle power by unit (mW)"]
    for unit, value in breakdown(results["idle"], 8):
        lines.append(f"  {unit:<30} {milliwatts(value):>9}")
    lines += ["", "Left out"]
    for note in notes(args, results, spans):
        lines += wrap(note, "  ")
    overall = "PASS" if all(verdict == "PASS" for verdict in verdicts.values()) else "FAIL"
    lines += ["", f"Result: {overall}"]

    # Write a whole report or none, since the make rule takes a report as a finished analysis.
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".partial")
    partial.write_text("\n".join(lines) + "\n")
    partial.replace(out)
    return overall


def pairs(items, what, complete=True):
    table = {}
    for item in items:
        run, _, path = item.partition("=")
        if run not in WINDOWS or not path:
            raise Failure(f"{what} '{item}' is not RUN=FILE with RUN one of {', '.join(WINDOWS)}")
        table[run] = path
    missing = set(WINDOWS) - set(table)
    if missing and complete:
        raise Failure(f"no {what} for {', '.join(sorted(missing))}")
    return table


def report(args):
    activity = pairs(args.activity, "activity")
    logs = pairs(args.sim_log, "simulation log")
    if not args.spef and not (args.def_file and args.rc):
        raise Failure("the parasitics need --spef, or --def and --rc for a placement estimate")
    inputs = [args.netlist, args.sdc, args.windows, *args.liberty, *args.lef, *activity.values(), *logs.values()]
    inputs += [args.spef] if args.spef else [args.def_file, args.rc]
    for path in inputs:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            raise Failure(f"missing or empty input {path}")

    # check each window against the bench's figures, and keep the three apart
    window_rows = read_windows(args.windows)
    spans = {run: check_run(run, window_rows[run], logs[run], activity[run]) for run in WINDOWS}
    sums = {}
    for run, path in activity.items():
        say(f"{WINDOWS[run]}: {spans[run][2]} clk cycles, activity {path}")
        sums.setdefault(digest(path), []).append(run)
    for runs in sums.values():
        if len(runs) > 1:
            raise Failure(f"{' and '.join(WINDOWS[run] for run in runs)} have the same activity file content")
    periods = [(stop - start) / cycles for start, stop, cycles in spans.values()]
    if max(periods) - min(periods) > 1e-4 * max(periods):
        raise Failure(f"the windows give clk periods from {min(periods):.4f} to {max(periods):.4f} ns")

    say(f"parasitics: {'SPEF ' + args.spef if args.spef else 'placement estimate'}")
    args.views, args.read_arcs = power_views(args)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {run: pool.submit(run_power, args, run, activity[run]) for run in WINDOWS}
        outs = {run: job.result() for run, job in jobs.items()}
    results = {}
    for run in WINDOWS:
        results[run] = analyse(args, run, outs[run])
        cells = results[run]["cells"]
        say(f"{WINDOWS[run]}: cells {milliwatts(cells[3])} mW (internal {milliwatts(cells[0])}, "
            f"switching {milliwatts(cells[1])}, leakage {milliwatts(cells[2])}), "
            f"SRAMs {milliwatts(results[run]['sram'][3])} mW, {results[run]['annotated']} pins annotated")

    classes, macros = domain_classes(args)
    splits = {run: split_power(classes, macros, results[run]["instances"], results[run]["cells"], run)
              for run in WINDOWS}
    full = results["workload"]["cells"][3]
    ratios = {run: results[run]["cells"][3] / full for run in LIMITS}
    verdicts = {run: "PASS" if ratios[run] <= LIMITS[run] else "FAIL" for run in LIMITS}
    overall = write_report(args, results, spans, ratios, verdicts, split_lines(splits, args.clock))
    say(f"idle {ratios['idle'] * 100:.1f}% and half load {ratios['half_load'] * 100:.1f}% of full load, "
        f"report {args.out}: {overall}")
    return 0 if overall == "PASS" else 1


# Clock domains of the netlist

def verilog_line(text, offset):
    start = text.rfind("\n", 0, offset) + 1
    end = text.find("\n", offset)
    return text.count("\n", 0, offset) + 1, text[start:end if end >= 0 else len(text)]


def net_key(name):
    if name.startswith("\\") and PLAIN_NAME.fullmatch(name[1:]):
        return name[1:]
    return name


def timer_name(name):
    """An instance name as the timer writes it: an escaped name keeps its brackets, dividers and escapes escaped."""
    if not name.startswith("\\"):
        return name
    return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])


def span_bits(first, last):
    step = -1 if first >= last else 1
    return list(range(first, last + step, step))


def bit_range(statement, position):
    """The bits of a range [first:last] or an index [bit] at position, and the position after it."""
    texts = [token[1] for token in statement[position:position + 5]]
    if len(texts) >= 3 and texts[1].isdigit() and texts[2] == "]":
        return [int(texts[1])], position + 3
    if len(texts) == 5 and texts[1].isdigit() and texts[2] == ":" and texts[3].isdigit() and texts[4] == "]":
        return span_bits(int(texts[1]), int(texts[3])), position + 5
    raise IndexError


def bits(statement, position, widths):
    """Nets of the expression at position, None for each constant, and the position after it."""
    kind, text, _ = statement[position]
    if text == "{":
        nets, position = [], position + 1
        while True:
            more, position = bits(statement, position, widths)
            nets += more
            if statement[position][1] == "}":
                return nets, position + 1
            if statement[position][1] != ",":
                raise IndexError
            position += 1
    if kind in ("constant", "number"):
        return [None], position + 1
    if kind != "name":
        raise IndexError
    name = net_key(text)
    if statement[position + 1][1] == "[":
        selected, position = bit_range(statement, position + 1)
        return [f"{name}[{bit}]" for bit in selected], position
    if name in widths:
        return [f"{name}[{bit}]" for bit in widths[name]], position + 1
    return [name], position + 1


def connections(statement, widths):
    """Nets on each pin of an instance statement."""
    if len(statement) < 4 or statement[2][1] != "(" or statement[-1][1] != ")":
        raise IndexError
    pins, position = {}, 3
    while position < len(statement) - 1:
        dot, (kind, pin, _), bracket = statement[position:position + 3]
        if dot[1] != "." or kind != "name" or bracket[1] != "(" or pin in pins:
            raise IndexError
        if statement[position + 3][1] == ")":
            nets, position = [], position + 3
        else:
            nets, position = bits(statement, position + 3, widths)
        if statement[position][1] != ")":
            raise IndexError
        pins[pin] = nets
        position += 1
        if statement[position][1] == ",":
            position += 1
        elif position != len(statement) - 1:
            raise IndexError
    return pins


def declaration(statement):
    """Bits and names of a port or wire declaration."""
    position = 2 if statement[0][1] != "wire" and statement[1][1] == "wire" else 1
    span = None
    if statement[position][1] == "[":
        start = position
        span, position = bit_range(statement, position)
        if position - start != 5:
            raise IndexError
    names = statement[position::2]
    commas = statement[position + 1::2]
    if not names or any(kind != "name" for kind, _, _ in names) or any(text != "," for _, text, _ in commas):
        raise IndexError
    return span, [net_key(text) for _, text, _ in names]


def read_netlist(path):
    """Input ports and instances of a flat Verilog netlist, the instances under the timer's names."""
    text = read_text(path, "netlist")

    def fail(offset):
        index, line = verilog_line(text, offset)
        return unparsed(path, index, line)

    # split the tokens into statements
    statements, current = [], []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        if kind == "other":
            raise fail(match.start(kind))
        token = (kind, match.group(kind), match.start(kind))
        if kind == "mark" and token[1] == ";":
            if not current:
                raise fail(token[2])
            statements.append(current)
            current = []
        elif kind == "name" and token[1] == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise fail(current[0][2])

    # read the declarations ahead of the instances, which may use whole buses
    modules = [statement for statement in statements if statement[0][1] == "module"]
    if len(modules) != 1 or statements[-1][0][1] != "endmodule" or statements[0] is not modules[0]:
        raise Failure(f"{path} is not one flat module")
    if any(text in ("input", "output", "inout") for _, text, _ in modules[0]):
        raise fail(modules[0][0][2])
    widths, inputs = {}, {}
    for statement in statements[1:-1]:
        direction = statement[0][1]
        if direction not in ("input", "output", "inout", "wire"):
            continue
        try:
            span, names = declaration(statement)
        except IndexError:
            raise fail(statement[0][2])
        for name in names:
            if span:
                widths[name] = span
            if direction in ("input", "inout"):
                inputs[name] = [f"{name}[{bit}]" for bit in span] if span else [name]

    # read the instances
    instances = {}
    for statement in statements[1:-1]:
        kind, master, offset = statement[0]
        if master in ("input", "output", "inout", "wire"):
            continue
        if kind != "name" or len(statement) < 2 or statement[1][0] != "name" or master in ("module", "endmodule"):
            raise fail(offset)
        try:
            pins = connections(statement, widths)
        except IndexError:
            raise fail(offset)
        name = timer_name(statement[1][1])
        if name in instances:
            raise Failure(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)
    return {"inputs": inputs, "instances": instances}


def cell_kind(name, master, macro_pattern):
    if fnmatch.fnmatchcase(master, macro_pattern):
        return "macro"
    for kind, pattern in CELL_KINDS:
        if pattern.fullmatch(master):
            return kind
    raise Failure(f"instance {name} is a {master}, neither a standard cell of the kit nor a macro")


def port_rules(items):
    """Input port patterns and their clock domains, the given ones ahead of the defaults."""
    rules = []
    for item in (*items, *PORT_DOMAINS):
        pattern, _, domain = item.partition("=")
        if not pattern or not domain:
            raise Failure(f"port domain '{item}' is not PATTERN=CLOCK")
        rules.append((pattern, None if domain == "none" else domain))
    return rules


def clock_network(clock, inputs, instances, kinds, loads, clocked):
    """Follow a clock from its port through buffers, inverters and gates up to the clock pins."""
    stack = [(net, 0, 0) for net in inputs[clock]]
    while stack:
        net, depth, level = stack.pop()
        for name, pin in loads.get(net, ()):
            kind = kinds[name]
            master, pins = instances[name]
            if kind == "buffer" and pin == "A":
                place = (clock, depth, level + 1)
            elif kind == "gate" and pin == "CLK":
                place = (clock, depth + 1, 0)
            elif pin in CLOCK_PINS.get(kind, ()):
                place = (clock, depth, level)
            elif master == ANTENNA:
                continue
            else:
                raise Failure(f"the {clock} network reaches pin {pin} of {name} ({master}), "
                              "which is neither a clock pin nor the input of a clock buffer")
            if name in clocked:
                raise Failure(f"{name} is reached twice from the clock ports, from {clocked[name][0]} and {clock}")
            clocked[name] = place
            if kind in ("buffer", "gate"):
                stack += [(out, place[1], place[2]) for output, nets in pins.items() if output in OUTPUT_PINS
                          for out in nets if out]


def classify(netlist, clocks, rules, macro_pattern):
    """The domain and row of every standard cell, and the names of the macros."""
    instances, inputs = netlist["instances"], netlist["inputs"]
    kinds = {name: cell_kind(name, master, macro_pattern) for name, (master, _) in instances.items()}

    # find the driver and the loads of every net
    drivers, loads = {}, {}
    for port, nets in inputs.items():
        drivers.update((net, ("port", port)) for net in nets)
    for name, (_, pins) in instances.items():
        for pin, nets in pins.items():
            output = pin.startswith("A_DOUT") if kinds[name] == "macro" else pin in OUTPUT_PINS
            for net in nets:
                if net is None:
                    continue
                if not output:
                    loads.setdefault(net, []).append((name, pin))
                elif net in drivers:
                    raise Failure(f"net {net} has two drivers, {drivers[net][1]} and {name}/{pin}")
                else:
                    drivers[net] = ("cell", name)

    # place the clock network, the registers and the SRAMs
    clocked = {}
    for clock in clocks:
        if clock not in inputs:
            raise Failure(f"the netlist has no input port {clock}")
        clock_network(clock, inputs, instances, kinds, loads, clocked)
    unclocked = [name for name, kind in kinds.items() if kind in CLOCK_PINS and name not in clocked]
    if unclocked:
        raise Failure(f"the clock pins of {counted(len(unclocked), 'instance')} take no clock from "
                      f"{' or '.join(clocks)}, first {unclocked[0]} ({instances[unclocked[0]][0]})")

    # give every input port its domain
    port_domains = {}
    for port in inputs:
        if port in clocks:
            port_domains[port] = {port}
            continue
        found = [domain for pattern, domain in rules if fnmatch.fnmatchcase(port, pattern)]
        if not found:
            raise Failure(f"input port {port} belongs to no clock domain")
        if found[0] is not None and found[0] not in clocks:
            raise Failure(f"input port {port} is given to {found[0]}, which is not one of {', '.join(clocks)}")
        port_domains[port] = {found[0]} - {None}

    # take each cell's domains from its fan-in, which stops at registers, SRAMs and ports
    def source(net, reader):
        if net not in drivers:
            raise Failure(f"net {net} on {reader} has no driver")
        kind, name = drivers[net]
        if kind == "port":
            return port_domains[name]
        return {clocked[name][0]} if name in clocked else domains[name]

    def fan_in(name):
        return [net for pin, nets in instances[name][1].items() if pin not in OUTPUT_PINS for net in nets if net]

    domains = {}
    for start in (name for name, kind in kinds.items() if kind in ("logic", "buffer") and name not in clocked):
        stack, open_cells = [(start, False)], set()
        while stack:
            name, ready = stack.pop()
            if ready:
                domains[name] = set().union(*(source(net, name) for net in fan_in(name)))
                open_cells.discard(name)
                continue
            if name in domains:
                continue
            if name in open_cells:
                raise Failure(f"a combinational loop runs through {name}")
            open_cells.add(name)
            stack.append((name, True))
            for net in fan_in(name):
                kind, driver = drivers.get(net, ("port", None))
                if kind == "cell" and driver not in clocked and driver not in domains:
                    stack.append((driver, False))

    # sort the cells into rows
    classes = {}
    for name, kind in kinds.items():
        if kind == "macro":
            continue
        if name not in clocked:
            found = domains[name]
            classes[name] = (next(iter(found)) if len(found) == 1 else None, (5, 0))
            continue
        clock, depth, level = clocked[name]
        if kind == "buffer":
            row = (0, level) if depth == 0 else (2, depth)
        elif kind == "gate":
            row = (1, depth)
        else:
            row = (3, 0) if depth else (4, 0)
        classes[name] = (clock, row)
    return classes, {name for name, kind in kinds.items() if kind == "macro"}


def row_label(row):
    order, step = row
    return (f"clock tree level {step}", f"clock gates depth {step}", f"gated tree depth {step}", "gated registers",
            "ungated registers", "combinational", "leakage", "total")[order]


def split_power(classes, macros, instances, cells, run):
    """Count and power of each domain's rows in one window, checked against the timer's standard-cell total."""
    strange = [name for name in instances if name not in classes and name not in macros]
    if strange:
        raise Failure(f"{WINDOWS[run]}: the instance report names {counted(len(strange), 'instance')} that the "
                      f"netlist lacks, first {strange[0]}")
    missing = [name for name in (*classes, *macros) if name not in instances]
    if missing:
        raise Failure(f"{WINDOWS[run]}: the instance report lacks {counted(len(missing), 'instance')} of the "
                      f"netlist, first {missing[0]}")

    # Each row takes the instance's total less its leakage, so that the rows and the leakage row add up to
    # the timer's totals exactly.
    rows = {}
    for name, (domain, row) in classes.items():
        power = instances[name]
        for key, value in ((row, power[3] - power[2]), (LEAKAGE_ROW, power[2]), (TOTAL_ROW, power[3])):
            count, total = rows.get((domain, key), (0, 0.0))
            rows[(domain, key)] = (count + 1, total + value)

    sums = column_sums(instances[name] for name in classes)
    tolerance = 1e-4 * abs(cells[3]) + 1e-12
    for index, kind in enumerate(("internal", "switching", "leakage", "total")):
        if abs(sums[index] - cells[index]) > tolerance:
            raise Failure(f"{WINDOWS[run]}: the standard cells' {kind} power adds up to {sums[index]:.6e} W, "
                          f"the timer's design report gives {cells[index]:.6e} W")
    return rows


def split_lines(splits, clocks):
    """The rows of each domain, and how much of the clock network lies behind the gates."""
    domains = [*clocks, None]
    keys = sorted({key for rows in splits.values() for key in rows},
                  key=lambda key: (domains.index(key[0]), key[1]))
    first = next(iter(splits.values()))
    heading = " ".join(f"{label:>10}" for label in WINDOWS.values())
    lines = ["Standard cells by clock domain (mW, leakage on its own row)",
             f"{'Domain':<14} {'Group':<22} {'Cells':>7} {heading}"]
    previous = ""
    for domain, row in keys:
        name = "mixed or none" if domain is None else domain
        values = " ".join(f"{milliwatts(splits[run][(domain, row)][1]):>10}" for run in WINDOWS)
        lines.append(f"{name if domain != previous else '':<14} {row_label(row):<22} "
                     f"{first[(domain, row)][0]:>7} {values}")
        previous = domain
    for row in (LEAKAGE_ROW, TOTAL_ROW):
        count = sum(first[(domain, row)][0] for domain in domains if (domain, row) in first)
        sums = [sum(rows[(domain, row)][1] for domain in domains if (domain, row) in rows) for rows in splits.values()]
        values = " ".join(f"{milliwatts(value):>10}" for value in sums)
        lines.append(f"{'all' if row == LEAKAGE_ROW else '':<14} {row_label(row):<22} {count:>7} {values}")

    # add up each side of the gates, for the clock network alone and with the registers
    sides = {}
    for domain, (order, step) in first:
        if order > 4:
            continue
        behind = order in (2, 3) or (order == 1 and step > 1)
        for group in (domain, "both clocks"):
            for part in ("network", "registers") if order < 3 else ("registers",):
                side = sides.setdefault((group, part, behind), [0] + [0.0] * len(splits))
                side[0] += first[(domain, (order, step))][0]
                for index, rows in enumerate(splits.values()):
                    side[index + 1] += rows[(domain, (order, step))][1]
    lines += ["", f"{'Clock tree and gate power behind a gate':<45} {heading}"]
    for group in (*clocks, "both clocks"):
        ahead = sides.get((group, "network", False), [0] + [0.0] * len(splits))
        behind = sides.get((group, "network", True), [0] + [0.0] * len(splits))
        shares = [f"{late / (early + late) * 100:.1f}%" if early + late > 0 else "-"
                  for early, late in zip(ahead[1:], behind[1:])]
        lines.append(f"{group:<45} " + " ".join(f"{share:>10}" for share in shares))
    lines += ["", f"{'Clock network and registers (mW)':<37} {'Cells':>7} {heading}"]
    for group in (*clocks, "both clocks"):
        for behind in (False, True):
            side = sides.get((group, "registers", behind), [0] + [0.0] * len(splits))
            lines.append(f"{group if not behind else '':<14} {'behind gates' if behind else 'ahead of gates':<22} "
                         f"{side[0]:>7} " + " ".join(f"{milliwatts(value):>10}" for value in side[1:]))
    return lines


def domain_classes(args):
    """Domain and row of each standard cell of the netlist given, and the macro names."""
    netlist = read_netlist(args.netlist)
    classes, macros = classify(netlist, args.clock, port_rules(args.port_domain), args.macro_pattern)
    say(f"netlist {args.netlist}: {counted(len(classes), 'standard cell')}, {counted(len(macros), 'macro')}")
    for clock in args.clock:
        rows = [row for domain, row in classes.values() if domain == clock]
        levels = max([step for order, step in rows if order == 0], default=0)
        gates = sum(1 for order, _ in rows if order == 1)
        gated = sum(1 for order, _ in rows if order == 3)
        say(f"{clock}: {counted(levels, 'tree level')} ahead of the gates, {counted(gates, 'clock gate')}, "
            f"{gated} of {gated + sum(1 for order, _ in rows if order == 4)} registers behind a gate")
    return classes, macros


def split(args):
    reports = pairs(args.instances, "instance report")
    designs = {run: str(Path(path).with_name("design.txt")) for run, path in reports.items()}
    designs.update(pairs(args.design, "design report", complete=False))
    classes, macros = domain_classes(args)
    splits = {}
    for run, label in WINDOWS.items():
        cells = column_sums(parse_design(designs[run])[name] for name in CELL_GROUPS)
        splits[run] = split_power(classes, macros, parse_instances(reports[run]), cells, run)
        say(f"{label}: the standard-cell instances add up to {milliwatts(cells[3])} mW, as in {designs[run]}")
    print("\n".join(split_lines(splits, args.clock)))


# Stored verdict

def verdict(args):
    ratios, totals, results = {}, {}, []
    for line in read_text(args.report, "power report").splitlines():
        match = RATIO_LINE.match(line)
        if match:
            if match.group(1) in ratios:
                raise Failure(f"{args.report}: two '{match.group(1)} / full load' lines")
            ratios[match.group(1)] = match.groups()[1:]
        match = TOTAL_LINE.match(line)
        if match:
            if match.group(1) in totals:
                raise Failure(f"{args.report}: two '{match.group(1)} standard cells' lines")
            totals[match.group(1)] = match.group(2)
        match = RESULT_LINE.match(line)
        if match:
            results.append(match.group(1))
    missing = [WINDOWS[run] for run in LIMITS if WINDOWS[run] not in ratios]
    if missing or len(results) != 1:
        raise Failure(f"{args.report} is no finished power report: "
                      + (f"no ratio for {', '.join(missing)}" if missing else "not one Result line"))
    for label, (measured, limit, result) in ratios.items():
        say(f"{label} / full load {measured}% against {number(limit, args.report):.0f}%: {result}")
    overall = "PASS" if all(result == "PASS" for _, _, result in ratios.values()) else "FAIL"
    if results[0] != overall:
        raise Failure(f"{args.report}: Result {results[0]} disagrees with its ratios")

    # hold the report to the release bars given
    bars = [(args.full_max_mw, "full load standard cells", totals.get("full load"), " mW"),
            (args.idle_max_mw, "idle standard cells", totals.get("idle"), " mW"),
            (args.idle_max_pct, "idle / full load", ratios["idle"][0], "%"),
            (args.half_max_pct, "half load / full load", ratios["half load"][0], "%")]
    for bar, label, measured, unit in bars:
        if bar is None:
            continue
        if measured is None:
            raise Failure(f"{args.report} has no '{label}' line for the bar of {bar:g}{unit}")
        result = "PASS" if number(measured, args.report) <= bar else "FAIL"
        say(f"{label} {measured}{unit} against the bar of {bar:g}{unit}: {result}")
        overall = "PASS" if overall == "PASS" and result == "PASS" else "FAIL"
    say(f"report {args.report}: {overall}")
    return 0 if overall == "PASS" else 1


def domain_options(parser):
    parser.add_argument("--clock", action="append", help=f"clock port, by default {' and '.join(CLOCKS)}")
    parser.add_argument("--port-domain", action="append", default=[],
                        help=f"PATTERN=CLOCK or PATTERN=none for input ports, ahead of {' '.join(PORT_DOMAINS)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    window_parser = commands.add_parser("windows", help="activity windows from the bench logs of the RTL runs")
    window_parser.add_argument("--workload", required=True, help="log of the workload run")
    window_parser.add_argument("--half-load", required=True, help="log of the half_load run")
    window_parser.add_argument("--idle", required=True, help="log of the idle run")
    window_parser.add_argument("--intervals", type=int, default=2, help="tile intervals in the full-load window")
    window_parser.add_argument("--out", required=True, help="window list to write")

    report_parser = commands.add_parser("report", help="power of each window and the ratios")
    report_parser.add_argument("--netlist", required=True)
    report_parser.add_argument("--netlist-source", help="file the netlist was copied from, named in the report")
    report_parser.add_argument("--top", default="aracari_lzc")
    report_parser.add_argument("--spef", help="parasitics of the routed netlist")
    report_parser.add_argument("--spef-source", help="file the SPEF was copied from, named in the report")
    report_parser.add_argument("--def", dest="def_file", help="placed DEF for wire estimates without SPEF")
    report_parser.add_argument("--rc", help="layer and wire RC commands for the wire estimates")
    report_parser.add_argument("--lef", action="append", default=[], required=True)
    report_parser.add_argument("--liberty", action="append", default=[], required=True)
    report_parser.add_argument("--sdc", required=True)
    report_parser.add_argument("--windows", required=True, help="window list of the windows step")
    report_parser.add_argument("--activity", action="append", default=[], help="RUN=VCD")
    report_parser.add_argument("--sim-log", action="append", default=[], help="RUN=LOG of the gate-level run")
    report_parser.add_argument("--scope", default="power_tb/bench/dut")
    report_parser.add_argument("--macro-pattern", default="RM_IHPSG13_*")
    report_parser.add_argument("--macros", type=int, default=6, help="macro instances expected")
    report_parser.add_argument("--bus-select", default="ahb_hsel", help="port whose changes show bus transfers")
    report_parser.add_argument("--unannotated", type=float, default=0.001, help="largest share of pins without activity")
    report_parser.add_argument("--sta", default="openroad")
    report_parser.add_argument("--jobs", type=int, default=3)
    report_parser.add_argument("--work", default="build/power/analysis")
    report_parser.add_argument("--out", required=True)
    domain_options(report_parser)

    split_parser = commands.add_parser("split", help="standard-cell power of each window by clock domain")
    split_parser.add_argument("--netlist", required=True)
    split_parser.add_argument("--instances", action="append", default=[], help="RUN=instances.txt of the timer")
    split_parser.add_argument("--design", action="append", default=[],
                              help="RUN=design.txt of the timer, by default beside the instance report")
    split_parser.add_argument("--macro-pattern", default="RM_IHPSG13_*")
    domain_options(split_parser)

    verdict_parser = commands.add_parser("verdict", help="ratios and result of a written report")
    verdict_parser.add_argument("report")
    verdict_parser.add_argument("--full-max-mw", type=float, help="bar for the full-load standard-cell power")
    verdict_parser.add_argument("--idle-max-mw", type=float, help="bar for the idle standard-cell power")
    verdict_parser.add_argument("--idle-max-pct", type=float, help="bar for the idle ratio")
    verdict_parser.add_argument("--half-max-pct", type=float, help="bar for the half-load ratio")
    args = parser.parse_args()
    if args.command in ("report", "split"):
        args.clock = args.clock or list(CLOCKS)

    try:
        if args.command == "windows":
            windows(args)
            return 0
        if args.command == "verdict":
            return verdict(args)
        if args.command == "split":
            split(args)
            return 0
        return report(args)
    except Failure as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
