#!/usr/bin/env python3
"""Wires and cells of an ECO's DEF against its start."""
import argparse
import collections
import re
import sys

VIA_LAYERS = re.compile(r'^(?:Via(\d)|TopVia(\d))')


def sections(path):
    """Read a DEF's components, nets and special nets as dicts of name to text."""
    text = open(path).read()
    result = {}
    for section in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
        match = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (section, section), text, re.S | re.M)
        if not match:
            raise SystemExit('compare-wires: %s has no %s section' % (path, section))
        entries = {}
        for entry in match.group(1).split(';'):
            entry = ' '.join(entry.split())
            if not entry:
                continue
            name = re.match(r'- (\S+)', entry)
            if not name:
                raise SystemExit('compare-wires: unparsed %s entry in %s: %s' % (section, path, entry[:80]))
            entries[name.group(1)] = entry
        result[section] = entries
    return result


def pieces(entry):
    """Split a net's routing into wire segments and vias, each with its layer."""
    routing = entry.split('+ ROUTED', 1)
    if len(routing) == 1:
        return collections.Counter()
    found = collections.Counter()
    for statement in re.split(r'\bNEW\b', routing[1]):
        statement = re.split(r'\+ (?!ROUTED)', statement)[0].split()
        if not statement:
            continue
        layer = statement[0]
        found[(layer, ' '.join(statement[1:]))] += 1
    return found


def masks(piece):
    """Masks that a routing statement draws on: its metal, and for a via its cut and the metal above."""
    layer, rest = piece
    drawn = {layer}
    for word in rest.split():
        via = VIA_LAYERS.match(word)
        if via:
            if via.group(1):
                level = int(via.group(1))
                drawn |= {'Via%d' % level, 'Metal%d' % level, 'Metal%d' % (level + 1) if level < 5 else 'TopMetal1'}
            else:
                level = int(via.group(2))
                drawn |= {'TopVia%d' % level, 'Metal5' if level == 1 else 'TopMetal1', 'TopMetal%d' % level}
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('start')
    parser.add_argument('final')
    parser.add_argument('--expect-nets', nargs='*', default=None,
                        help='the nets that may change; any other changed net fails')
    parser.add_argument('--held-masks', nargs='*', default=[], help='masks that must not change')
    args = parser.parse_args()

    start = sections(args.start)
    final = sections(args.final)
    faults = []

    # Cells: none added, removed or moved
    for name in sorted(set(start['COMPONENTS']) | set(final['COMPONENTS'])):
        if start['COMPONENTS'].get(name) != final['COMPONENTS'].get(name):
            faults.append('cell %s differs' % name)
    print('compare-wires: %d cells in both, %d differ' % (len(final['COMPONENTS']), len(faults)))

    # Special nets: unchanged
    for name in sorted(set(start['SPECIALNETS']) | set(final['SPECIALNETS'])):
        if start['SPECIALNETS'].get(name) != final['SPECIALNETS'].get(name):
            faults.append('special net %s differs' % name)

    # Nets: list each changed one and the masks it changed
    changed = []
    changed_masks = collections.Counter()
    for name in sorted(set(start['NETS']) | set(final['NETS'])):
        before = start['NETS'].get(name)
        after = final['NETS'].get(name)
        if before == after:
            continue
        old = pieces(before or '')
        new = pieces(after or '')
        drawn = set()
        for piece in (old - new) + (new - old):
            drawn |= masks(piece)
        for mask in drawn:
            changed_masks[mask] += 1
        status = 'new' if before is None else 'removed' if after is None else 'changed'
        changed.append(name)
        print('compare-wires: net %s %s, %d pieces before, %d after, masks %s' % (
            name, status, sum(old.values()), sum(new.values()), ' '.join(sorted(drawn)) or 'none'))
    print('compare-wires: %d of %d nets changed' % (len(changed), len(final['NETS'])))
    print('compare-wires: masks changed: %s' % (' '.join('%s (%d nets)' % item for item in sorted(changed_masks.items())) or 'none'))

    if args.expect_nets is not None:
        for name in changed:
            if name not in args.expect_nets:
                faults.append('net %s changed and is not an ECO net' % name)
    for mask in args.held_masks:
        if changed_masks[mask]:
            faults.append('mask %s changed' % mask)

    for fault in faults:
        print('compare-wires: FAIL: %s' % fault)
    print('compare-wires: %s' % ('FAIL' if faults else 'PASS'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
