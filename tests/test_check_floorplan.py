"""Floorplan check on small cases"""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases" / "floorplan_lane"


def run_check(**changes):
    inputs = {
        "def": CASES / "lane.def",
        "floorplan-def": CASES / "lane.def",
        "lef": CASES / "views.lef",
        "config": CASES / "config.mk",
        "outline": CASES / "outline.mk",
        "chains": CASES / "scan_chains.rpt",
        "frozen": CASES / "frozen.txt",
    }
    inputs.update({name.replace("_", "-"): CASES / value for name, value in changes.items()})
    command = [sys.executable, str(SCRIPT), "--level", "bbfb_lane"]
    for option, path in inputs.items():
        command += [f"--{option}", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_good_case_passes():
    result = run_check()
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert "PASS (" in result.stdout


@pytest.mark.parametrize(
    "changes, failing",
    [
        ({"def": "bad_pin_edge.def"}, "FAIL pin sides"),
        ({"def": "bad_macro_orientation.def"}, "FAIL macro orientation"),
        ({"def": "bad_halo.def"}, "FAIL keep-outs"),
        ({"def": "bad_cut_chain.def"}, "FAIL chain nets"),
        ({"def": "bad_no_nets.def"}, "FAIL inputs"),
        ({"chains": "bad_unbalanced.rpt"}, "FAIL chain balance"),
        ({"chains": "bad_unparsed.rpt"}, "FAIL chains"),
        ({"chains": "missing.rpt"}, "FAIL chains"),
        ({"config": "bad_layers.mk"}, "FAIL routing layers"),
        ({"frozen": "bad_frozen_outline.txt"}, "FAIL frozen outline"),
        ({"frozen": "bad_frozen_area.txt"}, "FAIL frozen outline"),
        ({"frozen": "bad_frozen_pin.txt"}, "FAIL frozen pins"),
        ({"frozen": "missing.txt"}, "FAIL frozen pins"),
    ],
)
def test_bad_case_fails(changes, failing):
    result = run_check(**changes)
    assert result.returncode != 0
    assert failing in result.stdout
