#!/usr/bin/env python3
"""Picture of an ECO's nets over the cells and wires around them, as a PNG."""
import argparse
import re
import struct
import sys
import zlib

NET_COLOURS = [(220, 30, 30), (30, 120, 230), (0, 160, 60), (230, 130, 0), (150, 40, 200), (0, 170, 170)]
LAYER_GREYS = {'Metal1': 200, 'Metal2': 185, 'Metal3': 170, 'Metal4': 155, 'Metal5': 140}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    cells = []
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        raise SystemExit('eco-picture: no COMPONENTS in %s' % path)
    for entry in section.group(1).split(';'):
        match = re.search(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', entry, re.S)
        if match:
            cells.append((match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units,
                          match.group(5)))
    nets = {}
    section = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.S | re.M)
    if not section:
        raise SystemExit('eco-picture: no NETS in %s' % path)
    for entry in section.group(1).split(';'):
        name = re.match(r'\s*- (\S+)', entry)
        if not name or '+ ROUTED' not in entry:
            continue
        pieces = []
        for statement in re.split(r'\bNEW\b', entry.split('+ ROUTED', 1)[1]):
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', statement)
            last = None
            path = []
            for x, y in points:
                if x.startswith('RECT'):
                    break
                x = last[0] if x == '*' else int(x) / units
                y = last[1] if y == '*' else int(y) / units
                path.append((x, y))
                last = (x, y)
            via = re.search(r'\) (Via\S*|TopVia\S*)', statement)
            pieces.append((layer, path, bool(via)))
        nets[name.group(1)] = pieces
    return cells, nets


class Canvas:
    def __init__(self, area, width):
        self.x0, self.y0, self.x1, self.y1 = area
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = int((self.y1 - self.y0) * self.scale)
        self.pixels = bytearray([255, 255, 255] * self.width * self.height)

    def box(self, x0, y0, x1, y1, colour, grow=0):
        left = int((min(x0, x1) - self.x0) * self.scale) - grow
        right = int((max(x0, x1) - self.x0) * self.scale) + grow
        top = int((self.y1 - max(y0, y1)) * self.scale) - grow
        bottom = int((self.y1 - min(y0, y1)) * self.scale) + grow
        left, right = max(left, 0), min(right, self.width - 1)
        top, bottom = max(top, 0), min(bottom, self.height - 1)
        if right < left or bottom < top:
            return
        for row in range(top, bottom + 1):
            start = (row * self.width + left) * 3
            self.pixels[start:start + (right - left + 1) * 3] = bytes(colour) * (right - left + 1)

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            self.box(*edge, colour, grow=thickness)

    def png(self, path):
        rows = b''.join(b'\x00' + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                        for row in range(self.height))

        def chunk(kind, data):
            return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
        with open(path, 'wb') as file:
            file.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0))
                       + chunk(b'IDAT', zlib.compress(rows, 9)) + chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--nets', required=True, help='file with the ECO nets, one a line')
    parser.add_argument('--cells', nargs='*', default=[], help='cells to frame')
    parser.add_argument('--area', nargs=4, type=float, metavar=('X0', 'Y0', 'X1', 'Y1'),
                        help='area in um; by default the ECO nets and the framed cells with a margin round them')
    parser.add_argument('--margin', type=float, default=30.0, help='margin of the default area in um')
    parser.add_argument('--width', type=int, default=900)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    cells, nets = read_def(args.def_file)
    marked = [line.strip() for line in open(args.nets) if line.strip()]
    missing = [name for name in marked if name not in nets] + [name for name in args.cells if name not in {c[0] for c in cells}]
    if missing:
        raise SystemExit('eco-picture: not in the layout: %s' % ' '.join(missing))

    # Take the area round the ECO's wires and framed cells unless one is given
    area = args.area
    if area is None:
        points = [point for name in marked for _, path, _ in nets[name] for point in path]
        points += [(x, y) for name, _, x, y, _ in cells if name in args.cells]
        if not points:
            raise SystemExit('eco-picture: the ECO nets have no wires')
        area = (min(x for x, _ in points) - args.margin, min(y for _, y in points) - args.margin,
                max(x for x, _ in points) + args.margin, max(y for _, y in points) + args.margin)
    canvas = Canvas(area, args.width)

    # Cells, then other wires in greys, then the ECO's nets in colour, then frames round the named cells
    for name, master, x, y, orient in cells:
        if master.startswith('sg13g2_fill') or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        canvas.box(x, y, x + width, y + height, (236, 236, 236))
    for name, pieces in nets.items():
        if name in marked:
            continue
        for layer, path, _ in pieces:
            grey = LAYER_GREYS.get(layer, 130)
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                canvas.box(ax, ay, bx, by, (grey, grey, grey + 20))
    for index, name in enumerate(marked):
        colour = NET_COLOURS[index % len(NET_COLOURS)]
        for layer, path, via in nets[name]:
            for (ax, ay), (bx, by) in zip(path, path[1:]):
                canvas.box(ax, ay, bx, by, colour, grow=1)
            if via and path:
                canvas.box(path[-1][0], path[-1][1], path[-1][0], path[-1][1], colour, grow=2)
        print('eco-picture: %s in %s' % (name, 'rgb(%d, %d, %d)' % colour))
    for name, master, x, y, orient in cells:
        if name in args.cells:
            width, height = sizes[master]
            canvas.outline(x - 1, y - 1, x + width + 1, y + height + 1, (0, 0, 0), thickness=1)
    canvas.png(args.png)
    print('eco-picture: %s, %d x %d pixels, %.2f um a pixel' % (args.png, canvas.width, canvas.height, 1 / canvas.scale))
    return 0


if __name__ == '__main__':
    sys.exit(main())
