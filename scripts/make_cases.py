#!/usr/bin/env python3
# Bitstream test vectors

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import lzc_model  # noqa: E402
from model.tiles import cases  # noqa: E402

README_HEAD = """\
Bitstream test vectors
======================

The vectors in this folder are written by ``scripts/make_cases.py`` from the
reference model. Do not edit them by hand. To change a case, change the
generator or the model and run it again from the repository root::

    python3 scripts/make_cases.py

Each case *NAME* has four files, in the ``$readmemh`` format, with tiles back
to back.

====================  ==========================================================
file                  one line holds
====================  ==========================================================
``NAME.pix.hex``      one pixel beat, 12 digits, pixel 0 in bits 11:0 (1,024
                      lines a tile)
``NAME.bs.hex``       one expected bitstream beat, 10 digits: bits 39:37 zero,
                      bit 36 ``bs_tlast``, bits 35:32 ``bs_tkeep``, bits 31:0
                      ``bs_tdata``
``NAME.len.hex``      the number of bitstream beats of one tile
``NAME.budget.hex``   the byte budget of the case, 0 for no limit
====================  ==========================================================

Program ``BUDGET`` from ``NAME.budget.hex`` before the first tile of a case, and
use ``NAME.len.hex`` to find where the beats of each tile end. The worst pattern
of a coefficient sets a pixel to 4,095 where the unrounded lifting gives it a
positive weight in that coefficient (a negative weight for a negative pattern)
and to 0 elsewhere. In the workload tiles, the pixels that the coefficient does
not depend on carry uniform noise instead.

Cases
-----

"""


def case_table(rows):
    width = [max(len(row[k]) for row in rows) for k in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in width)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(w) for cell, w in zip(row, width)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def write_case(case, directory):
    pix_lines = []
    bs_lines = []
    len_lines = []
    figures = []
    for index, tile in enumerate(case.tiles):
        bits = lzc_model.encode_bits(tile)
        data = lzc_model.cut(lzc_model.pack_bytes(bits), case.budget)
        beats = lzc_model.stream_beats(data)

        pix_lines += [f"{word:012x}" for word in lzc_model.pixel_beats(tile)]
        bs_lines += [f"{beat.last << 36 | beat.keep << 32 | beat.data:010x}" for beat in beats]
        len_lines.append(f"{len(beats):04x}")
        figures.append((index, case.labels[index], len(bits), len(data), len(beats),
                        lzc_model.largest_magnitude(tile)))

    for suffix, lines in (("pix", pix_lines), ("bs", bs_lines), ("len", len_lines),
                          ("budget", [f"{case.budget:04x}"])):
        (directory / f"{case.name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
    return figures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bitstream test vectors.")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--budget", type=int, help="byte budget of every case, in place of its own")
    arguments = parser.parse_args(argv)
    if arguments.budget is not None and not 0 <= arguments.budget <= 0xFFFF:
        parser.error(f"budget {arguments.budget} does not fit in 16 bits")
    arguments.out.mkdir(parents=True, exist_ok=True)

    summary = [("case", "tiles", "budget", "contents")]
    figures_rows = [("case", "tile", "contents", "coded bits", "bytes sent", "beats",
                     "largest")]
    for case in cases():
        if arguments.budget is not None:
            case.budget = arguments.budget
        print(f"writing {case.name}: {len(case.tiles)} tiles, budget {case.budget}")
        figures = write_case(case, arguments.out)
        budget = str(case.budget) if case.budget else "0 (no limit)"
        summary.append((case.name, str(len(case.tiles)), budget, case.text))
        for index, label, bits, sent, beats, largest in figures:
            print(f"  tile {index}, {label}: {bits} bits, {sent} bytes, {beats} beats, "
                  f"largest coefficient {largest}")
            figures_rows.append((case.name, str(index), label, f"{bits:,}", f"{sent:,}",
                                 f"{beats:,}", f"{largest:,}"))

    text = README_HEAD + case_table(summary)
    text += ("\nThe figures below do not depend on timing. Coded bits are those of the whole\n"
             "tile, before the budget cut. The largest coefficient magnitude of a tile uses\n"
             "plane 13 when it is 8,192 or more.\n\n")
    text += case_table(figures_rows)
    (arguments.out / "README.rst").write_text(text)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
