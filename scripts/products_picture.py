#!/usr/bin/env python3
"""Layout pictures side by side"""

import argparse
import struct
import sys
import zlib

import klayout.lay as lay

GAP = 24
BACKGROUND = 0xFFFFFFFF


def cube(colour):
    """Nearest colour of the 6 x 6 x 6 cube"""
    levels = [round(((colour >> shift) & 0xFF) / 51) * 51 for shift in (16, 8, 0)]
    return (levels[0] << 16) | (levels[1] << 8) | levels[2]


def write_png(canvas, path):
    """Write an indexed PNG, its colours taken to the 6 x 6 x 6 cube where there are more than 256"""
    pixels = [[canvas.pixel(x, y) & 0xFFFFFF for x in range(canvas.width())] for y in range(canvas.height())]
    if len({colour for row in pixels for colour in row}) > 256:
        pixels = [[cube(colour) for colour in row] for row in pixels]
    colours = {}
    rows = []
    for pixel_row in pixels:
        row = bytearray([0])
        for colour in pixel_row:
            row.append(colours.setdefault(colour, len(colours)))
        rows.append(bytes(row))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    palette = b"".join(struct.pack(">BBB", c >> 16, (c >> 8) & 0xFF, c & 0xFF) for c in colours)
    header = struct.pack(">IIBBBBB", canvas.width(), canvas.height(), 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                  + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Put routed layout pictures side by side at one scale.")
    parser.add_argument("--picture", action="append", required=True, metavar="PNG:WIDTH_UM",
                        help="a picture drawn across its die, and the die's width in um")
    parser.add_argument("--scale", type=float, default=1.0, help="size of the widest picture against its own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read each picture and its die width
    pictures = []
    for item in args.picture:
        path, _, width = item.rpartition(":")
        if not path or not width:
            sys.exit(f"products picture: cannot read '{item}', expected PNG:WIDTH_UM")
        try:
            pictures.append((path, lay.PixelBuffer.read_png(path), float(width)))
        except (OSError, RuntimeError, ValueError) as error:
            sys.exit(f"products picture: {item}: {error}")

    # Scale each to the widest die, nearest pixel
    widest = max(width for _, _, width in pictures)
    scaled = []
    for path, picture, width in pictures:
        factor = args.scale * width / widest
        columns = max(1, round(picture.width() * factor))
        rows = max(1, round(picture.height() * factor))
        out = lay.PixelBuffer(columns, rows)
        for y in range(rows):
            source_y = min(picture.height() - 1, int(y / factor))
            for x in range(columns):
                out.set_pixel(x, y, picture.pixel(min(picture.width() - 1, int(x / factor)), source_y))
        scaled.append(out)
        print(f"products picture: {path} at {factor:.3f}, {columns} x {rows} px")

    # Place them in a row, bottoms aligned
    total_width = sum(picture.width() for picture in scaled) + GAP * (len(scaled) - 1)
    total_height = max(picture.height() for picture in scaled)
    canvas = lay.PixelBuffer(total_width, total_height)
    canvas.fill(BACKGROUND)
    left = 0
    for picture in scaled:
        top = total_height - picture.height()
        for y in range(picture.height()):
            for x in range(picture.width()):
                canvas.set_pixel(left + x, top + y, picture.pixel(x, y))
        left += picture.width() + GAP

    write_png(canvas, args.out)
    print(f"products picture: {args.out}, {total_width} x {total_height} px")


if __name__ == "__main__":
    main()
