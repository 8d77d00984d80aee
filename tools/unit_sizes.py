#!/usr/bin/env python3
"""Cells of each unit from the by-module report of gatesyn."""

import argparse
import re
import sys
from collections import Counter

HEADER = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\d+\s+-\s+port(s| bits)$")
TOTAL = re.compile(r"^(\d+)\s+([\d.]+)\s+cells$")
CELL = re.compile(r"^(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^(\d+)\s+-\s+(\S+)$")
AREA = re.compile(r"^Chip area for (top )?module '\\(\S+)': ([\d.]+)$")
SEQUENTIAL = re.compile(r"^of which used for sequential elements: ([\d.]+) \([\d.]+%\)$")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])\w*$")
VARIANT = re.compile(r"^(\w+?)(__[0-9a-f]+)?(\$\d+)?$")


def fail(message):
    sys.exit(f"unit-sizes: {message}")


def base_name(module):
    return VARIANT.match(module).group(1)


def read_report(path):
    """Return each module's own cells, its submodules, and the whole design's cells."""
    modules = {}
    current = None
    for number, raw in enumerate(open(path), 1):
        line = raw.strip()
        if not line:
            continue
        header = HEADER.match(line)
        if header:
            current = {"cells": Counter(), "areas": Counter(), "submodules": Counter(),
                       "total": None, "area": None, "sequential": None}
            modules[header.group(1)] = current
            continue
        if current is None:
            fail(f"{path}:{number}: line before the first module: {line}")
        if PORTS.match(line) or SUBMODULES.match(line):
            continue
        match = TOTAL.match(line)
        if match:
            current["total"] = (int(match.group(1)), float(match.group(2)))
            continue
        match = CELL.match(line)
        if match:
            current["cells"][match.group(3)] += int(match.group(1))
            current["areas"][match.group(3)] += float(match.group(2))
            continue
        match = SUBMODULE.match(line)
        if match:
            current["submodules"][match.group(2)] += int(match.group(1))
            continue
        match = AREA.match(line)
        if match:
            current["area"] = float(match.group(3))
            continue
        match = SEQUENTIAL.match(line)
        if match:
            current["sequential"] = float(match.group(1))
            continue
        fail(f"{path}:{number}: line not understood: {line}")

    if "design hierarchy" not in modules:
        fail(f"{path} has no design hierarchy section")
    design = modules.pop("design hierarchy")
    for name, module in modules.items():
        if module["total"] is None or module["area"] is None:
            fail(f"{path}: module {name} has no cell total or area")
        if module["total"][0] != sum(module["cells"].values()):
            fail(f"{path}: module {name} lists {sum(module['cells'].values())} cells, total says {module['total'][0]}")
        for child in module["submodules"]:
            if child not in modules:
                fail(f"{path}: module {name} holds {child}, which has no section")
    return modules, design


def read_results(path):
    figures = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers"):
            figures[words[0]] = int(words[1])
    for key in ("cells", "registers"):
        if key not in figures:
            fail(f"{path} has no {key} line")
    return figures


def read_flat(path):
    total = None
    cells = Counter()
    for line in open(path):
        line = line.strip()
        match = TOTAL.match(line)
        if match:
            total = int(match.group(1))
            continue
        match = CELL.match(line)
        if match:
            cells[match.group(3)] += int(match.group(1))
    if total is None or total != sum(cells.values()):
        fail(f"{path}: no cell total that matches its cells")
    return cells


def split_cells(cells, areas, macros):
    figures = Counter()
    for cell, count in cells.items():
        if cell in macros:
            figures["macros"] += count
        elif cell.startswith("sg13g2_"):
            figures["cells"] += count
            figures["area"] += areas[cell]
            if REGISTER.match(cell):
                figures["registers"] += count
                figures["register_area"] += areas[cell]
        else:
            fail(f"cell {cell} is neither a kit cell nor a named macro")
    return figures


