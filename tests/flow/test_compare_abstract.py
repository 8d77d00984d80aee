"""Abstract comparison on small LEFs"""
import hashlib
import pathlib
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
  SIZE 1200 BY 1800 ;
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
     RECT  0 0 1200 1800 ;
    LAYER TopMetal1 ;
     RECT  0 0 1200 1800 ;
  END
END aracari_lzc
END LIBRARY
"""


def stripes(first):
    rects = ""
    for x in (first, first + 75.6):
        x = round(x, 2)
        rects += f"        RECT  {x:g} 1798.36 {x + 5:g} 1800 ;\n"
        rects += f"        RECT  {x:g} 0 {x + 5:g} 1.64 ;\n"
        rects += f"        RECT  {x:g} 0 {x + 5:g} 1800 ;\n"
    return rects


def lef_text():
    """Two supplies, three west pins and two south pins, as the flow writes them."""
    text = HEADER
    text += SUPPLY.format(name="VDD", use="POWER", rects=stripes(46.56))
    text += SUPPLY.format(name="VSS", use="GROUND", rects=stripes(36.56))
    west = [("pix_tdata[0]", "0 810.4 2 810.8"), ("pix_tdata[1]", "0 816.7 2 817.1"), ("pix_tdata[2]", "0 823 2 823.4")]
    for name, rect in west:
        text += SIGNAL.format(name=name, direction="INPUT", antenna=ANTENNA, layer="Metal3", rect=rect)
    text += SIGNAL.format(name="clk", direction="INPUT", antenna=ANTENNA, layer="Metal2", rect="239.8 0 240.2 2")
    text += SIGNAL.format(name="scan_out[7]", direction="OUTPUT", antenna="", layer="Metal2", rect="340.6 0 341 2")
    return text + FOOTER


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
