#!/usr/bin/env python3
"""Spare cells of a gate-level netlist against the layout settings."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gating_share import read_instances  # noqa: E402
import flow_settings  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
TIE_OUTPUT = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def read_settings(paths):
    """Spare settings of the selected product, its own file last."""
    try:
        values = flow_settings.read_settings(paths)
        settings = {name: int(flow_settings.setting(values, name, paths))
                    for name in ("spare_tie_fanout", "spare_strip_columns", "spare_strip_rows", "spare_clusters")}
        for name in ("spare_mix", "spare_units"):
            settings[name] = flow_settings.setting(values, name, paths).split()
    except (flow_settings.SettingsError, ValueError) as error:
        raise SystemExit(f"check_spares: {error}")
    words = settings["spare_mix"]
    if len(words) % 2:
        raise SystemExit("check_spares: spare_mix is not a list of cell and count pairs")
    settings["spare_mix"] = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    return settings


def read_pins(paths):
    """Signal pins of each cell in LEF files, as {cell: {pin: direction}}."""
    pins = defaultdict(dict)
    cell = pin = None
    direction = use = None
    lines = [line for path in paths for line in Path(path).read_text().splitlines()]
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            cell = words[1]
        elif words[0] == "PIN" and cell:
            pin, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[cell][pin] = direction
            pin = None
        elif words[0] == "END" and cell and len(words) > 1 and words[1] == cell:
            cell = None
    return pins


def read_places(path):
    """Place of each component of a DEF, in microns."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise SystemExit(f"check_spares: FAIL {path} has no units or components")
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1), re.M | re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / int(units.group(1)),
                                                     int(match.group(3)) / int(units.group(1)))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--settings", action="append", required=True, help="settings file; the product's own file last")
    parser.add_argument("--lef", required=True, action="append", help="LEF of the cells and macros, once a file")
    parser.add_argument("--synth", required=True, help="synthesized netlist, whose cells the spare share counts against")
    parser.add_argument("--share", type=float, nargs=2, default=(1.0, 2.0), help="least and most share in percent")
    parser.add_argument("--used", action="append", default=[], help="spare cell that an ECO has wired into the design")
    parser.add_argument("--def", dest="def_file", help="placed DEF, for the cluster beside the root gate")
    parser.add_argument("--root-gate", default="u_core_gate.u_cell", help="instance of the root clock gate")
    parser.add_argument("--root-reach", type=float, default=30.0, help="farthest cluster centre from the root gate, um")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pins = read_pins(args.lef)
    print(f"check_spares: reading {args.netlist}")
    instances = read_instances(args.netlist)
    logic_cells = sum(1 for cell, _, _ in read_instances(args.synth) if cell.startswith("sg13g2_"))
    if not instances or not logic_cells:
        raise SystemExit("check_spares: FAIL a netlist could not be read")

    faults = []
    drivers = {}
    loads = defaultdict(list)
    spares = {}
    for cell, name, connections in instances:
        name = name.lstrip("\\")
        if cell not in pins:
            faults.append(f"{name}: cell {cell} is not in the LEF")
            continue
        for pin, net in connections.items():
            if not net:
                continue
            if pins[cell].get(pin) == "OUTPUT":
                drivers[net] = (cell, name)
            else:
                loads[net].append((name, pin))
        if name.startswith("spare_"):
            spares[name] = (cell, connections)

    # Sort the spares by cluster
    clusters = defaultdict(Counter)
    for name, (cell, connections) in spares.items():
        match = SPARE.match(name)
        if not match:
            faults.append(f"{name}: the name does not give cluster, kind and index")
            continue
        if not cell.endswith(match.group(2)):
            faults.append(f"{name}: named as {match.group(2)} but is {cell}")
        clusters[int(match.group(1))][cell] += 1

    # Check each cluster's mix
    least_clusters = settings["spare_strip_columns"] * settings["spare_strip_rows"] + len(settings["spare_units"])
    if len(clusters) < least_clusters:
        faults.append(f"{len(clusters)} clusters, at least {least_clusters} planned")
    if len(clusters) != settings["spare_clusters"]:
        faults.append(f"{len(clusters)} clusters, the product's plan has {settings['spare_clusters']}")
    for cluster, counts in sorted(clusters.items()):
        gates = {cell: count for cell, count in counts.items() if cell not in TIE_OUTPUT}
        if gates != settings["spare_mix"]:
            faults.append(f"cluster {cluster}: {gates} instead of {settings['spare_mix']}")

    # Find the used spares that reach the design, directly or through other used spares
    used = [name for name in args.used if name in spares]
    reaching = set()
    grown = True
    while grown:
        grown = False
        for name in used:
            if name in reaching:
                continue
            cell, connections = spares[name]
            for pin, direction in pins.get(cell, {}).items():
                net = connections.get(pin, "")
                if direction == "OUTPUT" and any(not load[0].startswith("spare_") or load[0] in reaching
                                                 for load in loads.get(net, [])):
                    reaching.add(name)
                    grown = True

    # Check that each used spare drives the design, and list its pins
    for name in args.used:
        if name not in spares:
            faults.append(f"{name}: no such spare cell")
            continue
        cell, connections = spares[name]
        for pin, direction in sorted(pins.get(cell, {}).items()):
            net = connections.get(pin, "")
            if direction == "OUTPUT":
                outside = [load for load in loads.get(net, []) if not load[0].startswith("spare_")]
                chained = [load[0] for load in loads.get(net, []) if load[0] in args.used]
                if name not in reaching:
                    faults.append(f"{name}/{pin}: a used spare that reaches no design pin")
                print(f"check_spares: used {name}/{pin} drives {net}, {len(outside)} design pins"
                      + (f" and the used spares {' '.join(chained)}" if chained else ""))
            else:
                driver = drivers.get(net, ("", "a port"))
                if not net:
                    faults.append(f"{name}/{pin}: input left open")
                print(f"check_spares: used {name}/{pin} on {net}, driven by {driver[1] or 'a port'} ({driver[0] or 'port'})")

    # Check the ties and the open outputs
    for name, (cell, connections) in sorted(spares.items()):
        if name in args.used:
            continue
        for pin, direction in pins.get(cell, {}).items():
            net = connections.get(pin, "")
            if direction == "OUTPUT":
                if cell in TIE_OUTPUT:
                    outside = [load for load in loads.get(net, []) if not load[0].startswith("spare_")]
                    if not net or outside or len(loads.get(net, [])) > settings["spare_tie_fanout"]:
                        faults.append(f"{name}: drives {len(loads.get(net, []))} pins, {len(outside)} outside the spares")
                elif net:
                    faults.append(f"{name}/{pin}: output drives {net}")
                continue
            if not net:
                faults.append(f"{name}/{pin}: input left open")
                continue
            driver = drivers.get(net, ("", ""))
            if pin == "CLK":
                if driver[0] in TIE_OUTPUT:
                    faults.append(f"{name}/{pin}: clock tied, so the flop is unclocked")
                continue
            wanted = "sg13g2_tiehi" if pin == "RESET_B" else "sg13g2_tielo"
            cluster = name.split("_")[1]
            if driver[0] != wanted or not driver[1].startswith(f"spare_{cluster}_"):
                faults.append(f"{name}/{pin}: on {net}, not on a {wanted} of its cluster")

    # Check that a cluster stands beside the root gate
    if args.def_file:
        places = read_places(args.def_file)
        if args.root_gate not in places:
            faults.append(f"{args.root_gate}: not placed in {args.def_file}")
        else:
            root_x, root_y = places[args.root_gate]
            centres = defaultdict(list)
            for name in spares:
                match = SPARE.match(name)
                if match and name in places:
                    centres[int(match.group(1))].append(places[name])
            distances = sorted((abs(sum(x for x, _ in cells) / len(cells) - root_x)
                                + abs(sum(y for _, y in cells) / len(cells) - root_y), cluster)
                               for cluster, cells in centres.items())
            if not distances:
                faults.append(f"no spare cell is placed in {args.def_file}")
            else:
                distance, cluster = distances[0]
                print(f"check_spares: cluster {cluster:02d} stands {distance:.1f} um from the root gate {args.root_gate}"
                      f" at ({root_x:.1f}, {root_y:.1f}) um")
                if distance > args.root_reach:
                    faults.append(f"no cluster within {args.root_reach:g} um of the root gate, the nearest is {distance:.1f} um")

    # Report the count by kind
    kinds = Counter(cell for cell, _ in spares.values())
    gates = sum(count for cell, count in kinds.items() if cell not in TIE_OUTPUT)
    share = 100.0 * gates / logic_cells
    for cell, count in sorted(kinds.items()):
        print(f"check_spares: {count:4d} {cell}")
    print(f"check_spares: {gates} spare cells in {len(clusters)} clusters, {share:.2f}% of {logic_cells} synthesized cells,"
          f" {sum(kinds[cell] for cell in TIE_OUTPUT)} tie cells")
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"spare share {share:.2f}% outside {args.share[0]} to {args.share[1]}%")
    for fault in faults[:40]:
        print(f"check_spares: FAIL {fault}")
    if faults:
        print(f"check_spares: FAIL {len(faults)} faults")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
