#!/usr/bin/env python3
# Cycle model of the b1024 bank store

import argparse
import collections
import dataclasses
import json
import os
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DEFAULT_BUILD = "build/store-model"

TILE_BEATS = 1024
WORKLOAD_TILES = (0, 1, 2, 3)
SUSTAINED_TILES = (0, 1, 2, 3, 0, 1)
STEADY_TILES = 12
PACE_CYCLES = 230
PACE_BEATS = 7

# The specification's bounds
INTERVAL_BOUND = 15724
FIRST_BEAT_BOUND = 5659 + 1100 + 40
BACKLOG_BOUND = 1

LOADER_AGE = 12
QUEUE_DEPTH = 2
FIFO_DEPTH = 4

FREE, LOADING, LOADED, LIFTING, READY, MAXIMA, CODING = range(7)

REQUESTERS = ("lift_write", "lift_read", "loader")


class ModelError(Exception):
    pass


@dataclasses.dataclass(frozen=True)
class Arrangement:
    shared: bool = True
    loader_age: int = LOADER_AGE
    queue_depth: int = QUEUE_DEPTH
    order: tuple = REQUESTERS
    coding_both: bool = False
    load_done_lag: int = 1

    def name(self):
        if not self.shared:
            return "release 1.5, four macros"
        words = [f"two shared macros, LOADER_AGE {self.loader_age}, queue {self.queue_depth}"]
        if self.order != REQUESTERS:
            words.append("order " + " > ".join(("coding",) + self.order))
        if self.coding_both:
            words.append("coding side on both macros")
        return ", ".join(words)


RELEASE_1_5 = Arrangement(shared=False, loader_age=1 << 30, load_done_lag=0)


def parity(word):
    return bin(word).count("1") & 1


# Bank word of pixel (row, col), as the loader's place function gives it
def place(row, col):
    if (row | col) & 1:
        r = ((row & 1) << 5) | (row >> 1)
        c = ((col & 1) << 5) | (col >> 1)
    elif (row | col) & 2:
        r = (((row >> 1) & 1) << 4) | (row >> 2)
        c = (((col >> 1) & 1) << 4) | (col >> 2)
    else:
        r = (((row >> 2) & 1) << 3) | (row >> 3)
        c = (((col >> 2) & 1) << 3) | (col >> 3)
    word = 0
    for b in range(5):
        word |= ((c >> (b + 1)) & 1) << (2 * b)
        word |= ((r >> (b + 1)) & 1) << (2 * b + 1)
    return word


# Words the loader writes for each beat, two on odd rows and three on even rows
def loader_words():
    beats = []
    for beat in range(TILE_BEATS):
        row = beat >> 4
        base = 4 * (beat & 15)
        columns = (base + 1, base) if row & 1 else (base + 1, base, base + 2)
        beats.append(tuple(place(row, col) for col in columns))
    return beats


LOADER_WORDS = loader_words()


def default_build():
    return pathlib.Path(os.environ.get("STORE_MODEL_BUILD", ROOT / DEFAULT_BUILD))


