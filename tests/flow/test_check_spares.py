"""Spare cell check on small netlists."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_spares.py"

LEF = """
MACRO sg13g2_inv_1
  PIN A DIRECTION INPUT ; USE SIGNAL ;
  END A
  PIN Y DIRECTION OUTPUT ; USE SIGNAL ;
  END Y
  PIN VDD DIRECTION INOUT ; USE POWER ;
  END VDD
END sg13g2_inv_1
MACRO sg13g2_sdfrbpq_1
  PIN CLK DIRECTION INPUT ; USE CLOCK ;
  END CLK
  PIN D DIRECTION INPUT ; USE SIGNAL ;
  END D
  PIN RESET_B DIRECTION INPUT ; USE SIGNAL ;
  END RESET_B
  PIN Q DIRECTION OUTPUT ; USE SIGNAL ;
  END Q
END sg13g2_sdfrbpq_1
MACRO sg13g2_tielo
  PIN L_LO DIRECTION OUTPUT ; USE SIGNAL ;
  END L_LO
END sg13g2_tielo
MACRO sg13g2_tiehi
  PIN L_HI DIRECTION OUTPUT ; USE SIGNAL ;
  END L_HI
END sg13g2_tiehi
""".replace(" DIRECTION", "\n    DIRECTION").replace("; USE", ";\n    USE")

SETTINGS = """set spare_mix {
    sg13g2_inv_1 2 sg13g2_sdfrbpq_1 1
}
set spare_strip_columns 1
set spare_strip_rows 1
set spare_units {u_unit}
set spare_tie_fanout 8
set spare_clusters 2
"""


def cluster(index, inverter_input="spare_{c}_tielo_0_net", output=""):
    c = f"{index:02d}"
    lines = [
        f"  sg13g2_tielo spare_{c}_tielo_0 (.L_LO(spare_{c}_tielo_0_net));",
        f"  sg13g2_tiehi spare_{c}_tiehi_0 (.L_HI(spare_{c}_tiehi_0_net));",
        f"  sg13g2_inv_1 spare_{c}_inv_1_0 (.A({inverter_input.format(c=c)}){output});",
        f"  sg13g2_inv_1 spare_{c}_inv_1_1 (.A(spare_{c}_tielo_0_net));",
        f"  sg13g2_sdfrbpq_1 spare_{c}_sdfrbpq_1_0 (.CLK(clk), .D(spare_{c}_tielo_0_net), .RESET_B(spare_{c}_tiehi_0_net));",
    ]
    return lines


def netlist(clusters):
    lines = ["module top (clk, a, y);", "  input clk;", "  input a;", "  output y;"]
    for index in range(50):
        lines.append(f"  sg13g2_inv_1 logic_{index} (.A(a), .Y(n{index}));")
    lines.append("  sg13g2_sdfrbpq_1 register (.CLK(clk), .D(a), .RESET_B(a), .Q(y));")
    for entry in clusters:
        lines += entry
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def placed(clusters, root, spread=0):
    lines = ["VERSION 5.8 ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {sum(len(entry) for entry in clusters) + 1} ;",
             f"    - u_core_gate.u_cell sg13g2_slgcp_1 + FIXED ( {root[0] * 1000} {root[1] * 1000} ) N ;"]
    for index, entry in enumerate(clusters):
        for slot, line in enumerate(entry):
            name = line.split()[1]
            x = (index * spread + slot * 6) * 1000
            lines.append(f"    - {name} {line.split()[0]} + PLACED ( {x} {index * spread * 1000} ) N ;")
    lines.append("END COMPONENTS")
    return "\n".join(lines) + "\n"


def run(tmp_path, clusters, synth_cells=400, extra=()):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    (tmp_path / "net.v").write_text(netlist(clusters))
    synth = ["module top (a);"] + [f"  sg13g2_inv_1 g{index} (.A(a), .Y(n{index}));" for index in range(synth_cells)]
    (tmp_path / "synth.v").write_text("\n".join(synth + ["endmodule"]) + "\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "net.v"), "--settings", str(tmp_path / "settings.tcl"),
                             "--lef", str(tmp_path / "cells.lef"), "--synth", str(tmp_path / "synth.v"), *extra],
                            capture_output=True, text=True)
    print(result.stdout)
    return result


def test_clusters_pass(tmp_path):
    result = run(tmp_path, [cluster(0), cluster(1)])
    assert result.returncode == 0
    assert "6 spare cells in 2 clusters" in result.stdout


def test_open_input_fails(tmp_path):
    result = run(tmp_path, [cluster(0), cluster(1, inverter_input="")])
    assert result.returncode == 1
    assert "input left open" in result.stdout


def test_input_on_logic_fails(tmp_path):
    result = run(tmp_path, [cluster(0), cluster(1, inverter_input="a")])
    assert result.returncode == 1
    assert "not on a sg13g2_tielo of its cluster" in result.stdout


def test_used_output_fails(tmp_path):
    lines = cluster(1, output=", .Y(n0)")
    result = run(tmp_path, [cluster(0), lines])
    assert result.returncode == 1
    assert "output drives n0" in result.stdout


def test_missing_cell_fails(tmp_path):
    result = run(tmp_path, [cluster(0), cluster(1)[:3] + cluster(1)[4:]])
    assert result.returncode == 1
    assert "instead of" in result.stdout


def test_too_few_clusters_fails(tmp_path):
    result = run(tmp_path, [cluster(0)], synth_cells=200)
    assert result.returncode == 1
    assert "1 clusters, at least 2 planned" in result.stdout


def test_count_off_the_plan_fails(tmp_path):
    result = run(tmp_path, [cluster(0), cluster(1), cluster(2)], synth_cells=600)
    assert result.returncode == 1
    assert "3 clusters, the product's plan has 2" in result.stdout


def test_share_outside_fails(tmp_path):
    result = run(tmp_path, [cluster(0), cluster(1)], synth_cells=1000)
    assert result.returncode == 1
    assert "spare share 0.60%" in result.stdout


def test_cluster_beside_the_root_gate_passes(tmp_path):
    (tmp_path / "placed.def").write_text(placed([cluster(0), cluster(1)], root=(10, 2), spread=200))
    result = run(tmp_path, [cluster(0), cluster(1)], extra=("--def", str(tmp_path / "placed.def")))
    assert result.returncode == 0
    assert "cluster 00 stands 4.0 um from the root gate" in result.stdout


def test_no_cluster_beside_the_root_gate_fails(tmp_path):
    (tmp_path / "placed.def").write_text(placed([cluster(0), cluster(1)], root=(100, 100), spread=200))
    result = run(tmp_path, [cluster(0), cluster(1)], extra=("--def", str(tmp_path / "placed.def")))
    assert result.returncode == 1
    assert "no cluster within 30 um of the root gate" in result.stdout


def test_used_chain_passes(tmp_path):
    lines = cluster(1, inverter_input="a", output=", .Y(chain)")
    lines[3] = "  sg13g2_inv_1 spare_01_inv_1_1 (.A(chain), .Y(chain_end));"
    lines.append("  sg13g2_inv_1 logic_load (.A(chain_end), .Y(load_out));")
    result = run(tmp_path, [cluster(0), lines], extra=("--used", "spare_01_inv_1_0", "--used", "spare_01_inv_1_1"))
    assert result.returncode == 0
    assert "drives chain, 0 design pins and the used spares spare_01_inv_1_1" in result.stdout


def test_used_chain_to_nothing_fails(tmp_path):
    lines = cluster(1, inverter_input="a", output=", .Y(chain)")
    lines[3] = "  sg13g2_inv_1 spare_01_inv_1_1 (.A(chain), .Y(dangling));"
    result = run(tmp_path, [cluster(0), lines], extra=("--used", "spare_01_inv_1_0", "--used", "spare_01_inv_1_1"))
    assert result.returncode == 1
    assert "spare_01_inv_1_0/Y: a used spare that reaches no design pin" in result.stdout
