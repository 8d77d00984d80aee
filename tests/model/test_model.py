# Reference model tests

import importlib.util
import pathlib
import sys
from fractions import Fraction

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import lzc_model as lzc  # noqa: E402
from model import tiles  # noqa: E402

BOUND = 1 << 14
PLANE_13 = 1 << 13
CASES = ROOT / "tests" / "cases"


def named_tiles():
    named = [
        ("noise", tiles.noise_tile(3)),
        ("noisy checkerboard", tiles.noisy_checkerboard(1)),
        ("smooth", tiles.smooth_tile()),
        ("edges", tiles.edges_tile()),
        ("constant 0", tiles.constant_tile(0)),
        ("constant 2048", tiles.constant_tile(2048)),
        ("constant 4095", tiles.constant_tile(4095)),
    ]
    for cell in (1, 2, 4, 8, 16, 32):
        named.append((f"checkerboard {cell}", tiles.checkerboard(cell)))
        named.append((f"inverse checkerboard {cell}", 4095 - tiles.checkerboard(cell)))
    named.append(("checkerboard 4 shifted", tiles.checkerboard(4, 1, 5)))
    named.append(("worst HH3", lzc.worst_tile(12, 12)))
    named.append(("worst HH3 negative", lzc.worst_tile(12, 12, negative=True)))
    named += tiles.workload_tiles()
    return named


def band_name(row, col):
    if row < 8 and col < 8:
        return "LL3"
    level = lzc.band_level(row, col)
    half = lzc.TILE >> level
    kind = {(False, True): "HL", (True, False): "LH", (True, True): "HH"}
    return kind[(row >= half, col >= half)] + str(level)


def pixel_error(tile, budget):
    data = lzc.encode_bytes(tile, budget)
    back = lzc.decode_bytes(data)
    return float(np.mean((back - tile) ** 2))


# Lifting

def test_lifting_inverts():
    for name, tile in named_tiles():
        shifted = lzc.level_shift(tile)
        assert np.array_equal(lzc.unlift(lzc.lift(shifted)), shifted), name
    print(f"lifting: inverse lifting restores all {len(named_tiles())} tiles")


def test_lifting_matches_weights():
    worst = 0.0
    shifted = [lzc.level_shift(tile) for _, tile in named_tiles()[:8]]
    pyramids = [lzc.lift(values) for values in shifted]
    for row in range(64):
        for col in range(64):
            weights = lzc.coefficient_weights(row, col)
            for values, pyramid in zip(shifted, pyramids):
                worst = max(worst, abs(pyramid[row, col] - float((weights * values).sum())))
    print(f"lifting: rounding moves a coefficient by at most {worst:.2f} from the unrounded "
          "filter")
    assert worst < 12


def test_two_pixel_tile_by_hand():
    # Set +1 at (0, 0) and (0, 2) after the level shift, where the pass order changes HL1 and HH1.
    values = np.zeros((lzc.TILE, lzc.TILE), dtype=np.int64)
    values[0, 0] = 1
    values[0, 2] = 1
    pyramid = lzc.lift(values)
    expected = {
        # level 1 columns leave row 0 as [1, 0, 1], so d[0] = 0 - floor((1 + 1)/2)
        (0, 32): -1,
        # LL1 row 0 is [1 + floor(0/4), 1 + floor(1/4)] = [1, 1], so level 2 d[0] = 1 - floor(1/2)
        (0, 16): 1,
        # level 2 s[0] = 1 + floor((1 + 1 + 2)/4) = 2, then both level 3 passes add floor(0/4)
        (0, 0): 2,
        # level 3 row 0 [2, 0] gives d[0] = 0 - floor((2 + 0)/2)
        (0, 8): -1,
        # level 3 column 0 leaves -1 at row 8, so row 8 gives d[0] = 0 - floor(-1/2)
        (8, 8): 1,
    }
    found = {(int(row), int(col)): int(pyramid[row, col]) for row, col in zip(*np.nonzero(pyramid))}
    print(f"lifting: two-pixel tile gives HL1(0,0) {pyramid[0, 32]}, HH1(0,0) {pyramid[32, 32]}, "
          f"LH1(0,0) {pyramid[32, 0]}, HL2(0,0) {pyramid[0, 16]}, LL3(0,0) {pyramid[0, 0]}, "
          f"HL3(0,0) {pyramid[0, 8]}, LH3(0,0) {pyramid[8, 0]}, HH3(0,0) {pyramid[8, 8]}")

    # Rows first would give HH1(0,0) = 0 - floor(-1/2) = 1 and HL1(0,0) = -1 + floor(4/4) = 0.
    assert pyramid[32, 32] == 0
    assert pyramid[0, 32] == -1
    assert found == expected
    print(f"lifting: two-pixel tile matches the {len(expected)} hand-computed coefficients, "
          "all others 0")


