#!/usr/bin/env python3
"""Abstract LEF against a reference."""
import argparse
import hashlib
import re
import shlex
import sys
from decimal import Decimal, InvalidOperation

FORMAT_LINE = 'format abstract-reference 1'
SUPPLY_USES = ('POWER', 'GROUND')
EDGES = ('west', 'south', 'east', 'north')
READING = {'west': 'south to north', 'east': 'south to north', 'south': 'west to east', 'north': 'west to east'}
DERIVATIVE_OUTLINE = ('ORIGIN', 'SIZE')


class ParseError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = '-'
        self.use = '-'
        self.ports = 0
        self.shapes = set()
        self.antenna = []

    def supply(self):
        return self.use in SUPPLY_USES

    def layers(self):
        return sorted({layer for _, layer, _ in self.shapes})

    def geometry(self):
        return {(layer, rect) for _, layer, rect in self.shapes}


class Abstract:
    def __init__(self, label):
        self.label = label
        self.source = None
        self.sha256 = None
        self.size_bytes = None
        self.name = None
        self.macro_class = '-'
        self.foreign = '-'
        self.origin = (Decimal(0), Decimal(0))
        self.size = None
        self.symmetry = 'none'
        self.pins = {}
        self.obstructions = {}

    def outline(self):
        return {
            'MACRO': self.name,
            'CLASS': self.macro_class,
            'FOREIGN': self.foreign,
            'ORIGIN': ' '.join(text(value) for value in self.origin),
            'SIZE': '%s BY %s' % (text(self.size[0]), text(self.size[1])),
            'SYMMETRY': self.symmetry,
        }

    def signal_pins(self):
        return [pin for pin in self.pins.values() if not pin.supply()]

    def supply_pins(self):
        return [pin for pin in self.pins.values() if pin.supply()]

    def edges(self):
        """Signal pins on each edge of the outline, in order: west and east south to north, south and north west to east."""
        return {edge: [name for name, _ in sorted(spans.items(), key=lambda item: (item[1], item[0]))]
                for edge, spans in self.positions().items()}

    def positions(self):
        """Span of each signal pin along each edge it touches, from its lowest shape there."""
        left, bottom = -self.origin[0], -self.origin[1]
        right, top = left + self.size[0], bottom + self.size[1]
        found = {edge: {} for edge in EDGES}
        for pin in self.signal_pins():
            for _, _, (x1, y1, x2, y2) in pin.shapes:
                touched = []
                if x1 == left:
                    touched.append(('west', y1, y2))
                if x2 == right:
                    touched.append(('east', y1, y2))
                if y1 == bottom:
                    touched.append(('south', x1, x2))
                if y2 == top:
                    touched.append(('north', x1, x2))
                for edge, low, high in touched:
                    found[edge][pin.name] = min(found[edge].get(pin.name, (low, high)), (low, high))
        return found


def count_of(count, noun):
    return '%d %s%s' % (count, noun, '' if count == 1 else 's')


def text(value):
    """A number in microns as it reads, without trailing zeros."""
    value = value.normalize()
    return format(value, 'f') if value != 0 else '0'


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise ParseError('%s: %r is not a number' % (where, word))
    if not value.is_finite():
        raise ParseError('%s: %r is not a number' % (where, word))
    return value


