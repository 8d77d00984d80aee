#!/usr/bin/env python3
# Tile pool of the b1024 lockstep

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import lzc_model  # noqa: E402
from model.tiles import (extreme_tiles, mixed_tiles, noise_tile, noise_values,  # noqa: E402
                         noisy_checkerboard, planted_tile, workload_tiles)

TILES = 96
CODE_BEATS = 4096


def ramp_tile(step):
    # Four equal pixels a beat, rising with the beat, as the gating lockstep's ramp
    beats = np.arange(lzc_model.TILE * lzc_model.TILE // 4, dtype=np.int64)
    return np.repeat((beats * step) & lzc_model.MAXIMUM_PIXEL, 4).reshape(lzc_model.TILE, lzc_model.TILE)


def generated_tile(index):
    seed = 5000 + index
    kind = index % 6
    if kind == 0:
        value = int(noise_values(seed, 1, 0, lzc_model.MAXIMUM_PIXEL)[0])
        return f"constant {value}", np.full((lzc_model.TILE, lzc_model.TILE), value, dtype=np.int64)
    if kind == 1:
        return f"noise of 32 codes about mid-scale, seed {seed}", noise_tile(seed, 0x7F0, 0x80F)
    if kind == 2:
        return f"full-scale noise, seed {seed}", noise_tile(seed)
    if kind == 3:
        step = 1 + int(noise_values(seed, 1, 0, 15)[0])
        return f"ramp of {step * 4} a beat", ramp_tile(step * 4)
    if kind == 4:
        return f"noisy checkerboard, seed {seed}", noisy_checkerboard(seed)
    return f"noise with a worst pattern, seed {seed}", planted_tile(seed)


def pool_tiles(count):
    tiles = mixed_tiles() + extreme_tiles() + workload_tiles()
    index = 0
    while len(tiles) < count:
        tiles.append(generated_tile(index))
        index += 1
    return tiles[:count]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the tile pool of the b1024 lockstep with the model's bitstreams.")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of the pool files")
    parser.add_argument("--tiles", type=int, default=TILES)
    arguments = parser.parse_args(argv)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Code each tile whole; the bench cuts the stream at a budget as the model's cut does
    pix_lines = []
    bs_lines = []
    len_lines = []
    longest = 0
    for index, (label, tile) in enumerate(pool_tiles(arguments.tiles)):
        beats = lzc_model.encode_tile(tile)
        if len(beats) > CODE_BEATS:
            sys.exit(f"make_pool: tile {index} ({label}) has {len(beats)} beats, over {CODE_BEATS}")
        pix_lines += [f"{word:012x}" for word in lzc_model.pixel_beats(tile)]
        bs_lines += [f"{beat.last << 36 | beat.keep << 32 | beat.data:010x}" for beat in beats]
        len_lines.append(f"{len(beats):04x}")
        longest = max(longest, len(beats))
        print(f"  tile {index}, {label}: {len(lzc_model.beat_bytes(beats))} bytes, {len(beats)} beats")

    for suffix, lines in (("pix", pix_lines), ("bs", bs_lines), ("len", len_lines)):
        (arguments.out / f"pool.{suffix}.hex").write_text("\n".join(lines) + "\n")
    print(f"make_pool: {arguments.tiles} tiles, {len(bs_lines)} bitstream beats, longest {longest}, "
          f"in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