def rolled_up(name, modules, macros, path=()):
    """Figures of a module with everything below it."""
    if name in path:
        fail(f"module {name} holds itself")
    module = modules[name]
    figures = split_cells(module["cells"], module["areas"], macros)
    sequential = module["sequential"] or 0.0
    if abs(figures["register_area"] - sequential) > 0.01:
        fail(f"module {name}: registers of {figures['register_area']:.3f} um2, report says {sequential:.3f}")
    for child, count in module["submodules"].items():
        below = rolled_up(child, modules, macros, path + (name,))
        for key, value in below.items():
            figures[key] += count * value
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--results", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--flat")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the report and the synthesis totals
    modules, design = read_report(args.cells)
    results = read_results(args.results)
    print(f"unit-sizes: {len(modules)} modules in {args.cells}")
    if args.top not in modules:
        fail(f"top module {args.top} is not in {args.cells}")

    # Check that every module of the RTL was kept
    declared = set()
    for source in args.sources:
        declared.update(re.findall(r"^\s*module\s+(\w+)", open(source).read(), re.M))
    kept = {base_name(name) for name in modules}
    missing = sorted(declared - kept)
    if missing:
        fail(f"modules of the RTL not in the report: {' '.join(missing)}")

    # Gather the units below the top
    top = modules[args.top]
    units = {}
    for child, count in top["submodules"].items():
        unit = base_name(child)
        figures = rolled_up(child, modules, args.macros)
        entry = units.setdefault(unit, Counter())
        entry["instances"] += count
        for key, value in figures.items():
            entry[key] += count * value
    missing = [unit for unit in args.units if unit not in units]
    if missing:
        fail(f"units not below {args.top}: {' '.join(missing)}")
    extra = sorted(set(units) - set(args.units))
    if extra:
        fail(f"modules below {args.top} that are not listed as units: {' '.join(extra)}")
    own = split_cells(top["cells"], top["areas"], args.macros)
    own["instances"] = 1

    # Hold the sum of the units to the design's own totals
    rows = [(unit, units[unit]) for unit in args.units] + [(f"{args.top} (own cells)", own)]
    total = Counter()
    for _, figures in rows:
        for key in ("cells", "registers", "area", "macros"):
            total[key] += figures[key]
    whole = split_cells(design["cells"], design["areas"], args.macros)
    if total["cells"] + total["macros"] != results["cells"]:
        fail(f"units hold {total['cells']} cells and {total['macros']} macros, synthesis reports {results['cells']}")
    if total["registers"] != results["registers"]:
        fail(f"units hold {total['registers']} registers, synthesis reports {results['registers']}")
    if total["cells"] != whole["cells"] or abs(total["area"] - whole["area"]) > 0.5:
        fail("units do not add up to the design hierarchy section")

    # Write the table
    lines = [f"{'unit':<28} {'instances':>9} {'registers':>9} {'cells':>7} {'cell area (um2)':>15} {'macros':>6}"]
    for name, figures in rows:
        lines.append(f"{name:<28} {figures['instances']:>9} {figures['registers']:>9,} {figures['cells']:>7,} "
                     f"{figures['area']:>15,.0f} {figures['macros']:>6}")
    lines.append(f"{'total':<28} {'':>9} {total['registers']:>9,} {total['cells']:>7,} "
                 f"{total['area']:>15,.0f} {total['macros']:>6}")

    # Compare with the flat netlist
    if args.flat:
        flat = read_flat(args.flat)
        flat_cells = sum(count for cell, count in flat.items() if cell not in args.macros)
        difference = total["cells"] - flat_cells
        lines.append("")
        lines.append(f"flat netlist ({args.flat}): {flat_cells:,} cells, units {difference:+,} "
                     f"({100.0 * difference / flat_cells:+.1f}%)")
        for cell in sorted(set(flat) | set(design["cells"])):
            change = design["cells"][cell] - flat[cell]
            if change:
                lines.append(f"  {cell:<26} {flat[cell]:>6} flat {design['cells'][cell]:>6} by unit {change:+}")
    text = "\n".join(lines) + "\n"
    open(args.out, "w").write(text)
    print(text, end="")
    print(f"unit-sizes: {args.out} written")


if __name__ == "__main__":
    main()
