#!/usr/bin/env python3
"""Supply feed points under the chip's TopMetal2 straps."""

import argparse
import os
import re
import sys
from pathlib import Path

STRIPE_LAYER = "TopMetal1"
MIN_WIDTH = 2.0
MIN_SPACE = 2.0
NETS = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTE_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW)\s+")


def fail(message):
    print(f"strap_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Units, die box in um, and the vertical stripes of each supply net as {net: [(x, width, low, high)]} in um."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^\s*SPECIALNETS\s+\d+\s*;(.*?)^\s*END\s+SPECIALNETS", text, re.M | re.S)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not section:
        fail(f"{path} has no SPECIALNETS section")
    scale = int(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())

    stripes = {net: [] for net in NETS}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name.group(1) not in stripes:
            continue
        for route in ROUTE_START.split(statement)[1:]:
            words = route.split()
            if len(words) < 2 or words[0] != STRIPE_LAYER or not words[1].isdigit():
                continue
            points = POINT.findall(route)
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
            width = int(words[1]) / scale
            if x1 == x2 and y1 != y2 and width > 0:
                low, high = sorted((int(y1) / scale, int(y2) / scale))
                stripes[name.group(1)].append((int(x1) / scale, width, low, high))
    return box, stripes


def strap_centres(box, pitch, width, offset):
    """Centre lines of one net's straps from the die's south edge, each wholly inside the die."""
    centres = []
    y = box[1] + offset
    while y + width / 2 <= box[3] + 1e-9:
        if y - width / 2 >= box[1] - 1e-9:
            centres.append(round(y, 3))
        y += pitch
    return centres


def crossings(stripes, centres, width):
    """Points where a strap crosses a stripe over the strap's whole width, west to east within each strap."""
    points = set()
    for y in centres:
        for x, _, low, high in stripes:
            if low <= y - width / 2 and y + width / 2 <= high:
                points.add((y, x))
    return [(x, y) for y, x in sorted(points)]


def parse_offsets(entries):
    offsets = {}
    for entry in entries:
        net, _, value = entry.partition("=")
        try:
            offsets[net] = float(value)
        except ValueError:
            fail(f"--offset {entry} is not NET=um")
    if sorted(offsets) != sorted(NETS):
        fail(f"--offset must give exactly {' and '.join(NETS)}, got {', '.join(sorted(offsets)) or 'none'}")
    return offsets


def command_line(args):
    words = ["scripts/strap_sources.py", args.def_file, "--pitch", f"{args.pitch:g}", "--width", f"{args.width:g}"]
    for entry in args.offset:
        words += ["--offset", entry]
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="final DEF of the block")
    parser.add_argument("--pitch", type=float, required=True, help="strap pitch of each net, um")
    parser.add_argument("--width", type=float, required=True, help="strap width, um")
    parser.add_argument("--offset", action="append", default=[], metavar="NET=UM",
                        help="centre of the net's first strap above the die's south edge, um; once for VDD and once for VSS")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    # Check the straps against the TopMetal2 rules
    offsets = parse_offsets(args.offset)
    if args.width < MIN_WIDTH:
        fail(f"strap width {args.width:g} um is under the TopMetal2 minimum of {MIN_WIDTH:g} um")
    gap = abs(offsets["VDD"] - offsets["VSS"]) % args.pitch
    gap = min(gap, args.pitch - gap) - args.width
    if gap < MIN_SPACE:
        fail(f"VDD and VSS straps are {gap:g} um apart, under the TopMetal2 minimum space of {MIN_SPACE:g} um")

    # Find the stripes and their crossings
    box, stripes = read_def(args.def_file)
    print(f"strap_sources: {args.def_file}, die {box[2] - box[0]:g} x {box[3] - box[1]:g} um")
    sources = {}
    for net in NETS:
        if not stripes[net]:
            fail(f"{net} has no vertical {STRIPE_LAYER} stripe in the DEF's special nets")
        centres = strap_centres(box, args.pitch, args.width, offsets[net])
        if not centres:
            fail(f"no {net} strap fits in the die at offset {offsets[net]:g} um")
        sources[net] = crossings(stripes[net], centres, args.width)
        if not sources[net]:
            fail(f"no {net} strap crosses a {net} stripe over its whole width")
        columns = sorted({x for x, _ in sources[net]})
        print(f"strap_sources: {net}: {len(stripes[net])} stripes at x {columns[0]:g} to {columns[-1]:g} um, "
              f"{len(centres)} straps at y {centres[0]:g} to {centres[-1]:g} um, {len(sources[net])} crossings")

    # Write the sources
    lines = [f"# Generated by scripts/strap_sources.py; regenerate it, never edit it: {command_line(args)}",
             f"# {args.pitch:g} um pitch, {args.width:g} um wide TopMetal2 straps, fed where they cross the block's "
             f"{STRIPE_LAYER} stripes", "", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'    ["{STRIPE_LAYER}", {x:.3f}, {y:.3f}],' for x, y in sources[net]]
        lines.append("]")
    out = Path(args.out)
    temporary = out.with_name(out.name + ".new")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, out)
    print(f"strap_sources: {out}, {sum(map(len, sources.values()))} points")


if __name__ == "__main__":
    main()