class Schedules:
    def __init__(self, record):
        self.record = record
        lifting = record["lifting"]
        if not lifting:
            raise ModelError("the lifting schedule is empty")
        self.lift_rd = [cycle[0] for cycle in lifting]
        self.lift_rd_word = [cycle[1] for cycle in lifting]
        self.lift_wr = [cycle[2] for cycle in lifting]
        self.lift_wr_word = [cycle[3] for cycle in lifting]
        self.lift_capture = [cycle[4] for cycle in lifting]
        self.lift_done = len(lifting) - 1

        # The port's mirror of the engine's tag pipeline must match its capture
        for index, capture in enumerate(self.lift_capture):
            mirror = self.lift_rd[index - 3] if index >= 3 else 0
            if capture != mirror:
                raise ModelError(f"lifting cycle {index}: capture {capture}, three cycles after a read {mirror}")
        for index in range(len(lifting)):
            if self.lift_rd[index] and self.lift_wr[index] and \
                    parity(self.lift_rd_word[index]) == parity(self.lift_wr_word[index]):
                raise ModelError(f"lifting cycle {index} reads and writes one macro")

        self.coding = []
        for tile in record["coding"]:
            end = tile["tile_sent"] + 1
            words = [-1] * end
            for offset, word in tile["reads"]:
                if offset >= end:
                    raise ModelError(f"coding read at {offset}, after the tile's end at {end}")
                words[offset] = word
            self.coding.append({"words": words, "dmax_done": tile["dmax_done"], "code_done": tile["code_done"],
                                "tile_sent": tile["tile_sent"], "bs_last": tile["bs_last"],
                                "first_beat": tile["first_beat"], "code_start": tile["code_start"]})
        if len(self.coding) < len(WORKLOAD_TILES):
            raise ModelError(f"{len(self.coding)} coding schedules, the workload has {len(WORKLOAD_TILES)} tiles")

    @classmethod
    def load(cls, path):
        path = pathlib.Path(path)
        if not path.exists():
            raise ModelError(f"no schedules in {path}")
        return cls(json.loads(path.read_text()))

    # Longest run of consecutive engine cycles with a request on one macro
    def longest_lifting_run(self):
        longest = [0, 0]
        run = [0, 0]
        for index in range(len(self.lift_rd)):
            used = [False, False]
            if self.lift_rd[index]:
                used[parity(self.lift_rd_word[index])] = True
            if self.lift_wr[index]:
                used[parity(self.lift_wr_word[index])] = True
            for macro in (0, 1):
                run[macro] = run[macro] + 1 if used[macro] else 0
                longest[macro] = max(longest[macro], run[macro])
        return max(longest)


@dataclasses.dataclass
class Waits:
    count: int = 0
    total: int = 0
    worst: int = 0
    worst_at: int = -1

    def add(self, wait, cycle):
        self.count += 1
        self.total += wait
        if wait > self.worst:
            self.worst = wait
            self.worst_at = cycle


@dataclasses.dataclass
class Result:
    arrangement: Arrangement
    run: str
    tiles: tuple
    accept: list = dataclasses.field(default_factory=list)
    events: dict = dataclasses.field(default_factory=lambda: collections.defaultdict(list))
    waits: dict = dataclasses.field(default_factory=lambda: {name: Waits() for name in
                                                              ("coding", "lift_read", "lift_write",
                                                               "lift_accept", "loader")})
    pauses: dict = dataclasses.field(default_factory=lambda: collections.Counter())
    longest_pause: int = 0
    queue_peak: int = 0
    fifo_peak: int = 0
    aged_cycles: int = 0
    loader_loss_run: int = 0
    lift_cycles: list = dataclasses.field(default_factory=list)
    load_cycles: list = dataclasses.field(default_factory=list)
    backlog: int = 0
    cycles: int = 0

    def intervals(self):
        ends = self.events["bs_last"]
        return [b - a for a, b in zip(ends, ends[1:])]

    def interval(self, skip=0):
        values = self.intervals()[skip:]
        return max(values) if values else None

    # Cycles that each tile loaded under coding waited ready for the coding side
    def margins(self):
        starts = self.events["dmax_start"]
        dones = self.events["lift_done"]
        return [starts[k] - dones[k] - 2 for k in range(2, min(len(starts), len(dones)))]

    def first_beat(self):
        return self.events["first_beat"][0] - self.accept[TILE_BEATS - 1]

    def first_coding(self):
        return self.events["dmax_start"][0] - self.accept[TILE_BEATS - 1]