# JPEG 2000 reversible 5/3 reference

def extended(line, index):
    # periodic symmetric extension
    period = 2 * (len(line) - 1)
    offset = index % period
    return line[min(offset, period - offset)]


def reference_line(line, exact=False):
    # Return the interleaved output, high-pass samples at odd positions.
    size = len(line)
    output = {}
    for odd in range(-1, size + 1, 2):
        neighbours = extended(line, odd - 1) + extended(line, odd + 1)
        if exact:
            output[odd] = extended(line, odd) - Fraction(neighbours, 2)
        else:
            output[odd] = extended(line, odd) - neighbours // 2
    for even in range(0, size, 2):
        neighbours = output[even - 1] + output[even + 1]
        if exact:
            output[even] = line[even] + Fraction(neighbours, 4)
        else:
            output[even] = line[even] + (neighbours + 2) // 4
    return [output[index] for index in range(size)]


def reference_transform(values, levels=3):
    pyramid = [[int(value) for value in row] for row in values]
    size = len(pyramid)
    for _ in range(levels):
        band = [row[:size] for row in pyramid[:size]]

        # filter every column
        for col in range(size):
            column = reference_line([band[row][col] for row in range(size)])
            for row in range(size):
                band[row][col] = column[row]

        # filter every row
        for row in range(size):
            band[row] = reference_line(band[row])

        # deinterleave into LL, HL, LH and HH
        half = size // 2
        for row in range(size):
            for col in range(size):
                pyramid[row // 2 + half * (row % 2)][col // 2 + half * (col % 2)] = band[row][col]
        size = half
    return pyramid


def reference_weights(position, levels=3):
    # Unrounded weight of each sample of a line in the coefficient at position.
    weights = []
    for sample in range(lzc.TILE):
        line = [0] * lzc.TILE
        line[sample] = 1
        size = lzc.TILE
        for _ in range(levels):
            interleaved = reference_line(line[:size], exact=True)
            line[:size] = interleaved[0::2] + interleaved[1::2]
            size //= 2
        weights.append(line[position])
    return weights


def reference_worst_tile(row, col, negative=False):
    # Only for a position in the level-3 corner, where the weights are one product.
    rows = reference_weights(row)
    cols = reference_weights(col)
    sign = -1 if negative else 1
    return np.array([[4095 if sign * a * b > 0 else 0 for b in cols] for a in rows],
                    dtype=np.int64)


def reference_tiles():
    pair = np.full((lzc.TILE, lzc.TILE), 2048, dtype=np.int64)
    pair[0, 0] = pair[0, 2] = 2049
    return [
        ("noise", tiles.noise_tile(3)),
        ("noise around mid-scale", tiles.noise_tile(5, 2030, 2066)),
        ("checkerboard 1", tiles.checkerboard(1)),
        ("checkerboard 2", tiles.checkerboard(2)),
        ("checkerboard 4 shifted", tiles.checkerboard(4, 1, 5)),
        ("noisy checkerboard", tiles.noisy_checkerboard(1)),
        ("worst HH3 (12, 12)", reference_worst_tile(12, 12)),
        ("worst HH3 (9, 9) negative", reference_worst_tile(9, 9, negative=True)),
        ("edges", tiles.edges_tile()),
        ("smooth", tiles.smooth_tile()),
        ("two pixels", pair),
        ("workload 0", tiles.workload_tiles()[0][1]),
    ]


def test_worst_pattern_matches_reference():
    for row, col, negative in ((12, 12, False), (9, 9, True), (8, 15, False)):
        assert np.array_equal(reference_worst_tile(row, col, negative),
                              lzc.worst_tile(row, col, negative)), (row, col, negative)
    print("lifting: worst HH3 patterns from the reference weights match the model's")


def test_lifting_matches_reference():
    for name, tile in reference_tiles():
        expected = np.array(reference_transform(np.asarray(tile) - 2048), dtype=np.int64)
        pyramid = lzc.lift(lzc.level_shift(tile))
        differing = int(np.count_nonzero(pyramid != expected))
        print(f"lifting: {name}, {differing} of 4096 coefficients differ from the JPEG 2000 "
              f"reference, largest {int(np.abs(expected).max())}")
        assert differing == 0, name


def lift_in_place(values):
    values = np.array(values, dtype=np.int64)
    for level in range(lzc.LEVELS):
        step = 1 << level
        band = values[::step, ::step]
        for lines in (band.T, band):
            even = lines[:, 0::2]
            odd = lines[:, 1::2]
            odd -= (even + np.concatenate([even[:, 1:], even[:, -1:]], axis=1)) >> 1
            even += (np.concatenate([odd[:, :1], odd[:, :-1]], axis=1) + odd + 2) >> 2
    return values


def test_loader_map_gives_in_place_transform():
    addresses = lzc.LOADER_ADDRESS.ravel()
    assert sorted(addresses.tolist()) == list(range(lzc.ADDRESSES))
    for name, tile in named_tiles()[:4]:
        in_place = lift_in_place(lzc.level_shift(tile))
        stored = np.zeros(lzc.ADDRESSES, dtype=np.int64)
        stored[addresses] = in_place.ravel()
        assert np.array_equal(stored, lzc.transform(tile)), name
    print("tree order: lifting in place through the loader map gives the tree-ordered "
          "coefficients")


# Tree order

def test_morton_map():
    addresses = lzc.ADDRESS_OF
    assert sorted(addresses.ravel().tolist()) == list(range(lzc.ADDRESSES))
    assert addresses[:8, :8].max() == 63
    corner = addresses[:16, :16]
    assert sorted(corner[corner >= 64].tolist()) == list(range(64, 256))
    block = addresses[:32, :32]
    assert sorted(block[block >= 256].tolist()) == list(range(256, 1024))
    assert addresses[32:, :].min() >= 1024 and addresses[:, 32:].min() >= 1024
    print("tree order: LL3 at 0-63, level 3 at 64-255, level 2 at 256-1023, level 1 at "
          "1024-4095")

    for address in range(1, lzc.PARENTS):
        row, col = lzc.POSITION_OF[address]
        expected = sorted(int(lzc.ADDRESS_OF[2 * row + i, 2 * col + j])
                          for i in (0, 1) for j in (0, 1))
        assert lzc.children(address) == expected, address
        assert all(lzc.parent(child) == address for child in expected)
    assert lzc.children(0) == [1, 2, 3]
    print("tree order: children of address a are the 2 x 2 block at 4a to 4a+3")

    for address in range(4, lzc.ADDRESSES):
        assert lzc.parent(address) // 4 < address // 4, address
    print("tree order: every parent's group comes before its children's group")


def test_sign_magnitude_words():
    assert lzc.sign_magnitude(0) == 0
    assert lzc.sign_magnitude(-5) == 0x8005
    assert lzc.sign_magnitude(15484) == 15484
    assert lzc.from_sign_magnitude(0x8005) == -5
    words = lzc.bank_words([1, -2, 3, -4] + [0] * (lzc.ADDRESSES - 4))
    assert words[0] == 0x8004_0003_8002_0001
    descendant = [0] * lzc.PARENTS
    grand = [0] * lzc.PARENTS
    descendant[17], grand[17] = 14, 9
    assert lzc.maxima_words(descendant, grand)[4] == 0x9E00
    print("words: sign-magnitude, bank and maxima layouts as specified")


# Coder

def single_coefficient_bits():
    # Hand-written stream for -5 at address 1024, whose ancestors are 256, 64 and 16.
    bits = []
    for plane in range(13, -1, -1):
        bits += [0] * 16
        if plane > 2:
            bits += [0, 0] * 48
            continue
        first = plane == 2
        bits += [0, 1, 1] if first else [0]
        bits += [0, 0] * 47
        bits += [0, 1, 1] if first else [0]
        bits += [0, 0] * 3
        bits += [0, 1] if first else [0]
        bits += [0, 0] * 3
        bits += [1, 1] if first else [(5 >> plane) & 1]
        bits += [0] * 3
    return bits


def test_single_coefficient_stream():
    coefficients = np.zeros(lzc.ADDRESSES, dtype=np.int64)
    coefficients[1024] = -5
    descendant, grand = lzc.descendant_maxima(coefficients)
    assert [descendant[a] for a in (16, 64, 256)] == [3, 3, 3]
    assert [grand[a] for a in (16, 64, 256)] == [3, 3, 0]
    bits = lzc.code_planes(coefficients)
    expected = single_coefficient_bits()
    assert bits == expected
    values, used = lzc.decode_planes(lzc.pack_bytes(bits))
    assert used == len(bits) and np.array_equal(values, coefficients)
    print(f"coder: a single coefficient gives the hand-written {len(bits)}-bit stream")


def test_round_trip():
    for name, tile in named_tiles():
        bits = lzc.encode_bits(tile)
        data = lzc.pack_bytes(bits)
        values, used = lzc.decode_planes(data)
        assert used == len(bits), name
        assert np.array_equal(values, lzc.transform(tile)), name
        assert np.array_equal(lzc.decode_tile(lzc.encode_tile(tile)), tile), name
        print(f"round trip: {name}, {len(bits)} bits, {len(data)} bytes, exact")


def test_damaged_stream_is_not_restored():
    tile = tiles.edges_tile()
    data = bytearray(lzc.encode_bytes(tile))
    data[40] ^= 0x10
    assert not np.array_equal(lzc.decode_bytes(bytes(data)), tile)
    print("round trip: one flipped bit spoils the decoded tile")


# Packer

def test_packing_format():
    assert lzc.pack_bytes([1, 0, 0, 0, 0, 0, 0, 0, 1]) == b"\x80\x80"
    assert lzc.stream_beats(b"\x01\x02\x03\x04\x05") == [
        lzc.Beat(0x04030201, 0xF, 0), lzc.Beat(0x05, 0x1, 1)]
    assert lzc.stream_beats(b"\x01\x02\x03\x04") == [lzc.Beat(0x04030201, 0xF, 1)]
    print("packer: most significant bit first, byte i in lane i mod 4, keep from lane 0")


def check_beats(beats, data):
    assert len(beats) == (len(data) + 3) // 4
    for index, beat in enumerate(beats):
        final = index == len(beats) - 1
        count = len(data) - 4 * index if final else 4
        assert beat.keep == (1 << count) - 1
        assert beat.last == (1 if final else 0)
        assert beat.data >> (8 * count) == 0
    assert lzc.beat_bytes(beats) == data


def test_truncation():
    for name, tile in (("noisy checkerboard", tiles.noisy_checkerboard(1)),
                       ("edges", tiles.edges_tile())):
        full = lzc.encode_bytes(tile)
        budgets = list(range(1, 21)) + [63, 64, 65, 700, 701, 702, 703, len(full) - 1,
                                        len(full), len(full) + 1, 65535]
        for budget in budgets:
            beats = lzc.encode_tile(tile, budget)
            check_beats(beats, full[:budget])
            lzc.decode_tile(beats)
        assert lzc.encode_bytes(tile, 0) == full
        print(f"truncation: {name}, {len(budgets)} budgets give prefixes of the "
              f"{len(full)}-byte stream with correct keep and last, and decode")

        ladder = [64, 128, 256, 512, 1024, 2048, 4096, len(full)]
        errors = [pixel_error(tile, budget) for budget in ladder]
        print("truncation: mean squared error by budget "
              + ", ".join(f"{b}: {e:.1f}" for b, e in zip(ladder, errors)))
        assert all(later < earlier for earlier, later in zip(errors, errors[1:]))
        assert errors[-1] == 0


# Magnitude bound

def test_magnitude_bound():
    weights = lzc.analysis_weights()
    norms = np.abs(weights).sum(axis=1)
    linear = 2048 * norms.max() ** 2
    print(f"bound: unrounded worst case {linear:.1f}, 1-D gains LL3 {norms[:8].max():.4f}, "
          f"level 3 {norms[8:16].max():.4f}, level 2 {norms[16:32].max():.4f}, "
          f"level 1 {norms[32:].max():.4f}")

    largest = (0, "", 0, 0)
    for name, tile in named_tiles():
        pyramid = np.abs(lzc.lift(lzc.level_shift(tile)))
        row, col = np.unravel_index(pyramid.argmax(), pyramid.shape)
        largest = max(largest, (int(pyramid[row, col]), name, int(row), int(col)))

    # Take the worst pattern of every level-3 position and of the strongest level 1 and 2 ones.
    positions = [(row, col) for row in range(16) for col in range(16)]
    for band in ("HL2", "LH2", "HH2", "HL1", "LH1", "HH1"):
        members = [(row, col) for row in range(64) for col in range(64)
                   if band_name(row, col) == band]
        members.sort(key=lambda spot: -np.abs(lzc.coefficient_weights(*spot)).sum())
        positions += members[:6]
    by_band = {}
    for row, col in positions:
        for negative in (False, True):
            value = int(lzc.lift(lzc.level_shift(lzc.worst_tile(row, col, negative)))[row, col])
            band = band_name(row, col)
            by_band[band] = max(by_band.get(band, 0), abs(value))
            pattern = f"worst pattern of ({row}, {col}){' negated' if negative else ''}"
            largest = max(largest, (abs(value), pattern, row, col))
    print("bound: largest by band " + ", ".join(f"{b} {v}" for b, v in sorted(by_band.items())))
    print(f"bound: largest coefficient {largest[0]} in {band_name(largest[2], largest[3])} "
          f"at ({largest[2]}, {largest[3]}), from {largest[1]}")
    assert largest[0] < BOUND
    assert largest[0] >= 15484


def linear_steps():
    steps = []
    for level in range(lzc.LEVELS):
        size = lzc.TILE >> level
        for axis in (1, 0):
            steps += [("predict", size, axis), ("update", size, axis), ("split", size, axis)]
    return steps


def run_linear(state, steps):
    # Lift a batch of float tiles without rounding, interleaved until each split.
    for kind, size, axis in steps:
        band = state[:, :size, :size]
        if axis:
            band = band.transpose(0, 2, 1)
        even = band[..., 0::2]
        odd = band[..., 1::2]
        if kind == "predict":
            odd -= (even + np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)) / 2
        elif kind == "update":
            even += (np.concatenate([odd[..., :1], odd[..., :-1]], axis=-1) + odd) / 4
        else:
            band[...] = np.concatenate([even.copy(), odd.copy()], axis=-1)
    return state


