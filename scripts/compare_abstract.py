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
                    key = (low, high, pin.name)
                    found[edge][pin.name] = min(found[edge].get(pin.name, key), key)
        return {edge: [key[2] for key in sorted(found[edge].values())] for edge in EDGES}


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


def compare(reference, new):
    differences, notes = [], []

    # Outline
    for field, value in reference.outline().items():
        if new.outline()[field] != value:
            differences.append('outline: %s %s in the reference, %s in the new abstract' % (field, value, new.outline()[field]))
    notes.append('outline: ' + ', '.join('%s %s' % item for item in new.outline().items()))

    # Pins present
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
        for layer, rect in sorted(old.geometry() - now.geometry()):
            differences.append('%s %s: rectangle %s missing from the new abstract' % (kind, name, shape_text(layer, rect)))
        for layer, rect in sorted(now.geometry() - old.geometry()):
            differences.append('%s %s: rectangle %s not in the reference' % (kind, name, shape_text(layer, rect)))

    # Supply shapes
    for pin in sorted(new.supply_pins(), key=lambda pin: pin.name):
        by_layer = {}
        for _, layer, _ in pin.shapes:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        same = pin.name in reference.pins and reference.pins[pin.name].geometry() == pin.geometry()
        notes.append('supply %s: %s, %s to the reference' % (
            pin.name, ', '.join('%s on %s' % (count_of(count, 'rectangle'), layer) for layer, count in sorted(by_layer.items())),
            'equal' if same else 'different'))

    # Order along each edge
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

    # Obstructions, judged only by their layers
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

    # Antenna data, listed only and kept in file order, since ANTENNAMODEL holds for the statements after it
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
    return differences, notes, len(changed)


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('files', nargs='+', metavar='FILE', help='REFERENCE NEW, or the LEF with --write-reference')
    parser.add_argument('--write-reference', metavar='OUT', help='write the compared facts of one LEF to OUT')
    parser.add_argument('--source', help='name of the LEF in the written reference (default: its path)')
    parser.add_argument('--expect-sha256', help="the LEF's recorded SHA-256, stated as matched or not in the reference")
    parser.add_argument('--note', action='append', default=[], help='a line for the reference header')
    parser.add_argument('--macro', help='the macro to read when a LEF holds more than one')
    arguments = parser.parse_args()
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
    print('compare-abstract: PASS, outline, %d pins, their shapes, edge order, supply shapes and obstruction layers '
          'as in the reference; antenna data changed on %s' % (len(new.pins), count_of(antenna_changes, 'pin')))
    return 0


if __name__ == '__main__':
    sys.exit(main())