def simulate(schedules, arrangement=Arrangement(), run="workload", tiles=None, start=None, holdoff=None,
             limit=2_000_000):
    tiles = tuple(tiles if tiles is not None else (WORKLOAD_TILES if run == "workload" else SUSTAINED_TILES))
    result = Result(arrangement, run, tiles)
    events = result.events
    waits = result.waits
    record = schedules.record[run]["events"] if run in schedules.record else None
    if start is None:
        start = record["accept"][0] - 2 if record else 0
    paced = run == "sustained"
    total_beats = len(tiles) * TILE_BEATS

    shared = arrangement.shared
    order = arrangement.order
    loader_age = arrangement.loader_age
    depth = arrangement.queue_depth
    coding_both = arrangement.coding_both
    load_done_lag = arrangement.load_done_lag

    def macro(bank, word):
        return parity(word) if shared else 2 * bank + parity(word)

    # Source: beats offered by the bench
    pace_start = start
    arrived = 0
    taken = 0
    tvalid = 0
    run_start = start if not paced else start - 20

    # Loader
    ready = 0
    count = 0
    accepted = 0
    hold = 0
    beat = 0
    step = 0
    loader_en = 0
    loader_word = 0
    loader_last = 0
    loader_since = 0
    age = 0
    done_pipe = [0] * (load_done_lag + 1)
    load_first = None

    # Sequencer
    state = [FREE, FREE]
    load_bank = lift_bank = code_bank = 0
    load_enable = 0
    lift_start = dmax_start = code_start = 0
    coder_finished = tile_finished = 0

    # Lifting engine and its port
    lift_index = -1
    lift_began = 0
    read_granted = write_taken = False
    read_since = write_since = 0
    queue = collections.deque()
    arrivals = collections.deque()
    fifo = 0
    done_held = 0
    pause_run = 0

    # Coding side
    code_tile = None
    code_begin = 0
    code_sched = None

    lift_rd = schedules.lift_rd
    lift_rd_word = schedules.lift_rd_word
    lift_wr = schedules.lift_wr
    lift_wr_word = schedules.lift_wr_word
    lift_capture = schedules.lift_capture
    lift_last = schedules.lift_done

    t = 0
    finished_tiles = 0
    while finished_tiles < len(tiles):
        if t > limit:
            raise ModelError(f"{run}: {finished_tiles} of {len(tiles)} tiles out after {limit} cycles "
                             f"({arrangement.name()})")

        # Beat taken at the pixel port
        accept = tvalid and ready

        # Coding side's read and hand-overs
        code_word = -1
        dmax_done = code_done = tile_sent = 0
        if code_sched is not None:
            offset = t - code_begin
            if offset < len(code_sched["words"]):
                code_word = code_sched["words"][offset]
            dmax_done = offset == code_sched["dmax_done"]
            code_done = offset == code_sched["code_done"]
            tile_sent = offset == code_sched["tile_sent"]
            if offset == code_sched["bs_last"]:
                events["bs_last"].append(t)
                finished_tiles += 1
            if offset == code_sched["first_beat"]:
                events["first_beat"].append(t)

        # Engine registers on show this cycle
        if lift_start and lift_index < 0:
            lift_index = 0
            lift_began = t
            read_since = write_since = t
            events["lift_start"].append(t)
        engine_read = engine_write = False
        capture = False
        if lift_index >= 0:
            engine_read = lift_rd[lift_index] and not read_granted
            engine_write = lift_wr[lift_index] and not write_taken
            capture = lift_capture[lift_index]
        queue_before = len(queue)

        # Arbitration, one access a macro
        holder = {}
        if code_word >= 0:
            waits["coding"].add(0, t)
            if coding_both:
                for taken_macro in ((0, 1) if shared else (2 * code_bank, 2 * code_bank + 1)):
                    holder[taken_macro] = "coding"
            else:
                holder[macro(code_bank, code_word)] = "coding"

        loader_granted = False
        write_granted = False
        read_granted_now = False
        read_blocker = None
        loader_macro = macro(load_bank, loader_word) if loader_en else None
        if loader_en and age >= loader_age:
            result.aged_cycles += 1
            if loader_macro not in holder:
                loader_granted = True
                holder[loader_macro] = "loader"
        for requester in order:
            if requester == "lift_write":
                if queue:
                    bank, word, since = queue[0]
                    target = macro(bank, word)
                    if target not in holder:
                        holder[target] = "lift_write"
                        queue.popleft()
                        waits["lift_write"].add(t - since, t)
                elif engine_write:
                    target = macro(lift_bank, lift_wr_word[lift_index])
                    if target not in holder:
                        holder[target] = "lift_write"
                        write_granted = True
                        waits["lift_write"].add(t - write_since, t)
                        waits["lift_accept"].add(t - write_since, t)
            elif requester == "lift_read":
                if engine_read:
                    word = lift_rd_word[lift_index]
                    target = macro(lift_bank, word)
                    if any(entry[0] == lift_bank and entry[1] == word for entry in queue):
                        read_blocker = "hazard"
                    elif target in holder:
                        read_blocker = holder[target]
                    else:
                        holder[target] = "lift_read"
                        read_granted_now = True
                        arrivals.append(t + 3)
                        waits["lift_read"].add(t - read_since, t)
            elif requester == "loader":
                if loader_en and not loader_granted and loader_macro not in holder:
                    loader_granted = True
                    holder[loader_macro] = "loader"

        # Queue the engine's write that lost its macro. A full queue takes no write in the cycle that its head
        # leaves, so that the push never depends on the grant.
        write_queued = False
        if engine_write and not write_granted and queue_before < depth:
            queue.append((lift_bank, lift_wr_word[lift_index], write_since))
            write_queued = True
            waits["lift_accept"].add(t - write_since, t)
        result.queue_peak = max(result.queue_peak, len(queue))

        # Loader: age, next write, skid buffer
        if loader_en:
            if loader_granted:
                waits["loader"].add(t - loader_since, t)
                age = 0
            else:
                age += 1
                result.loader_loss_run = max(result.loader_loss_run, age)
        load_next = (not loader_en) or loader_granted
        last_step = (step == 1) if (beat >> 4) & 1 else (step == 2)
        pop = count != 0 and last_step and load_next
        count_next = count + accept - pop
        closing = accept and accepted == TILE_BEATS - 1
        granted_last = loader_en and loader_granted and loader_last
        ready_next = (count_next != 2) and not hold and not closing and \
            (accepted != 0 or accept or (load_enable and tvalid))
        # The derivative's loader registers its done pulse from the grant, one cycle later than release 1.5's
        if load_done_lag == 0:
            load_done = granted_last
        else:
            load_done = done_pipe[load_done_lag - 1]

        # Lifting port: pause and data
        arriving = 1 if arrivals and arrivals[0] == t else 0
        if arriving:
            arrivals.popleft()
        read_open = engine_read and not read_granted_now
        write_open = engine_write and not write_granted and not write_queued
        data_short = capture and fifo == 0 and not arriving
        advance = not (read_open or write_open or data_short)
        if lift_index >= 0 and not advance:
            if read_open:
                result.pauses["read " + (read_blocker or "order")] += 1
            elif write_open:
                result.pauses["write"] += 1
            else:
                result.pauses["data"] += 1
            pause_run += 1
            result.longest_pause = max(result.longest_pause, pause_run)
        else:
            pause_run = 0
        if lift_index >= 0 and advance and capture:
            if fifo:
                fifo += arriving - 1
            # else the arriving word goes straight to the engine
        else:
            fifo += arriving
        result.fifo_peak = max(result.fifo_peak, fifo)
        if result.fifo_peak > FIFO_DEPTH:
            raise ModelError(f"{run}: data FIFO holds {result.fifo_peak} words at cycle {t}")

        lift_done_pulse = lift_index == lift_last
        lift_done = (lift_done_pulse or done_held) and queue_before == 0
        done_held = (lift_done_pulse or done_held) and not lift_done
        if lift_done:
            events["lift_done"].append(t)
            result.lift_cycles.append(t - lift_began)

        if load_done:
            events["load_done"].append(t)
            result.load_cycles.append(t - load_first)
        if accept:
            result.accept.append(t)

        # Sequencer
        load_write = loader_en
        lift_go = state[lift_bank] == LOADED
        code_go = state[code_bank] == READY
        release = state[code_bank] == CODING and (coder_finished or code_done) and (tile_finished or tile_sent)
        state_next = list(state)
        for b in (0, 1):
            current = state[b]
            if current == FREE:
                if load_write and load_bank == b:
                    state_next[b] = LOADING
            elif current == LOADING:
                if load_done:
                    state_next[b] = LOADED
            elif current == LOADED:
                if lift_go and lift_bank == b:
                    state_next[b] = LIFTING
            elif current == LIFTING:
                if lift_done:
                    state_next[b] = READY
            elif current == READY:
                if code_go and code_bank == b:
                    state_next[b] = MAXIMA
            elif current == MAXIMA:
                if dmax_done:
                    state_next[b] = CODING
            elif release and code_bank == b:
                state_next[b] = FREE
        coder_next = state[code_bank] == CODING and not release and (coder_finished or code_done)
        tile_next = state[code_bank] == CODING and not release and (tile_finished or tile_sent)
        load_enable_next = (t >= run_start) and state[load_bank] == FREE and not load_write
        dmax_start_next = code_go
        lift_start_next = lift_go
        code_start_next = state[code_bank] == MAXIMA and dmax_done

        # Register updates at the end of the cycle
        if code_start and (code_sched is None or t - code_begin != code_sched["code_start"]):
            raise ModelError(f"{run}: coder start at cycle {t} does not match its recorded schedule")
        if dmax_start:
            events["dmax_start"].append(t)
            code_tile = tiles[len(events["dmax_start"]) - 1]
            code_sched = schedules.coding[code_tile % len(schedules.coding)]
            code_begin = t
        if release:
            code_sched = None
            events["release"].append(t)

        state = state_next
        coder_finished, tile_finished = coder_next, tile_next
        load_bank ^= load_done
        lift_bank ^= lift_done
        code_bank ^= release
        load_enable = load_enable_next
        lift_start, dmax_start, code_start = lift_start_next, dmax_start_next, code_start_next

        # Engine steps when its clock runs
        if lift_index >= 0:
            if read_granted_now:
                read_granted = True
            if write_granted or write_queued:
                write_taken = True
            if advance:
                if lift_index == lift_last:
                    lift_index = -1
                else:
                    lift_index += 1
                read_granted = write_taken = False
                read_since = write_since = t + 1

        # Loader registers
        if load_done_lag:
            done_pipe = [granted_last] + done_pipe[:-1]
        if accept:
            accepted = (accepted + 1) % TILE_BEATS
        if closing:
            hold = 1
        elif load_done:
            hold = 0
        if load_next:
            if count:
                words = LOADER_WORDS[beat]
                loader_en = 1
                loader_word = words[step]
                loader_last = pop and beat == TILE_BEATS - 1
                loader_since = t + 1
                age = 0
                if beat == 0 and step == 0:
                    load_first = t + 1
            else:
                loader_en = 0
            if pop:
                step = 0
                beat = (beat + 1) % TILE_BEATS
            elif count:
                step += 1
        count = count_next
        ready = ready_next

        # Bench side: take, arrivals, backlog and the next beat
        if accept:
            taken += 1
        if paced:
            while arrived < total_beats and arrived * PACE_CYCLES // PACE_BEATS <= t - pace_start:
                arrived += 1
            result.backlog = max(result.backlog, arrived - taken)
            more = taken < arrived
        else:
            more = True
        next_tile = taken // TILE_BEATS
        if holdoff and taken % TILE_BEATS == 0 and next_tile in holdoff:
            releases = events["release"]
            more = more and len(releases) >= next_tile - 1 and t + 1 >= releases[next_tile - 2] + holdoff[next_tile]
        if not (tvalid and not accept):
            tvalid = 1 if (taken < total_beats and more) else 0

        t += 1

    result.cycles = t
    return result


