"""Abstract comparison on small LEFs"""
import hashlib
import pathlib
import re
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_abstract.py"

HEADER = """# generated-by: the router
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO aracari_lzc
  FOREIGN aracari_lzc 0 0 ;
  CLASS BLOCK ;
  SIZE {width:g} BY {height:g} ;
"""

SUPPLY = """  PIN {name}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER TopMetal1 ;
{rects}    END
  END {name}
"""

SIGNAL = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
{antenna}    PORT
      LAYER {layer} ;
        RECT  {rect} ;
    END
  END {name}
"""

ANTENNA = """    ANTENNAPARTIALMETALAREA 10.189000 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal3 ;
"""

FOOTER = """  OBS
    LAYER Metal1 ;
     RECT  0 0 {width:g} {height:g} ;
    LAYER TopMetal1 ;
     RECT  0 0 {width:g} {height:g} ;
  END
END aracari_lzc
END LIBRARY
"""


WEST = [("pix_tdata[0]", 810.4), ("pix_tdata[1]", 816.7), ("pix_tdata[2]", 823)]
SOUTH = [("clk", "INPUT", ANTENNA, 239.8), ("scan_out[7]", "OUTPUT", "", 340.6)]


def number(value):
    return f"{round(value, 3):g}"


def stripes(first, height, count, pitch):
    rects = ""
    for index in range(count):
        x = round(first + index * pitch, 2)
        rects += f"        RECT  {x:g} {number(height - 1.64)} {x + 5:g} {height:g} ;\n"
        rects += f"        RECT  {x:g} 0 {x + 5:g} 1.64 ;\n"
        rects += f"        RECT  {x:g} 0 {x + 5:g} {height:g} ;\n"
    return rects


def lef_text(width=1200, height=1800, west_shift=0, south_shift=0, stripe_count=2, stripe_pitch=75.6):
    """Two supplies, three west pins and two south pins, as the flow writes them."""
    text = HEADER.format(width=width, height=height)
    text += SUPPLY.format(name="VDD", use="POWER", rects=stripes(46.56, height, stripe_count, stripe_pitch))
    text += SUPPLY.format(name="VSS", use="GROUND", rects=stripes(36.56, height, stripe_count, stripe_pitch))
    for name, y in WEST:
        rect = f"0 {number(y + west_shift)} 2 {number(y + west_shift + 0.4)}"
        text += SIGNAL.format(name=name, direction="INPUT", antenna=ANTENNA, layer="Metal3", rect=rect)
    for name, direction, antenna, x in SOUTH:
        rect = f"{number(x + south_shift)} 0 {number(x + south_shift + 0.4)} 2"
        text += SIGNAL.format(name=name, direction=direction, antenna=antenna, layer="Metal2", rect=rect)
    return text + FOOTER.format(width=width, height=height)


def derivative_text():
    """The same pins in a smaller outline, moved along their edges, with three stripes a supply at another pitch."""
    return lef_text(width=1100, height=1650, west_shift=-100, south_shift=-40, stripe_count=3, stripe_pitch=50.4)


def run(*arguments):
    command = [sys.executable, str(SCRIPT), *map(str, arguments)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


@pytest.fixture
def reference(tmp_path):
    lef = tmp_path / "reference.lef"
    lef.write_text(lef_text())
    out = tmp_path / "reference.txt"
    result = run("--write-reference", out, lef)
    assert result.returncode == 0
    return out


def replaced(old, new, count=1):
    def change(text):
        assert text.count(old) == count, old
        return text.replace(old, new)
    return change


def swapped(first, second):
    def change(text):
        assert text.count(first) == 1 and text.count(second) == 1
        return text.replace(first, "@").replace(second, first).replace("@", second)
    return change


def write_copy(tmp_path, change):
    path = tmp_path / "new.lef"
    path.write_text(change(lef_text()))
    return path


def test_reference_header(tmp_path, reference):
    lines = reference.read_text().splitlines()
    digest = hashlib.sha256((tmp_path / "reference.lef").read_bytes()).hexdigest()
    assert "generated" in lines[0]
    assert lines[1].startswith("# Command: python3 scripts/compare_abstract.py --write-reference")
    assert digest in lines[2]


def test_lef_passes_against_own_reference(tmp_path, reference):
    result = run(reference, tmp_path / "reference.lef")
    assert result.returncode == 0
    assert "compare-abstract: PASS" in result.stdout
    assert "edge west: 3 signal pins, order equal" in result.stdout
    assert "edge south: 2 signal pins, order equal" in result.stdout
    assert "supply VSS: 6 rectangles on TopMetal1, equal" in result.stdout


def test_lef_passes_against_itself(tmp_path):
    lef = tmp_path / "reference.lef"
    lef.write_text(lef_text())
    assert run(lef, lef).returncode == 0


BAD_COPIES = {
    "pin moved one grid step": (
        replaced("0 816.7 2 817.1", "0 816.705 2 817.105"),
        "pin pix_tdata[1]: rectangle Metal3 0 816.705 2 817.105 not in the reference"),
    "pin renamed": (
        replaced("pix_tdata[2]", "pix_tdata_2", count=2),
        "pin pix_tdata[2]: missing from the new abstract (pix_tdata_2 has its shapes)"),
    "pin layer changed": (
        replaced("LAYER Metal2 ;\n        RECT  239.8", "LAYER Metal4 ;\n        RECT  239.8"),
        "pin clk: layers Metal2 in the reference, Metal4 in the new abstract"),
    "two pins swapped": (
        swapped("0 810.4 2 810.8", "0 816.7 2 817.1"),
        "edge west: position 1 holds pix_tdata[0] in the reference, pix_tdata[1] in the new abstract"),
    "supply stripe removed": (
        replaced("        RECT  46.56 1798.36 51.56 1800 ;\n        RECT  46.56 0 51.56 1.64 ;\n        RECT  46.56 0 51.56 1800 ;\n", ""),
        "supply VDD: rectangle TopMetal1 46.56 0 51.56 1800 missing from the new abstract"),
    "size changed": (
        replaced("SIZE 1200 BY 1800", "SIZE 1200 BY 1801"),
        "outline: SIZE 1200 BY 1800 in the reference, 1200 BY 1801 in the new abstract"),
    "obstruction layer added": (
        replaced("    LAYER TopMetal1 ;\n     RECT  0 0 1200 1800 ;\n  END",
                 "    LAYER TopMetal1 ;\n     RECT  0 0 1200 1800 ;\n    LAYER Metal5 ;\n     RECT  0 0 1200 1800 ;\n  END"),
        "obstructions: layer Metal5 not in the reference"),
}


@pytest.mark.parametrize("case", sorted(BAD_COPIES))
def test_altered_copy_fails(tmp_path, reference, case):
    change, message = BAD_COPIES[case]
    result = run(reference, write_copy(tmp_path, change))
    assert result.returncode == 1
    assert "DIFF " + message in result.stdout
    assert result.stdout.splitlines()[-1].startswith("compare-abstract: FAIL")


@pytest.mark.parametrize("case", ["pin moved one grid step", "two pins swapped"])
def test_altered_copy_fails_against_lef(tmp_path, case):
    lef = tmp_path / "reference.lef"
    lef.write_text(lef_text())
    change, message = BAD_COPIES[case]
    result = run(lef, write_copy(tmp_path, change))
    assert result.returncode == 1
    assert "DIFF " + message in result.stdout


def test_antenna_change_is_listed_not_judged(tmp_path, reference):
    new_lef = write_copy(tmp_path, lambda text: text.replace("ANTENNAGATEAREA 0.180700", "ANTENNAGATEAREA 0.361400", 1))
    result = run(reference, new_lef)
    assert result.returncode == 0
    assert "antenna: changed on 1 pin, unchanged on 6" in result.stdout
    assert "antenna changed pix_tdata[0]: -ANTENNAGATEAREA 0.180700 LAYER Metal3; +ANTENNAGATEAREA 0.361400 LAYER Metal3" in result.stdout


def test_obstruction_rectangles_are_summarised(tmp_path, reference):
    new_lef = write_copy(tmp_path, replaced("    LAYER Metal1 ;\n     RECT  0 0 1200 1800 ;\n",
                                             "    LAYER Metal1 ;\n     RECT  0 0 600 1800 ;\n     RECT  600 0 1200 900 ;\n"))
    result = run(reference, new_lef)
    assert result.returncode == 0
    assert "obstructions Metal1: 2 rectangles, 1620000 um2, against 1 and 2160000 um2 in the reference (not judged)" in result.stdout


@pytest.mark.parametrize("old, new", [
    pytest.param("    USE SIGNAL ;\n", "    USE SIGNAL ;\n    NETEXPR \"VDD\" ;\n", id="pin"),
    pytest.param("  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  SITE core ;\n", id="macro"),
    pytest.param("        RECT  239.8 0 240.2 2 ;\n", "        POLYGON  239.8 0 240.2 0 240.2 2 ;\n", id="port"),
    pytest.param("        RECT  239.8 0 240.2 2 ;\n", "        RECT  239.8 0 240.2 ;\n", id="rect"),
])
def test_unparsed_line_is_an_error(tmp_path, reference, old, new):
    result = run(reference, write_copy(tmp_path, lambda text: text.replace(old, new, 1)))
    assert result.returncode == 2
    assert "compare-abstract: ERROR" in result.stdout


def test_unparsed_reference_line_is_an_error(tmp_path, reference):
    text = reference.read_text().replace("\nsize 1200 1800\n", "\nsize 1200 by 1800\n")
    reference.write_text(text)
    result = run(reference, tmp_path / "reference.lef")
    assert result.returncode == 2
    assert "unparsed line" in result.stdout


def test_cut_reference_is_an_error(tmp_path, reference):
    reference.write_text(reference.read_text().replace("\nend\n", "\n"))
    result = run(reference, tmp_path / "reference.lef")
    assert result.returncode == 2


def test_missing_file_is_an_error(tmp_path, reference):
    result = run(reference, tmp_path / "absent.lef")
    assert result.returncode == 2


def test_sha256_mismatch_is_stated(tmp_path):
    lef = tmp_path / "reference.lef"
    lef.write_text(lef_text())
    out = tmp_path / "reference.txt"
    result = run("--write-reference", out, "--expect-sha256", "0" * 64, lef)
    assert result.returncode == 0
    assert "WARNING: the SHA-256 differs" in out.read_text()


def removed(name):
    def change(text):
        block = re.search(r"  PIN %s\n.*?  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
        assert block, name
        return text.replace(block.group(0), "")
    return change


def run_derivative(tmp_path, text):
    standard = tmp_path / "standard.lef"
    standard.write_text(lef_text())
    derivative = tmp_path / "derivative.lef"
    derivative.write_text(text)
    return run("--derivative", standard, derivative)


def test_derivative_passes_and_lists_changes(tmp_path):
    result = run_derivative(tmp_path, derivative_text())
    assert result.returncode == 0
    for line in [
        "outline: SIZE 1200 BY 1800 in the reference, 1100 BY 1650 in the new abstract (listed, not judged)",
        "edge west: 3 signal pins, order equal",
        "edge south: 2 signal pins, order equal",
        "positions west: 3 of 3 pins moved, by -100 um (listed, not judged)",
        "positions west in the reference: 3 pins from y = 810.4 to 823 um, pitch 6.3 um",
        "positions west in the new abstract: 3 pins from y = 710.4 to 723 um, pitch 6.3 um",
        "positions south: 2 of 2 pins moved, by -40 um (listed, not judged)",
        "supply VDD in the reference: 2 vertical stripes on TopMetal1, 5 um wide and 1800 um long, pitch 75.6 um, first at x = 46.56 um",
        "supply VDD in the new abstract: 3 vertical stripes on TopMetal1, 5 um wide and 1650 um long, pitch 50.4 um, "
        "first at x = 46.56 um (listed, not judged)",
        "pin rectangles: 0 of 5 signal pins resized (listed, not judged)",
        "moved west pix_tdata[1]: y = 816.7 to 716.7 um (-100 um)",
        "moved south clk: x = 239.8 to 199.8 um (-40 um)",
    ]:
        assert line in result.stdout.splitlines(), line
    assert "DIFF" not in result.stdout
    assert result.stdout.splitlines()[-1].startswith(
        "compare-abstract: PASS, 7 pins with their directions, uses, layers, edges and order as in the reference; "
        "listed, not judged: size 1100 BY 1650, was 1200 BY 1800, 5 signal pins moved")


def test_derivative_mode_on_the_same_lef_lists_no_change(tmp_path):
    result = run_derivative(tmp_path, lef_text())
    assert result.returncode == 0
    assert "outline: SIZE 1200 BY 1800, as in the reference" in result.stdout
    assert "positions west: 0 of 3 pins moved (listed, not judged)" in result.stdout
    assert "supply VSS: 2 vertical stripes on TopMetal1, 5 um wide and 1800 um long, pitch 75.6 um, first at x = 36.56 um, " \
        "as in the reference" in result.stdout
    assert not [line for line in result.stdout.splitlines() if line.startswith(("moved ", "resized ", "DIFF "))]
    assert "size as in the reference, 0 signal pins moved" in result.stdout


EXTRA_PIN = SIGNAL.format(name="spare_in", direction="INPUT", antenna="", layer="Metal3", rect="0 900 2 900.4")

BAD_DERIVATIVES = {
    "two pins swapped": (
        swapped("0 710.4 2 710.8", "0 716.7 2 717.1"),
        "edge west: position 1 holds pix_tdata[0] in the reference, pix_tdata[1] in the new abstract"),
    "pin layer changed": (
        replaced("LAYER Metal2 ;\n        RECT  199.8", "LAYER Metal4 ;\n        RECT  199.8"),
        "pin clk: layers Metal2 in the reference, Metal4 in the new abstract"),
    "pin missing": (
        removed("pix_tdata[2]"),
        "pin pix_tdata[2]: missing from the new abstract"),
    "pin added": (
        replaced("  OBS\n", EXTRA_PIN + "  OBS\n"),
        "pin spare_in: not in the reference"),
    "pin on another edge": (
        replaced("199.8 0 200.2 2", "0 900 2 900.4"),
        "pin clk: edge south in the reference, west in the new abstract"),
    "direction changed": (
        replaced("DIRECTION OUTPUT", "DIRECTION INPUT"),
        "pin scan_out[7]: DIRECTION OUTPUT in the reference, INPUT in the new abstract"),
    "obstruction layer dropped": (
        replaced("    LAYER Metal1 ;\n     RECT  0 0 1100 1650 ;\n", ""),
        "obstructions: layer Metal1 missing from the new abstract"),
}


@pytest.mark.parametrize("case", sorted(BAD_DERIVATIVES))
def test_bad_derivative_fails(tmp_path, case):
    change, message = BAD_DERIVATIVES[case]
    result = run_derivative(tmp_path, change(derivative_text()))
    assert result.returncode == 1
    assert "DIFF " + message in result.stdout.splitlines()
    assert result.stdout.splitlines()[-1].startswith("compare-abstract: FAIL")


ORDER = """# Pin order: edge and port bit
west pix_tdata[0]
west pix_tdata[1]
west pix_tdata[2]
south clk
south scan_out[7]
"""


def run_order(tmp_path, text, order=ORDER):
    order_file = tmp_path / "pin_order.txt"
    order_file.write_text(order)
    lef = tmp_path / "order.lef"
    lef.write_text(text)
    return run("--pin-order", order_file, lef)


@pytest.mark.parametrize("text", [lef_text, derivative_text], ids=["standard", "derivative"])
def test_pin_order_passes(tmp_path, text):
    result = run_order(tmp_path, text())
    assert result.returncode == 0
    assert "edge west: 3 signal pins read south to north, in order" in result.stdout
    assert "edge south: 2 signal pins read west to east, in order" in result.stdout
    assert result.stdout.splitlines()[-1].startswith("pin-order: PASS, 5 signal pins")


BAD_ORDERS = {
    "two west pins swapped": (
        swapped("0 810.4 2 810.8", "0 816.7 2 817.1"),
        ["edge west: position 1 holds pix_tdata[1], the order gives pix_tdata[0]",
         "edge west: position 2 holds pix_tdata[0], the order gives pix_tdata[1]"]),
    "two south pins swapped": (
        swapped("239.8 0 240.2 2", "340.6 0 341 2"),
        ["edge south: position 1 holds scan_out[7], the order gives clk"]),
    "pin missing": (
        removed("pix_tdata[1]"),
        ["pin pix_tdata[1]: in the order of the west edge, missing from the LEF"]),
    "pin on another edge": (
        replaced("239.8 0 240.2 2", "0 900 2 900.4"),
        ["pin clk: in the order of the south edge, not on it in the LEF", "pin clk: on the west edge in the LEF, not in its order"]),
    "pin on no edge": (
        replaced("239.8 0 240.2 2", "239.8 10 240.2 12"),
        ["pin clk: on no edge of the outline"]),
}


@pytest.mark.parametrize("case", sorted(BAD_ORDERS))
def test_pin_order_fails(tmp_path, case):
    change, messages = BAD_ORDERS[case]
    result = run_order(tmp_path, change(lef_text()))
    assert result.returncode == 1
    for message in messages:
        assert "DIFF " + message in result.stdout.splitlines()
    assert result.stdout.splitlines()[-1].startswith("pin-order: FAIL")


@pytest.mark.parametrize("order", [
    pytest.param(ORDER.replace("south clk", "south clk INPUT"), id="unparsed"),
    pytest.param(ORDER.replace("south clk", "top clk"), id="edge"),
    pytest.param(ORDER + "west pix_tdata[0]\n", id="twice"),
    pytest.param("# Pin order\n", id="empty"),
])
def test_bad_order_file_is_an_error(tmp_path, order):
    result = run_order(tmp_path, lef_text(), order)
    assert result.returncode == 2
    assert "pin-order: ERROR" in result.stdout


def test_project_order_file_is_read(tmp_path):
    result = run("--pin-order", ROOT / "flow" / "pin_order.txt", write_copy(tmp_path, lambda text: text))
    assert result.returncode == 1
    assert "DIFF pin pix_tdata[3]: in the order of the west edge, missing from the LEF" in result.stdout
