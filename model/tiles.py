# Test tiles and vector cases

import math

import numpy as np

from .lzc_model import MAXIMUM_PIXEL, TILE, coefficient_weights, worst_tile

MASK64 = (1 << 64) - 1


def noise_values(seed, count, low, high):
    # Use splitmix64 rather than numpy generators, whose streams may change between releases.
    state = (seed * 0x9E3779B97F4A7C15) & MASK64
    span = high - low + 1
    values = []
    for _ in range(count):
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        z ^= z >> 31
        values.append(low + (z * span >> 64))
    return np.array(values, dtype=np.int64)


def noise_tile(seed, low=0, high=MAXIMUM_PIXEL):
    return noise_values(seed, TILE * TILE, low, high).reshape(TILE, TILE)


def constant_tile(value):
    return np.full((TILE, TILE), value, dtype=np.int64)


def checkerboard(cell, row_offset=0, col_offset=0):
    rows, cols = np.mgrid[0:TILE, 0:TILE]
    return ((((rows + row_offset) // cell) + ((cols + col_offset) // cell)) % 2) * MAXIMUM_PIXEL


def noisy_checkerboard(seed):
    # Pull each square in from its rail by up to 1,023, keeping an HH3 coefficient above 8,191.
    board = checkerboard(5)
    pull = noise_tile(seed, 0, 1023)
    return np.where(board > 0, board - pull, pull)


def smooth_tile():
    rows, cols = np.mgrid[0:TILE, 0:TILE]
    ramp = 600 + 22 * cols + 15 * rows
    wave = 400 * np.sin(2 * math.pi * rows / 64) * np.cos(2 * math.pi * cols / 48)
    return np.clip(np.rint(ramp + wave), 0, MAXIMUM_PIXEL).astype(np.int64)


def edges_tile():
    rows, cols = np.mgrid[0:TILE, 0:TILE]
    top = rows < 32
    left = cols < 32
    tile = np.zeros((TILE, TILE), dtype=np.int64)

    # place broken bars, plain bars, crossed bars and a diagonal in the four quadrants
    tile[top & left] = worst_tile(2, 9)[top & left]
    tile[top & ~left] = (((cols // 3) % 2) * 3000 + 500)[top & ~left]
    tile[~top & left] = ((((rows // 5) ^ (cols // 5)) % 2) * MAXIMUM_PIXEL)[~top & left]
    tile[~top & ~left] = np.where(cols - rows > 0, 3800, 200)[~top & ~left]
    return tile


def planted_spot(seed):
    picks = noise_values(seed + 1000, 3, 0, 1 << 30)
    return 9 + int(picks[0] % 6), 9 + int(picks[1] % 6), bool(picks[2] & 1)


def planted_tile(seed):
    # Overlay uniform noise with the worst pattern of one HH3 coefficient.
    row, col, negative = planted_spot(seed)
    unused = coefficient_weights(row, col) == 0
    return np.where(unused, noise_tile(seed), worst_tile(row, col, negative))


def mixed_tiles():
    return [
        ("checkerboard of 5-pixel squares with noise", noisy_checkerboard(1)),
        ("ramp with a slow wave", smooth_tile()),
        ("sharp edges", edges_tile()),
        ("constant 4,095", constant_tile(MAXIMUM_PIXEL)),
    ]


def extreme_tiles():
    tiles = [("constant 0", constant_tile(0)), ("constant 4,095", constant_tile(MAXIMUM_PIXEL))]
    for cell in (1, 2, 4, 8, 16, 32):
        tiles.append((f"checkerboard of {cell}-pixel squares", checkerboard(cell)))
    tiles.append(("worst pattern of HH3 (12, 12)", worst_tile(12, 12)))
    return tiles


def workload_tiles():
    tiles = []
    for seed in (11, 12, 13, 14):
        row, col, negative = planted_spot(seed)
        sign = "negative " if negative else ""
        tiles.append((f"noise with {sign}worst pattern of HH3 ({row}, {col})", planted_tile(seed)))
    return tiles


class Case:
    def __init__(self, name, budget, tiles, text):
        self.name = name
        self.budget = budget
        self.labels = [label for label, _ in tiles]
        self.tiles = [tile for _, tile in tiles]
        self.text = text


def cases():
    mixed = mixed_tiles()
    return [
        Case("mixed", 0, mixed, "four unlike images"),
        Case("extremes", 0, extreme_tiles(), "rail values and worst patterns"),
        Case("cut", 700, mixed, "the mixed tiles, cut"),
        Case("small", 5, [mixed[2], mixed[0]], "two mixed tiles, last beat of one byte"),
        Case("workload", 0, workload_tiles(), "noise using plane 13, for the sustained run"),
    ]
