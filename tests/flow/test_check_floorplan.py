"""The floorplan check passes a layout that meets the targets and fails each broken copy"""
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
UNITS = 1000
CORE = (20.16, 22.68, 1259.52, 1893.78)
ROW_HEIGHT = 3.78
HALO = 6.0
MACROS = [
    ("u_bank0.u_sram0.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48, 191.34, "FS", 140),
    ("u_bank0.u_sram1.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48, 191.34, "N", 20),
    ("u_markers.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 784.48, 118.78, "FS", 120),
    ("u_maxima.u_macro", "RM_IHPSG13_1P_256x32_c2_bm_bist", 416.64, 118.78, "N", 20),
    ("u_bank1.u_sram0.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48, 191.34, "FS", 140),
    ("u_bank1.u_sram1.u_macro", "RM_IHPSG13_1P_512x64_c2_bm_bist", 784.48, 191.34, "N", 0),
]
FILLER_MASTER, FILLER_AREA = "sg13g2_sdfrbpq_2", 72.576


def dbu(value):
    return int(round(value * UNITS))


def write_layout(folder, orientation_of=None, pin_moves=None):
    """A placed DEF that meets the targets, with the changes asked for."""
    orientation_of = orientation_of or {}
    pin_moves = pin_moves or {}
    order = [line.split() for line in (ROOT / "flow" / "pin_order.txt").read_text().splitlines() if line and not line.startswith("#")]
    boxes = []
    y = 234.36
    components = []
    for name, master, width, height, orientation, space in MACROS:
        x = CORE[2] - width
        boxes.append((x - HALO, y - HALO, y + height + HALO))
        components.append(f"- {name} {master} + FIXED ( {dbu(x)} {dbu(y)} ) {orientation_of.get(name, orientation)} ;")
        y += height + space
    macro_area = sum(width * height for _, _, width, height, _, _ in MACROS)
    core_area = (CORE[2] - CORE[0]) * (CORE[3] - CORE[1])
    for index in range(int((0.54 * core_area - macro_area) / FILLER_AREA)):
        components.append(f"- filler_{index} {FILLER_MASTER} + PLACED ( {dbu(40.32)} {dbu(22.68)} ) N ;")
    rows = []
    row_count = round((CORE[3] - CORE[1]) / ROW_HEIGHT)
    for index in range(row_count):
        row_y = CORE[1] + index * ROW_HEIGHT
        right = CORE[2]
        for left, low, high in boxes:
            if row_y < high and row_y + ROW_HEIGHT > low:
                right = min(right, left)
        sites = int((right - CORE[0]) / 0.48)
        rows.append(f"ROW ROW_{index} CoreSite {dbu(CORE[0])} {dbu(row_y)} N DO {sites} BY 1 STEP 480 0 ;")
    pins = []
    for index, (edge, port) in enumerate(order):
        if edge == "west":
            x, y, layer = 1.0, 294.0 + 6.3 * index, "Metal3"
        else:
            x, y, layer = 240.0 + 4.8 * (index - 204), 1.0, "Metal2"
        x, y = pin_moves.get(port, (x, y))
        pins.append(f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL\n  + PORT\n    + LAYER {layer} ( -200 -1000 ) ( 200 1000 )\n    + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    text = "\n".join([
        "VERSION 5.8 ;", "DESIGN aracari_lzc ;", f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {dbu(1280)} {dbu(1920)} ) ;", *rows,
        f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
        f"PINS {len(pins)} ;", *pins, "END PINS",
        "BLOCKAGES 3 ;",
        f"    - PLACEMENT + PARTIAL 40.0 RECT ( {dbu(20.16)} {dbu(22.68)} ) ( {dbu(50.16)} {dbu(1893.78)} ) ;",
        f"    - PLACEMENT + SOFT RECT ( {dbu(469.04)} {dbu(757.04)} ) ( {dbu(1259.52)} {dbu(777.04)} ) ;",
        f"    - PLACEMENT + SOFT RECT ( {dbu(836.88)} {dbu(1134.6)} ) ( {dbu(1259.52)} {dbu(1154.6)} ) ;",
        "END BLOCKAGES", "END DESIGN", ""])
    path = folder / "placed.def"
    path.write_text(text)
    return path


def write_chains(folder, mixed=False):
    lines = ["# chain\tclock\tposition\tinstance"]
    for chain in range(8):
        clock = "hclk" if chain == 7 else "clk"
        lines += [f"{chain}\t{clock}\t{position}\tflop_{chain}_{position}" for position in range(3)]
    if mixed:
        lines.append("2\thclk\t3\tflop_2_3")
    path = folder / "scan_chains.txt"
    path.write_text("\n".join(lines) + "\n")
    return path


def write_outline(folder, die_width=1280.0):
    """Settings of a product with this layout's die, after the flow's own."""
    path = folder / "outline.tcl"
    path.write_text(f"set die_width {die_width}\n")
    return path


def run_check(layout, chains, products=None):
    products = products or [write_outline(layout.parent)]
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--chains", str(chains),
               "--settings", str(ROOT / "flow" / "settings.tcl")]
    for product in products:
        command += ["--settings", str(product)]
    command += ["--pins", str(ROOT / "flow" / "pin_order.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_good_layout_passes(tmp_path):
    print("check: a layout that meets every target")
    result = run_check(write_layout(tmp_path), write_chains(tmp_path))
    assert result.returncode == 0
    assert "all targets met" in result.stdout


@pytest.mark.parametrize("case, layout_change, chains_mixed, says", [
    ("macro in R90", {"orientation_of": {"u_markers.u_macro": "W"}}, False, "turned R90"),
    ("pin on the east edge", {"pin_moves": {"ahb_hsel": (1279.0, 900.0)}}, False, "not on the west edge"),
    ("south pin on the west edge", {"pin_moves": {"scan_in[3]": (1.0, 1200.0)}}, False, "not on the south edge"),
    ("chain mixing the clocks", {}, True, "mixes clk and hclk"),
])
def test_broken_layout_fails(tmp_path, case, layout_change, chains_mixed, says):
    print(f"check: {case}")
    result = run_check(write_layout(tmp_path, **layout_change), write_chains(tmp_path, mixed=chains_mixed))
    assert result.returncode == 1
    assert says in result.stdout


@pytest.mark.parametrize("product", ["standard", "compact"])
def test_other_product_outline_fails(tmp_path, product):
    print(f"check: a layout of another outline against the {product} product's settings")
    products = [ROOT / "flow" / "compact.tcl"] if product == "compact" else []
    command = [sys.executable, str(SCRIPT), "--def", str(write_layout(tmp_path)), "--chains", str(write_chains(tmp_path)),
               "--settings", str(ROOT / "flow" / "settings.tcl")]
    for path in products:
        command += ["--settings", str(path)]
    command += ["--pins", str(ROOT / "flow" / "pin_order.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "die width 1280.00 um, the settings give" in result.stdout
