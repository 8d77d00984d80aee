# Aracari-LZC reference model

import argparse
import functools
import sys
from typing import NamedTuple

import numpy as np

TILE = 64
LEVELS = 3
PLANES = 14
GROUPS = 1024
ADDRESSES = 4 * GROUPS
PARENTS = 1024
MAXIMUM_PIXEL = 4095
SHIFT = 2048

SIG = 1
DS = 2
GS = 4


class Beat(NamedTuple):
    data: int
    keep: int
    last: int


# Pixels and level shift

def pixel_beats(tile):
    tile = np.asarray(tile, dtype=np.int64).reshape(TILE * TILE)
    beats = []
    for index in range(0, TILE * TILE, 4):
        word = 0
        for lane in range(4):
            word |= int(tile[index + lane]) << (12 * lane)
        beats.append(word)
    return beats


def tile_from_pixel_beats(beats):
    pixels = [(word >> (12 * lane)) & 0xFFF for word in beats for lane in range(4)]
    return np.array(pixels, dtype=np.int64).reshape(TILE, TILE)


def level_shift(tile):
    return np.asarray(tile, dtype=np.int64) - SHIFT


def level_unshift(values):
    return np.clip(np.asarray(values, dtype=np.int64) + SHIFT, 0, MAXIMUM_PIXEL)


# 5/3 lifting

def lift_lines(lines):
    even = lines[:, 0::2]
    odd = lines[:, 1::2]

    # predict odd samples, mirroring x[N] to x[N-2]
    # An arithmetic shift of int64 rounds toward minus infinity, as the floor requires.
    right = np.concatenate([even[:, 1:], even[:, -1:]], axis=1)
    high = odd - ((even + right) >> 1)

    # update even samples, mirroring d[-1] to d[0]
    left = np.concatenate([high[:, :1], high[:, :-1]], axis=1)
    low = even + ((left + high + 2) >> 2)
    return np.concatenate([low, high], axis=1)


def linear_lines(lines):
    even = lines[:, 0::2]
    odd = lines[:, 1::2]
    right = np.concatenate([even[:, 1:], even[:, -1:]], axis=1)
    high = odd - (even + right) / 2
    left = np.concatenate([high[:, :1], high[:, :-1]], axis=1)
    low = even + (left + high) / 4
    return np.concatenate([low, high], axis=1)


def unlift_lines(lines):
    half = lines.shape[1] // 2
    low = lines[:, :half]
    high = lines[:, half:]

    # undo update
    left = np.concatenate([high[:, :1], high[:, :-1]], axis=1)
    even = low - ((left + high + 2) >> 2)

    # undo predict
    right = np.concatenate([even[:, 1:], even[:, -1:]], axis=1)
    odd = high + ((even + right) >> 1)

    result = np.empty_like(lines)
    result[:, 0::2] = even
    result[:, 1::2] = odd
    return result


def lift(values):
    pyramid = np.array(values, dtype=np.int64)
    for level in range(LEVELS):
        size = TILE >> level
        band = pyramid[:size, :size]

        # Filter every column before every row, as JPEG 2000 does, because the floor makes the
        # order change the coefficients.
        band = lift_lines(band.T).T
        band = lift_lines(band)
        pyramid[:size, :size] = band
    return pyramid


def unlift(pyramid):
    values = np.array(pyramid, dtype=np.int64)
    for level in reversed(range(LEVELS)):
        size = TILE >> level
        band = values[:size, :size]

        # undo every row, then every column
        band = unlift_lines(band)
        band = unlift_lines(band.T).T
        values[:size, :size] = band
    return values


# Worst-case patterns

@functools.lru_cache(maxsize=None)
def analysis_weights(levels=LEVELS):
    # Weights of the 1-D lifting without its rounding, one row for each line position.
    basis = np.eye(TILE)
    for level in range(levels):
        size = TILE >> level
        basis[:, :size] = linear_lines(basis[:, :size])
    weights = basis.T.copy()
    weights.flags.writeable = False
    return weights


def band_level(row, col):
    largest = max(row, col)
    for level in range(1, LEVELS):
        if largest >= TILE >> level:
            return level
    return LEVELS