# Release 1.5's arrangement must give the bench's own cycles
def check_release(schedules, run):
    result = simulate(schedules, RELEASE_1_5, run)
    recorded = schedules.record[run]["events"]
    differences = []
    if result.accept != recorded["accept"][:len(result.accept)]:
        first = next(i for i, (a, b) in enumerate(zip(result.accept, recorded["accept"])) if a != b)
        differences.append(f"beat {first} taken at {result.accept[first]}, the bench at {recorded['accept'][first]}")
    for name in ("load_done", "lift_start", "lift_done", "dmax_start", "bs_last"):
        model = result.events[name]
        bench = recorded[name][:len(model)]
        if model != bench:
            differences.append(f"{name} at {model}, the bench at {bench}")
    if result.events["first_beat"][0] != recorded["first_beat"]:
        differences.append(f"first beat at {result.events['first_beat'][0]}, the bench at {recorded['first_beat']}")
    figures = schedules.record[run]["figures"]
    if run == "workload":
        if result.interval() != figures.get("tile_cycles"):
            differences.append(f"interval {result.interval()}, the bench {figures.get('tile_cycles')}")
    if result.first_beat() != figures.get("first_tile_cycles"):
        differences.append(f"first tile {result.first_beat()}, the bench {figures.get('first_tile_cycles')}")
    if run == "sustained" and result.backlog != figures.get("sustained_backlog"):
        differences.append(f"backlog {result.backlog}, the bench {figures.get('sustained_backlog')}")
    return result, differences


