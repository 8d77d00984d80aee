"""The settings reader takes the selected product's value and fails on a missing name"""
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flow_settings.py"


def read(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_product_file_overrides(tmp_path):
    print("settings: a product file after the flow's own")
    base = tmp_path / "settings.tcl"
    base.write_text("set target_utilization 0.54\n    set target_utilization 0.10\nset column {\n    a 1\n    b 2\n}\n")
    product = tmp_path / "product.tcl"
    product.write_text("set target_utilization 0.66\n")
    assert read("--settings", str(base), "target_utilization").stdout.split() == ["0.54"]
    assert read("--settings", str(base), "--settings", str(product), "target_utilization").stdout.split() == ["0.66"]
    assert read("--settings", str(base), "column").stdout.split() == ["a", "1", "b", "2"]


def test_each_product_reads_one_value():
    print("settings: the flow's utilization for each product")
    standard = read("--settings", str(ROOT / "flow" / "settings.tcl"), "target_utilization", "utilization_tolerance")
    compact = read("--settings", str(ROOT / "flow" / "settings.tcl"), "--settings", str(ROOT / "flow" / "compact.tcl"),
                   "target_utilization", "utilization_tolerance")
    assert standard.stdout.split() == ["0.54", "0.06"]
    assert compact.stdout.split() == ["0.66", "0.03"]


def test_missing_name_fails(tmp_path):
    print("settings: a name that no file sets")
    base = tmp_path / "settings.tcl"
    base.write_text("set target_utilization 0.54\n")
    result = read("--settings", str(base), "utilization_tolerance")
    assert result.returncode == 1
    assert "set no utilization_tolerance" in result.stderr


def test_missing_file_fails(tmp_path):
    print("settings: a file that is not there")
    result = read("--settings", str(tmp_path / "none.tcl"), "target_utilization")
    assert result.returncode == 1
    assert "cannot read" in result.stderr