def coefficient_weights(row, col):
    # Bands of level 1 and 2 see only the levels above them, so the weights are not one product.
    weights = analysis_weights(band_level(row, col))
    return np.outer(weights[row], weights[col])


def worst_tile(row, col, negative=False):
    product = coefficient_weights(row, col)
    if negative:
        product = -product
    return np.where(product > 0, MAXIMUM_PIXEL, 0).astype(np.int64)


# Tree order

def morton(row, col):
    address = 0
    for bit in range(6):
        address |= ((col >> bit) & 1) << (2 * bit)
        address |= ((row >> bit) & 1) << (2 * bit + 1)
    return address


def in_place_position(row, col):
    # Find the pyramid position of the coefficient that in-place lifting leaves at (row, col).
    for level in range(LEVELS):
        i = row >> level
        j = col >> level
        if (i | j) & 1:
            half = TILE >> (level + 1)
            return half * (i & 1) + (i >> 1), half * (j & 1) + (j >> 1)
    return row >> LEVELS, col >> LEVELS


ADDRESS_OF = np.array([[morton(r, c) for c in range(TILE)] for r in range(TILE)], dtype=np.int64)
POSITION_OF = np.zeros((ADDRESSES, 2), dtype=np.int64)
POSITION_OF[ADDRESS_OF.ravel(), 0] = np.repeat(np.arange(TILE), TILE)
POSITION_OF[ADDRESS_OF.ravel(), 1] = np.tile(np.arange(TILE), TILE)

# Address that the in-place transform leaves at each pixel position
LOADER_ADDRESS = np.array(
    [[morton(*in_place_position(r, c)) for c in range(TILE)] for r in range(TILE)],
    dtype=np.int64)


def tree_order(pyramid):
    flat = np.zeros(ADDRESSES, dtype=np.int64)
    flat[ADDRESS_OF.ravel()] = np.asarray(pyramid, dtype=np.int64).ravel()
    return flat


def pyramid_order(coefficients):
    coefficients = np.asarray(coefficients, dtype=np.int64)
    return coefficients[ADDRESS_OF]


def children(address):
    if address == 0:
        return [1, 2, 3]
    return list(range(4 * address, 4 * address + 4))


def parent(address):
    return address // 4


# Coefficient words

def sign_magnitude(value):
    value = int(value)
    return (0x8000 if value < 0 else 0) | abs(value)


def from_sign_magnitude(word):
    magnitude = word & 0x7FFF
    return -magnitude if word & 0x8000 else magnitude


def bank_words(coefficients):
    words = []
    for group in range(GROUPS):
        word = 0
        for k in range(4):
            word |= sign_magnitude(coefficients[4 * group + k]) << (16 * k)
        words.append(word)
    return words


# Descendant maxima

def descendant_maxima(coefficients):
    bits = [abs(int(v)).bit_length() for v in coefficients]
    descendant = [0] * PARENTS
    grand = [0] * PARENTS
    for address in range(PARENTS - 1, 15, -1):
        d_max = 0
        g_max = 0
        for child in range(4 * address, 4 * address + 4):
            below = descendant[child] if child < PARENTS else 0
            d_max = max(d_max, bits[child], below)
            g_max = max(g_max, below)
        descendant[address] = d_max
        grand[address] = g_max
    return descendant, grand


