#!/usr/bin/env python3
"""Floorplan and scan check of the placed aracari_lzc layout"""
import argparse
import glob
import os
import re
import sys

import flow_settings

ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
IGNORED_CELLS = ("sg13g2_fill", "sg13g2_decap")


def read_settings(paths):
    """The flow settings that the checks need, the selected product's file last."""
    try:
        values = flow_settings.read_settings(paths)
        settings = {name: flow_settings.setting(values, name, paths)
                    for name in ("die_width", "target_utilization", "utilization_tolerance", "scan_chain_count",
                                 "signal_layers", "west_pin_layer", "south_pin_layer")}
        settings["hclk_chains"] = {int(word) for word in flow_settings.setting(values, "scan_hclk_chains", paths).split()}
        column = flow_settings.setting(values, "macro_column", paths)
    except (flow_settings.SettingsError, ValueError) as error:
        raise SystemExit(f"check_floorplan: {error}")
    settings["column"] = [line.strip(" {}").split() for line in column.strip().splitlines()]
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    """Die, rows, components, pins and blockages of a DEF file, in microns."""
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    layout = {"units": units}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = [float(value) / units for value in die.groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    layout["rows"] = [[float(x) / units, float(y) / units, int(count), int(lines), float(step) / units, float(rise) / units]
                      for x, y, count, lines, step, rise in rows]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    layout["components"] = []
    for entry in (components.group(1).split(";\n") if components else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            layout["components"].append((name, master, status, float(x) / units, float(y) / units, orientation))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            layout["components"].append((entry.split()[1], entry.split()[2], "UNPLACED", 0.0, 0.0, "N"))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    layout["pins"] = {}
    for entry in (pins.group(1).split(";\n") if pins else []):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and "USE POWER" not in entry and "USE GROUND" not in entry:
            layout["pins"][name.group(1)] = (layer.group(1) if layer else None,
                                             float(place.group(1)) / units if place else None,
                                             float(place.group(2)) / units if place else None)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    layout["blockages"] = re.findall(r"- PLACEMENT([^;]*);", blockages.group(1)) if blockages else []
    return layout


def read_pin_order(path):
    order = {"west": [], "south": []}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        edge, port = line.split()
        order[edge].append(port)
    return order


def read_chains(path):
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        chain, clock, _position, _instance = line.rstrip("\n").split("\t")
        chains.setdefault(int(chain), set()).add(clock)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings file; the selected product's own file comes last and overrides")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files with the cell sizes; default the kit's")
    arguments = parser.parse_args()

    faults = []

    def check(condition, text):
        if not condition:
            faults.append(text)
            print(f"check_floorplan: FAIL {text}")
        return condition

    settings = read_settings(arguments.settings)
    lefs = arguments.lef
    if not lefs:
        lefs = [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
        lefs += glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef"))
    sizes = read_lef_sizes(lefs)
    layout = read_def(arguments.def_file)
    print(f"check_floorplan: {arguments.def_file}: {len(layout['components'])} components, {len(layout['pins'])} pins")

    # Core and utilization
    rows = layout["rows"]
    check(rows, "the layout has no rows")
    if not rows:
        return report(faults)
    site_width = rows[0][4]
    row_height = sizes.get("sg13g2_inv_1", (0.48, 3.78))[1]
    core = [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = layout["die"]
    die_width = float(settings["die_width"])
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"check_floorplan: die {width:.2f} x {height:.2f} um, {width * height:.0f} um2")
    check(abs(width - die_width) < 0.01, f"die width {width:.2f} um, the settings give {die_width:.2f} um")
    check(abs(height - 1.5 * width) < 0.01, f"die {width:.2f} x {height:.2f} um is not 3:2")
    cell_area = macro_area = 0.0
    macros = []
    for name, master, status, x, y, orientation in layout["components"]:
        check(status != "UNPLACED", f"{name} is not placed")
        if master.startswith(IGNORED_CELLS):
            continue
        if master not in sizes:
            check(False, f"no size for {master} in the LEF files")
            continue
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
            macros.append((name, master, x, y, width, height, orientation))
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print(f"check_floorplan: utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    check(abs(utilization - target) <= tolerance,
          f"utilization {100 * utilization:.1f}% is not within {100 * tolerance:.0f} points of {100 * target:.0f}%")

    # Macro column on the east edge, south to north in the settings' order
    column = settings["column"]
    check(len(macros) == len(column), f"{len(macros)} macros, {len(column)} in the column")
    placed = sorted(macros, key=lambda macro: macro[3])
    previous_top = None
    for (name, master, x, y, width, height, orientation), entry in zip(placed, column):
        label, pattern, expected_master, expected_orientation = entry[:4]
        turned = ORIENTATIONS.get(orientation, orientation)
        check(turned in ("R0", "MX"), f"{name} is turned {turned}; only R0 and MX are allowed")
        check(re.fullmatch(pattern.replace("*", ".*"), name) is not None, f"{name} stands where {label} ({pattern}) belongs")
        check(master == expected_master, f"{name} is a {master}, {label} is a {expected_master}")
        check(turned == expected_orientation, f"{name} is turned {turned}, {label} wants {expected_orientation}")
        check(abs(x + width - core[2]) < 0.01, f"{name} ends at x {x + width:.2f}, not on the core's east edge {core[2]:.2f}")
        if previous_top is not None:
            check(y >= previous_top - 1e-3, f"{name} overlaps the macro below it")
        previous_top = y + height
    print(f"check_floorplan: {len(macros)} macros checked against the column")

    # Keep-outs
    soft = sum(1 for blockage in layout["blockages"] if "SOFT" in blockage)
    partial = sum(1 for blockage in layout["blockages"] if "PARTIAL" in blockage)
    gaps = sum(1 for entry in column if 0 < float(entry[4]) <= 40)
    check(soft >= gaps, f"{soft} soft blockages over {gaps} gaps between macro backs")
    check(partial >= 1, "no partial blockage along the pin edge")
    for name, master, x, y, width, height, orientation in macros:
        for row in rows:
            row_right = row[0] + row[2] * row[4]
            if row[1] < y + height and row[1] + row_height > y and row[0] < x + width and row_right > x:
                check(False, f"a row at y {row[1]:.2f} runs under {name}")
                break
    print(f"check_floorplan: {soft} soft and {partial} partial blockages")

    # Pins
    order = read_pin_order(arguments.pins)
    check(set(order["west"]) | set(order["south"]) == set(layout["pins"]),
          "the pin order and the layout's pins differ: " + " ".join(sorted(set(order["west"]) ^ set(layout["pins"]) - set(order["south"])))[:200])
    last = None
    for port in order["west"]:
        if port not in layout["pins"]:
            continue
        layer, x, y = layout["pins"][port]
        check(layer == settings["west_pin_layer"], f"west pin {port} is on {layer}")
        check(x is not None and x - die[0] < 5.0, f"west pin {port} is not on the west edge")
        if y is not None and last is not None:
            check(y > last, f"west pin {port} is out of order")
        last = y
    last = None
    for port in order["south"]:
        if port not in layout["pins"]:
            continue
        layer, x, y = layout["pins"][port]
        check(y is not None and y - die[1] < 5.0, f"south pin {port} is not on the south edge")
        if x is not None and last is not None:
            check(x > last, f"south pin {port} is out of order")
        last = x
    print(f"check_floorplan: {len(order['west'])} west and {len(order['south'])} south pins checked")

    # Scan chains
    chains = read_chains(arguments.chains)
    count = int(settings["scan_chain_count"])
    check(sorted(chains) == list(range(count)), f"chains {sorted(chains)} instead of 0 to {count - 1}")
    for chain, clocks in sorted(chains.items()):
        check(len(clocks) == 1, f"chain {chain} mixes {' and '.join(sorted(clocks))}")
        expected = "hclk" if chain in settings["hclk_chains"] else "clk"
        check(clocks == {expected}, f"chain {chain} runs on {' '.join(sorted(clocks))}, {expected} expected")
    check(any(clocks == {"hclk"} for clocks in chains.values()), "no chain runs on hclk")
    print(f"check_floorplan: {len(chains)} scan chains checked")

    # Routing layers
    check(settings["signal_layers"] == "Metal1-Metal5", f"signal layers {settings['signal_layers']}, not Metal1-Metal5")
    return report(faults)


def report(faults):
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        return 1
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