def rectangle(words, where):
    if words[:1] == ['MASK']:
        words = words[2:]
    if len(words) != 4:
        raise ParseError('%s: RECT needs four numbers' % where)
    x1, y1, x2, y2 = (number(word, where) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def statements(path):
    """Statements of a LEF as (line number, words): a statement ends at ';', a block keyword at its name or the line end."""
    arguments_of_block = {'MACRO': 1, 'PIN': 1, 'PORT': 0, 'OBS': 0, 'END': 1}
    pending, start = [], None
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.split('#', 1)[0].replace(';', ' ; ')
            for word in line.split():
                if not pending:
                    start = line_number
                pending.append(word)
                if word == ';' or len(pending) == arguments_of_block.get(pending[0], -1) + 1:
                    yield start, pending
                    pending = []
            if pending and pending[0] in arguments_of_block:
                yield start, pending
                pending = []
    if pending:
        yield start, pending


def read_lef(path, macro_name=None):
    abstract = Abstract(path)
    data = open(path, 'rb').read()
    abstract.sha256 = hashlib.sha256(data).hexdigest()
    abstract.size_bytes = len(data)
    abstract.source = path
    macros = []
    state, pin, layer, closed = 'outside', None, None, False
    for line, words in statements(path):
        where = '%s:%d' % (path, line)
        keyword = words[0]
        ended = words[-1] == ';'
        body = words[1:-1] if ended else words[1:]

        # Outside a macro only MACRO is read
        if state == 'outside':
            if keyword == 'MACRO' and len(body) == 1 and not ended:
                macros.append(body[0])
                if macro_name is None or body[0] == macro_name:
                    if abstract.name is not None:
                        raise ParseError('%s: a second MACRO %s, give --macro' % (where, body[0]))
                    abstract.name = body[0]
                    state = 'macro'
                else:
                    state = 'skipped'
            continue
        if state == 'skipped':
            if keyword == 'END' and body == [macros[-1]]:
                state = 'outside'
            continue

        # Macro statements
        if state == 'macro':
            if keyword == 'CLASS' and ended and body:
                abstract.macro_class = ' '.join(body)
            elif keyword == 'FOREIGN' and ended and body:
                abstract.foreign = ' '.join(body[:1] + [text(number(word, where)) for word in body[1:3]] + body[3:])
            elif keyword == 'ORIGIN' and ended and len(body) == 2:
                abstract.origin = tuple(number(word, where) for word in body)
            elif keyword == 'SIZE' and ended and len(body) == 3 and body[1] == 'BY':
                abstract.size = (number(body[0], where), number(body[2], where))
            elif keyword == 'SYMMETRY' and ended and body:
                abstract.symmetry = ' '.join(sorted(body))
            elif keyword == 'PIN' and not ended and len(body) == 1:
                if body[0] in abstract.pins:
                    raise ParseError('%s: PIN %s given twice' % (where, body[0]))
                pin = abstract.pins[body[0]] = Pin(body[0])
                state = 'pin'
            elif keyword == 'OBS' and not ended and not body:
                state, layer = 'obs', None
            elif keyword == 'END' and not ended and body == [abstract.name]:
                state, closed = 'outside', True
            else:
                raise ParseError('%s: unparsed statement in MACRO %s: %s' % (where, abstract.name, ' '.join(words)))

        # Pin statements
        elif state == 'pin':
            if keyword == 'DIRECTION' and ended and body:
                pin.direction = '_'.join(body)
            elif keyword == 'USE' and ended and len(body) == 1:
                pin.use = body[0]
            elif keyword == 'SHAPE' and ended and len(body) == 1:
                pass
            elif keyword.startswith('ANTENNA') and ended:
                pin.antenna.append(' '.join(words[:-1]))
            elif keyword == 'PORT' and not ended and not body:
                pin.ports += 1
                state, layer = 'port', None
            elif keyword == 'END' and not ended and body == [pin.name]:
                state = 'macro'
            else:
                raise ParseError('%s: unparsed statement in PIN %s: %s' % (where, pin.name, ' '.join(words)))

        # Port and obstruction shapes
        elif state in ('port', 'obs'):
            if keyword == 'LAYER' and ended and body:
                layer = body[0]
            elif keyword == 'RECT' and ended and layer is not None:
                rect = rectangle(body, where)
                if state == 'port':
                    pin.shapes.add((pin.ports, layer, rect))
                else:
                    count, area = abstract.obstructions.get(layer, (0, Decimal(0)))
                    abstract.obstructions[layer] = (count + 1, area + (rect[2] - rect[0]) * (rect[3] - rect[1]))
            elif keyword == 'CLASS' and ended and state == 'port' and len(body) == 1:
                pass
            elif keyword == 'END' and not ended and not body:
                state = 'pin' if state == 'port' else 'macro'
            else:
                raise ParseError('%s: unparsed statement in %s: %s' % (
                    where, 'PIN %s' % pin.name if state == 'port' else 'OBS', ' '.join(words)))

    if abstract.name is None:
        raise ParseError('%s: no MACRO%s' % (path, ' ' + macro_name if macro_name else ''))
    if not closed:
        raise ParseError('%s: MACRO %s has no END' % (path, abstract.name))
    if abstract.size is None:
        raise ParseError('%s: MACRO %s has no SIZE' % (path, abstract.name))
    if not abstract.pins:
        raise ParseError('%s: MACRO %s has no PIN' % (path, abstract.name))
    return abstract


def read_reference(path):
    abstract = Abstract(path)
    stored_edges = {edge: [] for edge in EDGES}
    finished = False
    with open(path) as stream:
        lines = list(enumerate(stream, 1))
    content = [(line, words.split()) for line, words in lines if words.strip() and not words.startswith('#')]
    if not content or ' '.join(content[0][1]) != FORMAT_LINE:
        raise ParseError('%s: no "%s" line' % (path, FORMAT_LINE))
    for line, words in content[1:]:
        where = '%s:%d' % (path, line)
        keyword, body = words[0], words[1:]
        try:
            if keyword == 'source' and len(body) == 1:
                abstract.source = body[0]
            elif keyword == 'source-sha256' and len(body) == 1:
                abstract.sha256 = body[0]
            elif keyword == 'macro' and len(body) == 1:
                abstract.name = body[0]
            elif keyword == 'class' and body:
                abstract.macro_class = ' '.join(body)
            elif keyword == 'foreign' and body:
                abstract.foreign = ' '.join(body)
            elif keyword == 'origin' and len(body) == 2:
                abstract.origin = tuple(number(word, where) for word in body)
            elif keyword == 'size' and len(body) == 2:
                abstract.size = tuple(number(word, where) for word in body)
            elif keyword == 'symmetry' and body:
                abstract.symmetry = ' '.join(body)
            elif keyword == 'pin' and len(body) == 4:
                name, direction, use, ports = body
                if name in abstract.pins:
                    raise ParseError('%s: pin %s given twice' % (where, name))
                pin = abstract.pins[name] = Pin(name)
                pin.direction, pin.use, pin.ports = direction, use, int(ports)
            elif keyword == 'shape' and len(body) == 7:
                abstract.pins[body[0]].shapes.add((int(body[1]), body[2], rectangle(body[3:], where)))
            elif keyword == 'antenna' and len(body) >= 2:
                abstract.pins[body[0]].antenna.append(' '.join(body[1:]))
            elif keyword == 'edge' and len(body) == 3 and body[0] in EDGES:
                if int(body[1]) != len(stored_edges[body[0]]) + 1:
                    raise ParseError('%s: edge %s position %s out of order' % (where, body[0], body[1]))
                stored_edges[body[0]].append(body[2])
            elif keyword == 'obs' and len(body) == 3:
                abstract.obstructions[body[0]] = (int(body[1]), number(body[2], where))
            elif keyword == 'end' and not body:
                finished = True
            else:
                raise ParseError('%s: unparsed line: %s' % (where, ' '.join(words)))
        except (KeyError, ValueError) as error:
            raise ParseError('%s: unparsed line (%s): %s' % (where, error, ' '.join(words)))
    if not finished:
        raise ParseError('%s: no "end" line, the file is cut short' % path)
    if abstract.name is None or abstract.size is None or not abstract.pins:
        raise ParseError('%s: macro, size or pins missing' % path)

    # Check the stored edge order against the shapes
    derived = abstract.edges()
    for edge in EDGES:
        if derived[edge] != stored_edges[edge]:
            raise ParseError('%s: the edge order of %s does not follow from the pin shapes' % (path, edge))
    return abstract


def read(path, macro_name=None):
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith('#'):
                if line.strip() == FORMAT_LINE:
                    return read_reference(path)
                break
    return read_lef(path, macro_name)


def write_reference(abstract, out, header):
    lines = ['# %s' % line for line in header]
    lines += [FORMAT_LINE, 'source %s' % abstract.source, 'source-sha256 %s' % abstract.sha256]

    # Outline
    lines += ['', '# Outline', 'macro %s' % abstract.name, 'class %s' % abstract.macro_class,
              'foreign %s' % abstract.foreign, 'origin %s %s' % tuple(text(value) for value in abstract.origin),
              'size %s %s' % tuple(text(value) for value in abstract.size), 'symmetry %s' % abstract.symmetry]

    # Pins and shapes, supplies first
    for title, pins in (('Supply pins', abstract.supply_pins()), ('Signal pins', abstract.signal_pins())):
        lines += ['', '# %s' % title]
        for pin in sorted(pins, key=lambda pin: pin.name):
            lines.append('pin %s %s %s %d' % (pin.name, pin.direction, pin.use, pin.ports))
            for port, layer, rect in sorted(pin.shapes):
                lines.append('shape %s %d %s %s' % (pin.name, port, layer, ' '.join(text(value) for value in rect)))

    # Edge order
    lines += ['', '# Signal pins along each edge']
    for edge, names in abstract.edges().items():
        lines += ['edge %s %d %s' % (edge, index, name) for index, name in enumerate(names, 1)]

    # Obstructions
    lines += ['', '# Obstructions: rectangles and their summed area in um2']
    for layer, (count, area) in sorted(abstract.obstructions.items()):
        lines.append('obs %s %d %s' % (layer, count, text(area)))

    # Antenna data
    lines += ['', '# Antenna data, listed but not judged']
    for pin in sorted(abstract.pins.values(), key=lambda pin: pin.name):
        lines += ['antenna %s %s' % (pin.name, statement) for statement in pin.antenna]
    lines += ['', 'end']
    with open(out, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')


def shape_text(layer, rect):
    return '%s %s' % (layer, ' '.join(text(value) for value in rect))


def bus_groups(names):
    """Pin names with each run of bus bits written as base[first:last]."""
    buses, singles = {}, []
    for name in names:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    groups = []
    for base, bits in buses.items():
        bits.sort()
        first = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            groups.append('%s[%d]' % (base, first) if first == previous else '%s[%d:%d]' % (base, first, previous))
            if bit is not None:
                first = previous = bit
    return sorted(groups + singles)


def compare_pins(reference, new, differences, notes, shapes=True):
    """Pin names, directions, uses, PORT counts and layers, and with shapes their rectangles; the pins in both."""
    missing = sorted(set(reference.pins) - set(new.pins))
    added = sorted(set(new.pins) - set(reference.pins))
    for name in missing:
        twins = [other for other in added if new.pins[other].geometry() == reference.pins[name].geometry()]
        hint = ' (%s has its shapes)' % ', '.join(twins) if twins else ''
        differences.append('pin %s: missing from the new abstract%s' % (name, hint))
    for name in added:
        differences.append('pin %s: not in the reference' % name)
    common = sorted(set(reference.pins) & set(new.pins))
    notes.append('pins: %d in the reference, %d in the new abstract, %d in both' % (len(reference.pins), len(new.pins), len(common)))

    # Direction, use and shapes of each pin
    for name in common:
        old, now = reference.pins[name], new.pins[name]
        kind = 'supply' if old.supply() else 'pin'
        for field in ('direction', 'use', 'ports'):
            if getattr(old, field) != getattr(now, field):
                differences.append('%s %s: %s %s in the reference, %s in the new abstract' % (
                    kind, name, field.upper() if field != 'ports' else 'PORT count', getattr(old, field), getattr(now, field)))
        if old.layers() != now.layers():
            differences.append('%s %s: layers %s in the reference, %s in the new abstract' % (
                kind, name, ' '.join(old.layers()) or 'none', ' '.join(now.layers()) or 'none'))
        if not shapes:
            continue
        for layer, rect in sorted(old.geometry() - now.geometry()):
            differences.append('%s %s: rectangle %s missing from the new abstract' % (kind, name, shape_text(layer, rect)))
        for layer, rect in sorted(now.geometry() - old.geometry()):
            differences.append('%s %s: rectangle %s not in the reference' % (kind, name, shape_text(layer, rect)))
    return common


def compare_edge_order(reference, new, differences, notes):
    old_edges, new_edges = reference.edges(), new.edges()
    for edge in EDGES:
        old_order, new_order = old_edges[edge], new_edges[edge]
        if not old_order and not new_order:
            continue
        if len(old_order) != len(new_order):
            differences.append('edge %s: %d signal pins in the reference, %d in the new abstract' % (edge, len(old_order), len(new_order)))
        for index, (old_name, new_name) in enumerate(zip(old_order, new_order), 1):
            if old_name != new_name:
                differences.append('edge %s: position %d holds %s in the reference, %s in the new abstract' % (edge, index, old_name, new_name))
        notes.append('edge %s: %s, order %s' % (
            edge, count_of(len(new_order), 'signal pin'), 'equal' if old_order == new_order else 'different'))


def compare_obstructions(reference, new, differences, notes):
    """Obstructions, judged only by their layers."""
    for layer in sorted(set(reference.obstructions) | set(new.obstructions)):
        if layer not in new.obstructions:
            differences.append('obstructions: layer %s missing from the new abstract' % layer)
        elif layer not in reference.obstructions:
            differences.append('obstructions: layer %s not in the reference' % layer)
        else:
            (old_count, old_area), (new_count, new_area) = reference.obstructions[layer], new.obstructions[layer]
            if (old_count, old_area) == (new_count, new_area):
                notes.append('obstructions %s: %s, %s um2, as in the reference' % (layer, count_of(new_count, 'rectangle'), text(new_area)))
            else:
                notes.append('obstructions %s: %s, %s um2, against %d and %s um2 in the reference (not judged)' % (
                    layer, count_of(new_count, 'rectangle'), text(new_area), old_count, text(old_area)))


def compare_antenna(reference, new, common, notes):
    """Antenna data, listed only and kept in file order, since ANTENNAMODEL holds for the statements after it."""
    changed = [name for name in common if reference.pins[name].antenna != new.pins[name].antenna]
    unchanged = [name for name in common if name not in changed]
    notes.append('antenna: changed on %s, unchanged on %d (not judged)' % (count_of(len(changed), 'pin'), len(unchanged)))
    for name in changed:
        old, now = reference.pins[name].antenna, new.pins[name].antenna
        lines = ['-' + statement for statement in old if statement not in now]
        lines += ['+' + statement for statement in now if statement not in old]
        notes.append('antenna changed %s: %s' % (name, '; '.join(lines) or 'the same statements in another order'))
    if unchanged:
        notes.append('antenna unchanged: %s' % ' '.join(bus_groups(unchanged)))
    return len(changed)


def compare(reference, new):
    differences, notes = [], []

    # Outline
    for field, value in reference.outline().items():
        if new.outline()[field] != value:
            differences.append('outline: %s %s in the reference, %s in the new abstract' % (field, value, new.outline()[field]))
    notes.append('outline: ' + ', '.join('%s %s' % item for item in new.outline().items()))

    common = compare_pins(reference, new, differences, notes)

    # Supply shapes
    for pin in sorted(new.supply_pins(), key=lambda pin: pin.name):
        by_layer = {}
        for _, layer, _ in pin.shapes:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        same = pin.name in reference.pins and reference.pins[pin.name].geometry() == pin.geometry()
        notes.append('supply %s: %s, %s to the reference' % (
            pin.name, ', '.join('%s on %s' % (count_of(count, 'rectangle'), layer) for layer, count in sorted(by_layer.items())),
            'equal' if same else 'different'))

    compare_edge_order(reference, new, differences, notes)
    compare_obstructions(reference, new, differences, notes)
    return differences, notes, compare_antenna(reference, new, common, notes)


def span_text(values):
    low, high = min(values), max(values)
    return '%s um' % text(low) if low == high else '%s to %s um' % (text(low), text(high))


def signed(value):
    return ('+' if value > 0 else '') + text(value)


def stripes_text(pin):
    """Supply rectangles that lie in no other of their layer, as stripes with their count, width and pitch."""
    by_layer = {}
    for _, layer, rect in pin.shapes:
        by_layer.setdefault(layer, set()).add(rect)
    parts = []
    for layer, rects in sorted(by_layer.items()):
        outer = [rect for rect in sorted(rects) if not any(
            other != rect and other[0] <= rect[0] and other[1] <= rect[1] and rect[2] <= other[2] and rect[3] <= other[3]
            for other in rects)]
        vertical = [rect for rect in outer if rect[3] - rect[1] >= rect[2] - rect[0]]
        horizontal = [rect for rect in outer if rect[3] - rect[1] < rect[2] - rect[0]]
        for group, kind, axis in ((vertical, 'vertical', 0), (horizontal, 'horizontal', 1)):
            if not group:
                continue
            starts = sorted(rect[axis] for rect in group)
            words = '%s on %s, %s wide and %s long' % (
                count_of(len(group), kind + ' stripe'), layer, span_text([rect[axis + 2] - rect[axis] for rect in group]),
                span_text([rect[3 - axis] - rect[1 - axis] for rect in group]))
            if len(starts) > 1:
                words += ', pitch %s' % span_text([high - low for low, high in zip(starts, starts[1:])])
            parts.append('%s, first at %s = %s um' % (words, 'xy'[axis], text(starts[0])))
    return ', '.join(parts) or 'no shapes'


def row_text(spans, axis):
    lows = sorted(low for low, _ in spans.values())
    words = '%s from %s = %s to %s um' % (count_of(len(lows), 'pin'), axis, text(lows[0]), text(lows[-1]))
    if len(lows) > 1:
        words += ', pitch %s' % span_text([high - low for low, high in zip(lows, lows[1:])])
    return words


def sizes(pin):
    return sorted((layer, rect[2] - rect[0], rect[3] - rect[1]) for _, layer, rect in pin.shapes)


def sizes_text(pin):
    return ', '.join('%s %s x %s um' % (layer, text(width), text(height)) for layer, width, height in sizes(pin))


def compare_derivative(reference, new):
    """Like compare, but the outline's size and origin, the pin positions and the supply shapes are listed, not judged."""
    differences, notes, details = [], [], []

    # Judge the outline but its size and origin
    old_outline, new_outline = reference.outline(), new.outline()
    for field, value in old_outline.items():
        if field not in DERIVATIVE_OUTLINE:
            if new_outline[field] != value:
                differences.append('outline: %s %s in the reference, %s in the new abstract' % (field, value, new_outline[field]))
        elif new_outline[field] != value:
            notes.append('outline: %s %s in the reference, %s in the new abstract (listed, not judged)' % (field, value, new_outline[field]))
        else:
            notes.append('outline: %s %s, as in the reference' % (field, value))

    common = compare_pins(reference, new, differences, notes, shapes=False)
    signals = [name for name in common if not reference.pins[name].supply() and not new.pins[name].supply()]

    # Judge the edges of each signal pin
    old_spans, new_spans = reference.positions(), new.positions()
    for name in signals:
        before = [edge for edge in EDGES if name in old_spans[edge]]
        after = [edge for edge in EDGES if name in new_spans[edge]]
        if before != after:
            differences.append('pin %s: edge %s in the reference, %s in the new abstract' % (
                name, ' '.join(before) or 'none', ' '.join(after) or 'none'))

    # List the supply stripes
    for name in common:
        if name in signals:
            continue
        before, after = stripes_text(reference.pins[name]), stripes_text(new.pins[name])
        if before == after:
            notes.append('supply %s: %s, as in the reference' % (name, after))
        else:
            notes.append('supply %s in the reference: %s' % (name, before))
            notes.append('supply %s in the new abstract: %s (listed, not judged)' % (name, after))

    compare_edge_order(reference, new, differences, notes)

    # List the positions along each edge
    moved = 0
    old_edges = reference.edges()
    for edge in EDGES:
        before, after = old_spans[edge], new_spans[edge]
        names = [name for name in old_edges[edge] if name in after]
        if not names:
            continue
        axis = 'y' if edge in ('west', 'east') else 'x'
        shifts = {name: after[name][0] - before[name][0] for name in names}
        shifted = [shift for shift in shifts.values() if shift]
        moved += len(shifted)
        notes.append('positions %s: %d of %s moved%s (listed, not judged)' % (
            edge, len(shifted), count_of(len(names), 'pin'), ', by %s' % span_text(shifted) if shifted else ''))
        if row_text(before, axis) == row_text(after, axis):
            notes.append('positions %s: %s, as in the reference' % (edge, row_text(after, axis)))
        else:
            notes.append('positions %s in the reference: %s' % (edge, row_text(before, axis)))
            notes.append('positions %s in the new abstract: %s' % (edge, row_text(after, axis)))
        details += ['moved %s %s: %s = %s to %s um (%s um)' % (
            edge, name, axis, text(before[name][0]), text(after[name][0]), signed(shifts[name])) for name in names if shifts[name]]

    # List the signal pins with other rectangle sizes
    resized = [name for name in signals if sizes(reference.pins[name]) != sizes(new.pins[name])]
    notes.append('pin rectangles: %d of %s resized (listed, not judged)' % (len(resized), count_of(len(signals), 'signal pin')))
    details += ['resized %s: %s in the reference, %s in the new abstract' % (
        name, sizes_text(reference.pins[name]), sizes_text(new.pins[name])) for name in resized]

    compare_obstructions(reference, new, differences, notes)
    antenna_changes = compare_antenna(reference, new, common, notes)
    return differences, notes + details, antenna_changes, moved


def read_pin_order(path):
    order = {edge: [] for edge in EDGES}
    seen = set()
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if len(words) != 2 or words[0] not in EDGES:
                raise ParseError('%s:%d: unparsed line: %s' % (path, line_number, line.strip()))
            if words[1] in seen:
                raise ParseError('%s:%d: pin %s given twice' % (path, line_number, words[1]))
            seen.add(words[1])
            order[words[0]].append(words[1])
    if not seen:
        raise ParseError('%s: no pins' % path)
    return order


def check_pin_order(order, abstract):
    differences, notes = [], []
    found = abstract.edges()
    for edge in EDGES:
        wanted, placed = order[edge], found[edge]
        if not wanted and not placed:
            continue

        # Find the pins on another edge or none
        for name in wanted:
            if name not in abstract.pins:
                differences.append('pin %s: in the order of the %s edge, missing from the LEF' % (name, edge))
            elif name not in placed:
                differences.append('pin %s: in the order of the %s edge, not on it in the LEF' % (name, edge))
        for name in placed:
            if name not in wanted:
                differences.append('pin %s: on the %s edge in the LEF, not in its order' % (name, edge))

        # Compare the order of the pins found on their edge
        ordered = [name for name in wanted if name in placed]
        read = [name for name in placed if name in wanted]
        for index, (name, expected) in enumerate(zip(read, ordered), 1):
            if name != expected:
                differences.append('edge %s: position %d holds %s, the order gives %s' % (edge, index, name, expected))
        notes.append('edge %s: %s read %s, %s' % (
            edge, count_of(len(placed), 'signal pin'), READING[edge], 'in order' if placed == wanted else 'out of order'))

    # Find the signal pins on no edge
    on_edges = {name for names in found.values() for name in names}
    for name in sorted(pin.name for pin in abstract.signal_pins() if pin.name not in on_edges):
        differences.append('pin %s: on no edge of the outline' % name)
    return differences, notes


def describe(abstract):
    if abstract.size_bytes is not None:
        return '%s (LEF, %s bytes, SHA-256 %s)' % (abstract.label, format(abstract.size_bytes, ','), abstract.sha256)
    return '%s (reference of %s, SHA-256 %s)' % (abstract.label, abstract.source, abstract.sha256)


def generate(arguments):
    print('compare-abstract: reading %s' % arguments.files[0])
    abstract = read_lef(arguments.files[0], arguments.macro)
    source = arguments.source or arguments.files[0]
    abstract.source = source

    # Rebuild the command with the LEF under its source name
    command = ['python3', 'scripts/compare_abstract.py', '--write-reference', arguments.write_reference]
    if arguments.macro:
        command += ['--macro', arguments.macro]
    if arguments.expect_sha256:
        command += ['--expect-sha256', arguments.expect_sha256]
    for note in arguments.note:
        command += ['--note', note]
    command.append(source)

    header = ['Abstract of %s for scripts/compare_abstract.py, generated from its LEF: do not edit by hand.' % abstract.name,
              'Command: %s' % shlex.join(command),
              'LEF: %s, %s bytes, SHA-256 %s' % (source, format(abstract.size_bytes, ','), abstract.sha256)]
    if arguments.expect_sha256:
        if arguments.expect_sha256.lower() == abstract.sha256:
            header.append('The SHA-256 matches the expected one.')
        else:
            header.append('WARNING: the SHA-256 differs from the expected %s.' % arguments.expect_sha256)
            print('compare-abstract: WARNING: SHA-256 %s, expected %s' % (abstract.sha256, arguments.expect_sha256))
    header += arguments.note
    write_reference(abstract, arguments.write_reference, header)

    # Read the file back to prove it complete
    again = read_reference(arguments.write_reference)
    differences, _, antenna_changes = compare(abstract, again)
    if differences or antenna_changes:
        raise ParseError('%s does not read back as its LEF' % arguments.write_reference)
    print('compare-abstract: wrote %s, %d pins, %d obstruction layers, from SHA-256 %s' % (
        arguments.write_reference, len(abstract.pins), len(abstract.obstructions), abstract.sha256))
    return 0


def check_order(arguments):
    try:
        print('pin-order: order %s' % arguments.pin_order)
        order = read_pin_order(arguments.pin_order)
        print('pin-order: LEF %s' % arguments.files[0])
        abstract = read(arguments.files[0], arguments.macro)
        print('pin-order: LEF is %s' % describe(abstract))
    except (OSError, ParseError) as error:
        print('pin-order: ERROR %s' % error)
        return 2
    differences, notes = check_pin_order(order, abstract)
    for note in notes:
        print(note)
    for difference in differences:
        print('DIFF %s' % difference)
    if differences:
        print('pin-order: FAIL, %s from %s' % (count_of(len(differences), 'difference'), arguments.pin_order))
        return 1
    print('pin-order: PASS, %d signal pins along each edge in the order of %s' % (
        sum(len(names) for names in order.values()), arguments.pin_order))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('files', nargs='+', metavar='FILE',
                        help='REFERENCE NEW, or one LEF with --write-reference or --pin-order')
    parser.add_argument('--write-reference', metavar='OUT', help='write the compared facts of one LEF to OUT')
    parser.add_argument('--source', help='name of the LEF in the written reference (default: its path)')
    parser.add_argument('--expect-sha256', help="the LEF's recorded SHA-256, stated as matched or not in the reference")
    parser.add_argument('--note', action='append', default=[], help='a line for the reference header')
    parser.add_argument('--macro', help='the macro to read when a LEF holds more than one')
    parser.add_argument('--derivative', action='store_true',
                        help='NEW has its own outline: list its size, origin, pin positions and supply shapes, judge the rest')
    parser.add_argument('--pin-order', metavar='ORDER', help='check the signal pins of one LEF along each edge against ORDER')
    arguments = parser.parse_args()
    if sum(map(bool, (arguments.write_reference, arguments.derivative, arguments.pin_order))) > 1:
        parser.error('--write-reference, --derivative and --pin-order exclude each other')
    if arguments.pin_order:
        if len(arguments.files) != 1:
            parser.error('--pin-order takes one LEF')
        return check_order(arguments)
    try:
        if arguments.write_reference:
            if len(arguments.files) != 1:
                parser.error('--write-reference takes one LEF')
            return generate(arguments)
        if len(arguments.files) != 2:
            parser.error('give a reference and a new LEF')

        # Read both sides
        print('compare-abstract: reference %s' % arguments.files[0])
        reference = read(arguments.files[0], arguments.macro)
        print('compare-abstract: new %s' % arguments.files[1])
        new = read(arguments.files[1], arguments.macro)
        print('compare-abstract: reference is %s' % describe(reference))
        print('compare-abstract: new is %s' % describe(new))

        # Compare
        if arguments.derivative:
            differences, notes, antenna_changes, moved = compare_derivative(reference, new)
        else:
            differences, notes, antenna_changes = compare(reference, new)
    except (OSError, ParseError) as error:
        print('compare-abstract: ERROR %s' % error)
        return 2
    for note in notes:
        print(note)
    for difference in differences:
        print('DIFF %s' % difference)
    if differences:
        print('compare-abstract: FAIL, %s from the reference' % count_of(len(differences), 'difference'))
        return 1
    if arguments.derivative:
        size = reference.outline()['SIZE'], new.outline()['SIZE']
        print('compare-abstract: PASS, %d pins with their directions, uses, layers, edges and order as in the reference; '
              'listed, not judged: size %s, %s moved, antenna data changed on %s' % (
                  len(new.pins), 'as in the reference' if size[0] == size[1] else '%s, was %s' % (size[1], size[0]),
                  count_of(moved, 'signal pin'), count_of(antenna_changes, 'pin')))
        return 0
    print('compare-abstract: PASS, outline, %d pins, their shapes, edge order, supply shapes and obstruction layers '
          'as in the reference; antenna data changed on %s' % (len(new.pins), count_of(antenna_changes, 'pin')))
    return 0


if __name__ == '__main__':
    sys.exit(main())