def maxima_words(descendant, grand):
    words = []
    for word_index in range(PARENTS // 4):
        word = 0
        for j in range(4):
            address = 4 * word_index + j
            word |= (descendant[address] | grand[address] << 4) << (8 * j)
        words.append(word)
    return words


# Plane pass coder

def code_planes(coefficients):
    magnitude = [abs(int(v)) for v in coefficients]
    negative = [1 if v < 0 else 0 for v in coefficients]
    descendant, grand = descendant_maxima(coefficients)
    marker = [0] * ADDRESSES
    bits = []
    emit = bits.append

    for plane in range(PLANES - 1, -1, -1):
        for group in range(GROUPS):
            if group >= 16 and not marker[group] & DS:
                continue
            for address in range(4 * group, 4 * group + 4):
                flags = marker[address]

                # code the coefficient bit
                bit = (magnitude[address] >> plane) & 1
                emit(bit)
                if bit and not flags & SIG:
                    emit(negative[address])
                    flags |= SIG

                # test the descendant and grand-descendant sets
                if 16 <= address < 64 or (64 <= address < PARENTS and marker[group] & GS):
                    if not flags & DS:
                        bit = 1 if descendant[address] > plane else 0
                        emit(bit)
                        if bit:
                            flags |= DS
                    if address < 256 and flags & DS and not flags & GS:
                        bit = 1 if grand[address] > plane else 0
                        emit(bit)
                        if bit:
                            flags |= GS

                marker[address] = flags
    return bits


# Packer

def pack_bytes(bits):
    data = bytearray((len(bits) + 7) // 8)
    for index, bit in enumerate(bits):
        if bit:
            data[index >> 3] |= 0x80 >> (index & 7)
    return bytes(data)


def cut(data, budget):
    if budget and budget < len(data):
        return data[:budget]
    return data


def stream_beats(data):
    beats = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        word = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        last = 1 if start + 4 >= len(data) else 0
        beats.append(Beat(word, keep, last))
    return beats


def beat_bytes(beats):
    data = bytearray()
    for beat in beats:
        for lane in range(4):
            if beat.keep >> lane & 1:
                data.append((beat.data >> (8 * lane)) & 0xFF)
    return bytes(data)


# Tile encoder

def transform(tile):
    return tree_order(lift(level_shift(tile)))


def largest_magnitude(tile):
    return int(np.abs(lift(level_shift(tile))).max())


def encode_bits(tile):
    return code_planes(transform(tile))


def encode_bytes(tile, budget=0):
    return cut(pack_bytes(encode_bits(tile)), budget)


def encode_tile(tile, budget=0):
    return stream_beats(encode_bytes(tile, budget))


# Decoder

def decode_planes(data, last_plane=0):
    total = 8 * len(data)
    position = 0
    magnitude = [0] * ADDRESSES
    negative = [0] * ADDRESSES
    lowest = [PLANES] * ADDRESSES
    marker = [0] * ADDRESSES

    def read():
        nonlocal position
        if position >= total:
            raise EOFError
        bit = (data[position >> 3] >> (7 - (position & 7))) & 1
        position += 1
        return bit

    try:
        for plane in range(PLANES - 1, last_plane - 1, -1):
            for group in range(GROUPS):
                if group >= 16 and not marker[group] & DS:
                    continue
                for address in range(4 * group, 4 * group + 4):
                    flags = marker[address]

                    # read the coefficient bit
                    # A sign lost to the cut leaves the coefficient insignificant.
                    if flags & SIG:
                        magnitude[address] |= read() << plane
                        lowest[address] = plane
                    elif read():
                        negative[address] = read()
                        magnitude[address] |= 1 << plane
                        lowest[address] = plane
                        flags |= SIG
                        marker[address] = flags

                    # read the set tests
                    if 16 <= address < 64 or (64 <= address < PARENTS and marker[group] & GS):
                        if not flags & DS and read():
                            flags |= DS
                            marker[address] = flags
                        if address < 256 and flags & DS and not flags & GS and read():
                            flags |= GS
                            marker[address] = flags
    except EOFError:
        pass

    # rebuild at the middle of the interval still open
    values = np.zeros(ADDRESSES, dtype=np.int64)
    for address in range(ADDRESSES):
        if marker[address] & SIG:
            value = magnitude[address] + ((1 << lowest[address]) >> 1)
            values[address] = -value if negative[address] else value
    return values, position


def decode_bytes(data):
    coefficients, _ = decode_planes(data)
    return level_unshift(unlift(pyramid_order(coefficients)))


def decode_tile(beats):
    return decode_bytes(beat_bytes(beats))


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(description="Code one tile with the reference model.")
    parser.add_argument("pixels", help="file of 1,024 pixel beats in hex, one a line")
    parser.add_argument("--budget", type=lambda text: int(text, 0), default=0)
    arguments = parser.parse_args(argv)

    with open(arguments.pixels) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    tile = tile_from_pixel_beats(words[:TILE * TILE // 4])
    beats = encode_tile(tile, arguments.budget)
    for beat in beats:
        print(f"{beat.last:01x}{beat.keep:01x}{beat.data:08x}")
    print(f"{len(encode_bits(tile))} bits, {len(beat_bytes(beats))} bytes, {len(beats)} beats",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
