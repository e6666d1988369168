"""Project target scripts on bad inputs"""

import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def run_make(*arguments):
    """Run one make target from the repository root and return its result"""
    command = ["make", "-s", "--no-print-directory", *arguments]
    print("running:", " ".join(command))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    print(result.stdout)
    print(result.stderr)
    return result


def copy_rtl(folder):
    """Copy the RTL into a scratch folder and return its files"""
    target = folder / "rtl"
    shutil.copytree(ROOT / "rtl", target)
    return sorted(target.glob("*.sv"))


def test_xprop_passes_on_rtl(tmp_path):
    files = copy_rtl(tmp_path)
    result = run_make("xprop", "XPROP_SOURCES=" + " ".join(map(str, files)),
                      "XPROP_LOG=" + str(tmp_path / "xprop.log"))
    assert result.returncode == 0
    assert "XPROP PASS" in result.stdout


def test_xprop_fails_on_unknown_kick_valid(tmp_path):
    files = copy_rtl(tmp_path)

    # Drive kick_valid unknown after reset
    reorder = tmp_path / "rtl" / "bbfb_reorder.sv"
    text = reorder.read_text()
    line = "kick_valid <= valid_line[valid_tap_s];"
    assert line in text
    reorder.write_text(text.replace(line, "kick_valid <= 1'bx;"))

    result = run_make("xprop", "XPROP_SOURCES=" + " ".join(map(str, files)),
                      "XPROP_LOG=" + str(tmp_path / "xprop.log"))
    assert result.returncode != 0
    assert "kick_valid is" in result.stdout
    assert "XPROP PASS" not in result.stdout


def test_xprop_fails_on_missing_netlist(tmp_path):
    result = run_make("xprop", "XPROP_SOURCES=" + str(tmp_path / "none.v"),
                      "XPROP_LOG=" + str(tmp_path / "xprop.log"))
    assert result.returncode != 0
    assert "xprop: FAIL no" in result.stdout


def test_clock_targets_fail_without_database(tmp_path):
    result = run_make("clock-targets-lane", "CLOCK_DB_bbfb_lane=" + str(tmp_path / "none.odb"),
                      "TARGETS_BUILD=" + str(tmp_path))
    assert result.returncode != 0
    assert "clock: FAIL no database" in result.stdout


def test_flat_timing_fails_without_netlists(tmp_path):
    result = run_make("flat-timing", "FINAL_NETLISTS=" + str(tmp_path / "none.v"),
                      "TARGETS_BUILD=" + str(tmp_path))
    assert result.returncode != 0
    assert "flat: FAIL no" in result.stdout
