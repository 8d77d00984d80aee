# Bank store arbitration model tests

import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import record_store_schedules as recorder  # noqa: E402
from model import store_cycles as store  # noqa: E402

SHORT_SWEEP = (0, 1, 2, 3, 5, 8, 13, 21)


@pytest.fixture(scope="module")
def schedules():
    build = store.default_build()
    path = build / "schedules.json"

    # Record again when the RTL, the bench or the monitor changed since the last recording
    current = path.exists() and json.loads(path.read_text()).get("sources") == recorder.source_digest()
    if not current:
        print(f"\nstore model: recording the bench's schedules into {build}", flush=True)
        result = subprocess.run([sys.executable, str(ROOT / "model" / "record_store_schedules.py"),
                                 "--build", str(build)], capture_output=True, text=True)
        print(result.stdout)
        assert result.returncode == 0, f"recording failed:\n{result.stdout}{result.stderr}"
    return store.Schedules.load(path)


@pytest.fixture(scope="module")
def report(schedules):
    result = store.evaluate(schedules, sweep=SHORT_SWEEP)
    for line in store.describe(result):
        print(f"store model: {line}")
    return result


def test_release_replay_equals_bench(schedules):
    for run in ("workload", "sustained"):
        result, differences = store.check_release(schedules, run)
        print(f"store model: release 1.5 {run} replay, {len(result.accept)} beats, "
              f"{len(differences)} differences from the bench")
        assert differences == []


def test_recorded_schedules(schedules):
    lifting = schedules.record["lifting"]
    assert len(lifting) == 5659
    assert sum(cycle[0] for cycle in lifting) == 3968
    assert sum(cycle[2] for cycle in lifting) == 3968
    writes = [word for _, word, _ in schedules.record["workload"]["loader_writes"]]
    expected = [word for beat in store.LOADER_WORDS for word in beat]
    assert len(expected) == 2560
    assert writes[:len(expected)] == expected


def test_derivative_bounds(schedules, report):
    assert store.recommended_age(schedules) == store.LOADER_AGE
    assert report.arrangement.loader_age == store.LOADER_AGE
    assert report.violations() == []
    assert report.interval() <= store.INTERVAL_BOUND
    assert report.worst_interval() <= store.INTERVAL_BOUND
    assert report.workload.first_beat() <= store.FIRST_BEAT_BOUND
    assert report.sustained.backlog <= store.BACKLOG_BOUND
    assert report.worst_wait("coding") == 0
    assert report.workload.aged_cycles == 0 and report.sustained.aged_cycles == 0
    assert max(result.queue_peak for result in report.runs()) <= store.QUEUE_DEPTH
    assert max(result.fifo_peak for result in report.runs()) <= store.FIFO_DEPTH


def test_coding_side_on_both_macros_fails(schedules):
    bad = store.evaluate(schedules, store.Arrangement(coding_both=True), sweep=())
    print(f"store model: coding side on both macros, interval {bad.interval()}")
    assert any("tile interval" in violation for violation in bad.violations())


def test_loader_ahead_of_lifting_fails(schedules):
    order = ("loader", "lift_write", "lift_read")
    bad = store.evaluate(schedules, store.Arrangement(order=order), sweep=())
    print(f"store model: loader ahead of the lifting engine, first tile {bad.workload.first_beat()} cycles")
    assert any("first tile" in violation for violation in bad.violations())


def test_short_loader_age_fails(schedules):
    bad = store.evaluate(schedules, store.Arrangement(loader_age=8), sweep=())
    print(f"store model: LOADER_AGE 8, age rule in force {bad.workload.aged_cycles} cycles")
    assert any("age rule" in violation for violation in bad.violations())


def test_missing_schedules_fail(tmp_path):
    with pytest.raises(store.ModelError):
        store.Schedules.load(tmp_path / "schedules.json")


def test_engine_reading_and_writing_one_macro_fails(schedules):
    record = json.loads(json.dumps(schedules.record))
    index = next(i for i, cycle in enumerate(record["lifting"]) if cycle[0] and not cycle[2])
    record["lifting"][index][2:4] = [1, record["lifting"][index][1]]
    with pytest.raises(store.ModelError):
        store.Schedules(record)
