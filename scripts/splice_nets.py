#!/usr/bin/env python3
"""Put the wiring of some nets from one DEF into another."""
import argparse
import re
import sys


def net_entries(text, path):
    """Find the NETS section and split it into entries, each with its span."""
    match = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS', text, re.S | re.M)
    if not match:
        raise SystemExit('splice-nets: %s has no NETS section' % path)
    entries = {}
    start = match.start(2)
    for entry in re.finditer(r'\s*- (\S+) .*?;\n', match.group(2), re.S):
        entries[entry.group(1)] = (start + entry.start(), start + entry.end(), entry.group(0))
    if len(entries) != int(match.group(1)):
        raise SystemExit('splice-nets: %s lists %s nets and holds %d' % (path, match.group(1), len(entries)))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base', help='DEF whose cells, nets and other wiring are kept')
    parser.add_argument('routed', help='DEF that holds the routed nets')
    parser.add_argument('output')
    parser.add_argument('--nets', nargs='+', required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    base_entries = net_entries(base, args.base)
    routed_entries = net_entries(routed, args.routed)

    # Replace each net's entry, last first so that the spans stay valid
    replacements = []
    for name in args.nets:
        if name not in base_entries or name not in routed_entries:
            raise SystemExit('splice-nets: net %s is missing from a DEF' % name)
        begin, end, old = base_entries[name]
        new = routed_entries[name][2]
        connections = lambda entry: re.findall(r'\( (\S+) (\S+) \)', entry.split('+')[0])
        if connections(old) != connections(new):
            raise SystemExit('splice-nets: net %s has other pins in the two DEFs' % name)
        if '+ ROUTED' not in new:
            raise SystemExit('splice-nets: net %s is not routed in %s' % (name, args.routed))
        replacements.append((begin, end, new))
    for begin, end, new in sorted(replacements, reverse=True):
        base = base[:begin] + new + base[end:]
    open(args.output, 'w').write(base)
    print('splice-nets: %d nets spliced into %s' % (len(replacements), args.output))
    return 0


if __name__ == '__main__':
    sys.exit(main())