@dataclasses.dataclass
class Report:
    arrangement: Arrangement
    workload: Result
    steady: Result
    sustained: Result
    sweep: list
    longest_run: int

    def runs(self):
        return [self.workload, self.steady, self.sustained] + [result for _, result in self.sweep]

    # The bench's worst interval, and the coding side's interval less the least slack at any phase
    def interval(self):
        return max(self.workload.interval(), self.steady.interval())

    def worst_interval(self):
        return self.steady.interval() + max(0, -self.slack())

    def worst_wait(self, name):
        return max(result.waits[name].worst for result in self.runs())

    def slack(self):
        return min([min(self.steady.margins())] + [result.margins()[0] + offset for offset, result in self.sweep])

    def violations(self):
        found = []
        if self.interval() > INTERVAL_BOUND:
            found.append(f"tile interval {self.interval()} cycles, above {INTERVAL_BOUND}")
        if self.worst_interval() > INTERVAL_BOUND:
            found.append(f"tile interval at the worst phase {self.worst_interval()} cycles, above {INTERVAL_BOUND}")
        if self.workload.first_beat() > FIRST_BEAT_BOUND:
            found.append(f"first tile {self.workload.first_beat()} cycles, above {FIRST_BEAT_BOUND}")
        if self.sustained.backlog > BACKLOG_BOUND:
            found.append(f"sustained backlog {self.sustained.backlog} beats, above {BACKLOG_BOUND}")
        if self.arrangement.shared and self.workload.aged_cycles + self.sustained.aged_cycles:
            found.append(f"the loader's age rule in force for {self.workload.aged_cycles} and "
                         f"{self.sustained.aged_cycles} cycles against the lifting engine alone")
        return found