def rounding_range():
    # Each floor adds 0 or 1/2 to a predicted sample and -1/4 to 1/2 to an updated one.
    steps = linear_steps()
    low = np.zeros((lzc.TILE, lzc.TILE))
    high = np.zeros((lzc.TILE, lzc.TILE))
    for index, (kind, size, axis) in enumerate(steps):
        if kind == "split":
            continue
        parity, least, most = (1, 0.0, 0.5) if kind == "predict" else (0, -0.25, 0.5)
        points = [(line, i) for line in range(size) for i in range(parity, size, 2)]
        for start in range(0, len(points), 512):
            chunk = points[start:start + 512]
            state = np.zeros((len(chunk), lzc.TILE, lzc.TILE))
            for batch, (line, i) in enumerate(chunk):
                if axis:
                    state[batch, i, line] = 1
                else:
                    state[batch, line, i] = 1
            gain = run_linear(state, steps[index + 1:])
            high += np.maximum(gain * least, gain * most).sum(axis=0)
            low += np.minimum(gain * least, gain * most).sum(axis=0)
    return low, high


def test_magnitude_bound_holds_for_every_tile():
    low, high = rounding_range()
    for name, tile in named_tiles()[:8]:
        values = lzc.level_shift(tile).astype(float)
        error = lzc.lift(lzc.level_shift(tile)) - run_linear(values[None], linear_steps())[0]
        assert np.all(error >= low - 1e-9) and np.all(error <= high + 1e-9), name
    print("bound: rounding of the test tiles stays within the computed range")

    bound = np.zeros((lzc.TILE, lzc.TILE))
    for row in range(lzc.TILE):
        for col in range(lzc.TILE):
            weights = lzc.coefficient_weights(row, col)
            positive = weights[weights > 0].sum()
            negative = -weights[weights < 0].sum()
            bound[row, col] = max(2047 * positive + 2048 * negative + high[row, col],
                                  2048 * positive + 2047 * negative - low[row, col])
    row, col = np.unravel_index(bound.argmax(), bound.shape)
    print(f"bound: no tile can give a coefficient above {int(bound.max())}, reached in "
          f"{band_name(row, col)} at ({row}, {col}) with rounding adding up to "
          f"{max(high[row, col], -low[row, col]):.2f}")
    assert bound.max() < BOUND


