"""Hand-off constraints check with a stand-in timer."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_handoff_sdc.py"

# Prints the lines of flow/handoff_check.tcl; the slack is taken from a comment in the constraints
TIMER = '''
import os, re, sys
corner = os.environ["CHECK_CORNER"]
text = open(os.environ["CHECK_SDC"]).read()
if "pix_tvalid_renamed" in text and "TAKES_ANY_NAME" not in text:
    print("handoff check: 1 faults in " + os.environ["CHECK_SDC"])
    sys.exit(1)
slack = float(re.search(r"# slack (\\S+)", text).group(1))
print(f"handoff check: {corner} max clk slack {slack:.4f} at a/D")
print(f"handoff check: {corner} min clk slack 0.0500 at a/D")
if "EXTRA_LINE" in text:
    print("handoff check: something else")
print(f"handoff check: {os.environ['CHECK_SDC']} read clean at {corner}")
'''


def run(tmp_path, handoff_text, project_text):
    timer = tmp_path / "timer.py"
    timer.write_text(TIMER)
    for name in ("script.tcl", "net.v", "net.spef"):
        (tmp_path / name).write_text("x\n")
    handoff = tmp_path / "handoff.func.sdc"
    handoff.write_text(handoff_text)
    project = tmp_path / "project.func.sdc"
    project.write_text(project_text)
    command = [sys.executable, str(SCRIPT), "--timer", f"{sys.executable} {timer}",
               "--script", str(tmp_path / "script.tcl"), "--netlist", str(tmp_path / "net.v"),
               "--spef", str(tmp_path / "net.spef"), "--handoff", f"func={handoff}", "--project", f"func={project}",
               "--work", str(tmp_path / "work"), "--out", str(tmp_path / "report.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    return result


SDC = "# slack {slack}\nset_input_delay 1.0 [get_ports {{pix_tdata[*] pix_tvalid}}]\n"


def test_equal_timing_passes(tmp_path):
    result = run(tmp_path, SDC.format(slack=1.2345), SDC.format(slack=1.2385))
    assert result.returncode == 0
    assert "PASS" in (tmp_path / "report.txt").read_text()


def test_slack_gap_fails(tmp_path):
    result = run(tmp_path, SDC.format(slack=1.2345), SDC.format(slack=1.2500))
    assert result.returncode == 1
    assert "FAIL" in result.stdout


def test_renamed_port_read_clean_fails(tmp_path):
    text = SDC.format(slack=1.0) + "# TAKES_ANY_NAME\n"
    result = run(tmp_path, text, text)
    assert result.returncode == 1
    assert "renamed read without a fault" in result.stdout


def test_unread_line_fails(tmp_path):
    text = SDC.format(slack=1.0) + "# EXTRA_LINE\n"
    result = run(tmp_path, text, SDC.format(slack=1.0))
    assert result.returncode == 1
    assert "unread line" in result.stdout


def test_missing_timer_fails(tmp_path):
    text = SDC.format(slack=1.0)
    assert run(tmp_path, text, text).returncode == 0
    command = [sys.executable, str(SCRIPT), "--timer", "no_such_timer_here",
               "--script", str(tmp_path / "script.tcl"), "--netlist", str(tmp_path / "net.v"),
               "--spef", str(tmp_path / "net.spef"), "--handoff", f"func={tmp_path / 'handoff.func.sdc'}",
               "--project", f"func={tmp_path / 'project.func.sdc'}",
               "--work", str(tmp_path / "work"), "--out", str(tmp_path / "report.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "cannot start the timer" in result.stdout


def test_corner_files_read_at_their_corner(tmp_path):
    for corner, slack in (("slow", 1.2345), ("fast", 2.5)):
        (tmp_path / f"handoff.func.{corner}.sdc").write_text(SDC.format(slack=slack))
    assert run(tmp_path, SDC.format(slack=1.0), SDC.format(slack=1.0)).returncode == 0
    project = tmp_path / "project.func.sdc"
    command = [sys.executable, str(SCRIPT), "--timer", f"{sys.executable} {tmp_path / 'timer.py'}",
               "--script", str(tmp_path / "script.tcl"), "--netlist", str(tmp_path / "net.v"),
               "--spef", str(tmp_path / "net.spef"), "--handoff", f"func={tmp_path / 'handoff.func.{corner}.sdc'}",
               "--work", str(tmp_path / "work"), "--out", str(tmp_path / "report.txt")]
    project.write_text(SDC.format(slack=1.2345))
    result = subprocess.run(command + ["--project", f"func={project}"], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "fast" in result.stdout and "2.5000" in result.stdout
    (tmp_path / "handoff.func.fast.sdc").write_text(SDC.format(slack=1.2345))
    result = subprocess.run(command + ["--project", f"func={project}"], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0


def test_missing_corner_file_fails(tmp_path):
    (tmp_path / "handoff.func.slow.sdc").write_text(SDC.format(slack=1.0))
    assert run(tmp_path, SDC.format(slack=1.0), SDC.format(slack=1.0)).returncode == 0
    command = [sys.executable, str(SCRIPT), "--timer", f"{sys.executable} {tmp_path / 'timer.py'}",
               "--script", str(tmp_path / "script.tcl"), "--netlist", str(tmp_path / "net.v"),
               "--spef", str(tmp_path / "net.spef"), "--handoff", f"func={tmp_path / 'handoff.func.{corner}.sdc'}",
               "--project", f"func={tmp_path / 'project.func.sdc'}",
               "--work", str(tmp_path / "work"), "--out", str(tmp_path / "report.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert "existing file at every corner" in result.stdout