# Phases of the third tile's loading against the coding side: its first beat held back after its bank is free
SWEEP = tuple(range(0, 32)) + tuple(range(32, 900, 61))


def evaluate(schedules, arrangement=None, sweep=SWEEP):
    if arrangement is None:
        arrangement = Arrangement(loader_age=recommended_age(schedules))
    workload = simulate(schedules, arrangement, "workload")
    steady_tiles = tuple(WORKLOAD_TILES[i % len(WORKLOAD_TILES)] for i in range(STEADY_TILES))
    steady = simulate(schedules, arrangement, "workload", tiles=steady_tiles)
    sustained = simulate(schedules, arrangement, "sustained")
    swept = [(offset, simulate(schedules, arrangement, "workload", tiles=WORKLOAD_TILES[:3], holdoff={2: offset}))
             for offset in sweep]
    return Report(arrangement, workload, steady, sustained, swept, schedules.longest_lifting_run())


# The loader's age threshold that the lifting engine's longest run on one macro never reaches
def recommended_age(schedules):
    return schedules.longest_lifting_run() + 1


def describe(report):
    workload, steady, sustained = report.workload, report.steady, report.sustained
    lines = [f"arrangement: {report.arrangement.name()}"]
    lines.append(f"workload: tile intervals {workload.intervals()}, worst {workload.interval()} "
                 f"(bound {INTERVAL_BOUND})")
    lines.append(f"steady state, {STEADY_TILES} tiles: intervals {sorted(set(steady.intervals()))}, "
                 f"tiles ready {min(steady.margins())} to {max(steady.margins())} cycles before the coding side")
    lines.append(f"loading, first write to load_done: {workload.load_cycles}")
    lines.append(f"lifting, start to lift_done: {workload.lift_cycles}")
    if report.sweep:
        loads = [result.load_cycles[2] for _, result in report.sweep]
        lifts = [result.lift_cycles[2] for _, result in report.sweep]
        lines.append(f"phase sweep, {len(report.sweep)} hold-offs up to {report.sweep[-1][0]} cycles: loading "
                     f"{min(loads)} to {max(loads)}, lifting {min(lifts)} to {max(lifts)}")
    lines.append(f"least slack behind the coding side: {report.slack()} cycles, so the worst-case interval is "
                 f"{report.worst_interval()}")
    lines.append(f"first tile: {workload.first_coding()} cycles from its last pixel beat to the maxima pass start, "
                 f"{workload.first_beat()} to the first bitstream beat (bound {FIRST_BEAT_BOUND})")
    for name in ("coding", "lift_read", "lift_write", "lift_accept", "loader"):
        lines.append(f"worst wait, {name}: {report.worst_wait(name)} cycles")
    pauses = ", ".join(f"{cause} {count}" for cause, count in sorted(workload.pauses.items()))
    lines.append(f"lifting pauses in the workload run: {pauses or 'none'}; longest {workload.longest_pause} cycles")
    lines.append(f"longest lifting run on one macro: {report.longest_run} cycles, LOADER_AGE "
                 f"{report.arrangement.loader_age}; the loader's longest run of losses "
                 f"{max(result.loader_loss_run for result in report.runs())}, the age rule in force "
                 f"{workload.aged_cycles} and {sustained.aged_cycles} cycles (workload, sustained)")
    lines.append(f"peak write queue {max(r.queue_peak for r in report.runs())} of {report.arrangement.queue_depth}, "
                 f"peak data FIFO {max(r.fifo_peak for r in report.runs())} of {FIFO_DEPTH}")
    lines.append(f"sustained: backlog {sustained.backlog} beats (bound {BACKLOG_BOUND}), loader's worst wait "
                 f"{sustained.waits['loader'].worst} cycles, tile interval {sustained.interval()}, "
                 f"lifting {sorted(set(sustained.lift_cycles))}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Replay the recorded schedules through the store's arbitration")
    parser.add_argument("--build", type=pathlib.Path, default=default_build(),
                        help="build folder with schedules.json (STORE_MODEL_BUILD, else build/store-model)")
    parser.add_argument("--loader-age", type=int, help="default: one above the lifting engine's longest run")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH)
    parser.add_argument("--order", default=",".join(REQUESTERS), help="requesters after the coding side")
    parser.add_argument("--coding-both", action="store_true", help="the coding side takes both macros")
    parser.add_argument("--no-sweep", action="store_true", help="leave out the phase sweep")
    args = parser.parse_args()

    try:
        schedules = Schedules.load(args.build / "schedules.json")

        # Replay release 1.5 first, which must give the bench's cycles
        for run in ("workload", "sustained"):
            _, differences = check_release(schedules, run)
            if differences:
                print(f"store: release 1.5 {run} replay differs from the bench: " + "; ".join(differences))
                print("store: FAIL")
                return 1
            print(f"store: release 1.5 {run} replay equals the bench in every recorded event", flush=True)

        loader_age = args.loader_age if args.loader_age is not None else recommended_age(schedules)
        arrangement = Arrangement(loader_age=loader_age, queue_depth=args.queue_depth,
                                  order=tuple(args.order.split(",")), coding_both=args.coding_both)
        report = evaluate(schedules, arrangement, sweep=() if args.no_sweep else SWEEP)
    except ModelError as error:
        print(f"store: {error}")
        print("store: FAIL")
        return 1

    for line in describe(report):
        print(f"store: {line}")
    violations = report.violations()
    for violation in violations:
        print(f"store: {violation}")
    print("store: FAIL" if violations else "store: PASS")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