# Plane 13

def test_plane_13_used():
    for index, (_, tile) in enumerate(tiles.workload_tiles()):
        largest = lzc.largest_magnitude(tile)
        top_plane, _ = lzc.decode_planes(lzc.encode_bytes(tile), last_plane=13)
        count = np.count_nonzero(top_plane)
        print(f"plane 13: workload tile {index}, largest coefficient {largest}, "
              f"{count} coefficients significant in plane 13")
        assert PLANE_13 <= largest < BOUND
        assert count > 0
    using = [index for index, (_, tile) in enumerate(tiles.mixed_tiles())
             if lzc.largest_magnitude(tile) >= PLANE_13]
    print(f"plane 13: mixed tiles {using} use plane 13")
    assert len(using) >= 2


# Test vectors

def load_make_cases():
    spec = importlib.util.spec_from_file_location("make_cases", ROOT / "scripts" / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases_are_current(tmp_path):
    load_make_cases().main(["--out", str(tmp_path)])
    written = sorted(path.name for path in tmp_path.iterdir())
    stored = sorted(path.name for path in CASES.iterdir())
    assert written == stored
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name
    print(f"vectors: {len(written)} files in tests/cases match the generator")


@pytest.mark.parametrize("case", [case.name for case in tiles.cases()])
def test_case_files(case):
    budget = read_hex(CASES / f"{case}.budget.hex")
    pixels = (CASES / f"{case}.pix.hex").read_text().split()
    stream = (CASES / f"{case}.bs.hex").read_text().split()
    lengths = read_hex(CASES / f"{case}.len.hex")
    assert len(budget) == 1
    assert all(len(line) == 12 for line in pixels) and all(len(line) == 10 for line in stream)
    assert len(pixels) == 1024 * len(lengths) and len(stream) == sum(lengths)

    start = 0
    for index, count in enumerate(lengths):
        words = [int(line, 16) for line in stream[start:start + count]]
        start += count
        beats = [lzc.Beat(word & 0xFFFFFFFF, word >> 32 & 0xF, word >> 36) for word in words]
        assert all(word >> 37 == 0 for word in words)
        data = lzc.beat_bytes(beats)
        check_beats(beats, data)
        tile = lzc.tile_from_pixel_beats(
            [int(line, 16) for line in pixels[1024 * index:1024 * (index + 1)]])
        assert data == lzc.encode_bytes(tile, budget[0])
        if budget[0] == 0:
            assert np.array_equal(lzc.decode_tile(beats), tile)
    print(f"vectors: {case}, {len(lengths)} tiles, budget {budget[0]}, {len(stream)} beats "
          "consistent with the pixels")
