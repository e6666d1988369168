"""Hand-off constraints and read-back on good and bad inputs"""

import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT_LAYERS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
PYTHON = os.environ.get("PYTHON_EXE", sys.executable)


def run(*command):
    """Run one command and return its result"""
    print("running:", " ".join(map(str, command)))
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True, timeout=300)
    print(result.stdout)
    print(result.stderr)
    return result


def draw_layout(lef, gds, *options):
    """Draw the abstract's outline, pin shapes and labels as a layout, with cells inside"""
    result = run(PYTHON, ROOT / "scripts" / "readback_layout_case.py", "--lef", lef, "--cell", "handoff_block",
                 "--layer-map", PLATFORM / "sg13g2.map", "--layer-properties", PLATFORM / "sg13g2.lyp",
                 "--out", gds, *options)
    assert result.returncode == 0


def check_layout(lef, gds):
    return run(PYTHON, ROOT / "scripts" / "readback_layout.py", "--lef", lef, "--gds", gds, "--cell", "handoff_block",
               "--layer-map", PLATFORM / "sg13g2.map", "--layer-properties", PLATFORM / "sg13g2.lyp",
               "--kit-layers", KIT_LAYERS)


def bad_cases():
    """Return the committed bad abstracts as (name, shrink, pin, dx, dy)"""
    rows = []
    for line in (CASES / "handoff_layout" / "bad_cases.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, shrink, pin, dx, dy = line.split()
            rows.append((name, shrink, pin, dx, dy))
    return rows


@pytest.fixture
def layout(tmp_path):
    gds = tmp_path / "block.gds"
    draw_layout(CASES / "handoff_layout" / "block.lef", gds)
    return gds


def test_layout_check_passes_on_good_abstract(layout):
    result = check_layout(CASES / "handoff_layout" / "block.lef", layout)
    assert result.returncode == 0
    assert "FAIL" not in result.stdout
    assert "every layout check PASS" in result.stdout


@pytest.mark.parametrize("name,shrink,pin,dx,dy", bad_cases())
def test_layout_check_fails_on_bad_abstract(layout, tmp_path, name, shrink, pin, dx, dy):
    bad = tmp_path / f"{name}.lef"
    options = ["--shrink", shrink] if float(shrink) else []
    if pin != "-":
        options += ["--move", pin, dx, dy]
    generated = run(sys.executable, ROOT / "scripts" / "readback_bad_lef.py", "--lef",
                    CASES / "handoff_layout" / "block.lef", "--out", bad, *options)
    assert generated.returncode == 0
    result = check_layout(bad, layout)
    assert result.returncode != 0
    assert "readback: FAIL" in result.stdout
    expected = "outline" if float(shrink) else pin
    assert any(expected in line for line in result.stdout.splitlines() if "FAIL" in line)


def test_layout_check_fails_without_layout(tmp_path):
    result = check_layout(CASES / "handoff_layout" / "block.lef", tmp_path / "missing.gds")
    assert result.returncode != 0
    assert "readback: FAIL" in result.stdout


def overhang_cases():
    """Return the committed layouts with one shape past the outline as (name, layer, side, reach, result)"""
    rows = []
    for line in (CASES / "handoff_layout" / "overhang_cases.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            rows.append(tuple(line.split()))
    return rows


def test_layout_check_reports_every_layer(layout):
    result = check_layout(CASES / "handoff_layout" / "block.lef", layout)
    lines = result.stdout.splitlines()
    for layer in ("8/0 Metal1.drawing", "31/0 NWell.drawing", "50/0 Metal4.drawing", "126/2 TopMetal1.pin",
                  "189/4 prBoundary.boundary"):
        assert any(layer in line for line in lines)
    assert any("PASS" in line and "lies inside the outline" in line for line in lines)


@pytest.mark.parametrize("name,layer,side,reach,expected", overhang_cases())
def test_layout_check_finds_shape_past_outline(tmp_path, name, layer, side, reach, expected):
    gds = tmp_path / f"{name}.gds"
    draw_layout(CASES / "handoff_layout" / "block.lef", gds, "--overhang", layer, side, reach)
    result = check_layout(CASES / "handoff_layout" / "block.lef", gds)
    failed = [line for line in result.stdout.splitlines() if "readback: FAIL" in line]
    if expected == "pass":
        assert result.returncode == 0
        assert not failed
        return
    assert result.returncode != 0
    assert len(failed) == 1
    assert f"{layer} " in failed[0] and f"{float(reach):.3f} um {side}" in failed[0]
    assert "case_block_core" in failed[0]


def test_layout_check_fails_on_empty_layout(tmp_path):
    gds = tmp_path / "empty.gds"
    draw_layout(CASES / "handoff_layout" / "block.lef", gds, "--empty")
    result = check_layout(CASES / "handoff_layout" / "block.lef", gds)
    assert result.returncode != 0
    assert "the layout has no shape" in result.stdout


def test_layout_check_fails_on_empty_block(tmp_path):
    gds = tmp_path / "empty_block.gds"
    draw_layout(CASES / "handoff_layout" / "block.lef", gds, "--empty-block")
    result = check_layout(CASES / "handoff_layout" / "block.lef", gds)
    assert result.returncode != 0
    assert "placed cells without any shape, which hide their layout: 1 (case_block)" in result.stdout


def test_layout_check_fails_on_unreadable_layout(tmp_path):
    gds = tmp_path / "broken.gds"
    gds.write_bytes(b"not a stream file\n" * 10)
    result = check_layout(CASES / "handoff_layout" / "block.lef", gds)
    assert result.returncode != 0
    assert "readback: FAIL cannot read" in result.stdout


def test_layout_check_refuses_moved_foreign(layout, tmp_path):
    lef = tmp_path / "foreign.lef"
    text = (CASES / "handoff_layout" / "block.lef").read_text()
    lef.write_text(text.replace("FOREIGN handoff_block 0 0 ;", "FOREIGN handoff_block 1 0 ;"))
    result = check_layout(lef, layout)
    assert result.returncode != 0
    assert "readback: FAIL" in result.stdout and "FOREIGN" in result.stdout


def write_sdc(tmp_path, name):
    out = tmp_path / f"{name}.out.sdc"
    result = run(sys.executable, ROOT / "scripts" / "handoff_sdc.py", "write", "--sdc", CASES / "handoff_sdc" / name,
                 "--arrivals", f"slow={CASES / 'handoff_sdc' / 'arrivals_slow.txt'}",
                 f"fast={CASES / 'handoff_sdc' / 'arrivals_fast.txt'}",
                 "--origin", f"tests/cases/handoff_sdc/{name}", "--layout", "the test arrivals", "--out", out)
    return result, out


def test_sdc_resolves_mean_arrival(tmp_path):
    result, out = write_sdc(tmp_path, "helper.sdc")
    assert result.returncode == 0
    text = out.read_text()
    lines = text.splitlines()
    assert lines[1].startswith("# Generated by scripts/handoff_sdc.py from tests/cases/handoff_sdc/helper.sdc")
    assert "source" not in text.replace("-source", "")
    assert "at_mean_arrival" not in text
    assert "set outside [list -clock CLK -reference_pin [get_pins {second_q$_DFF_P_/CLK}]]" in lines
    assert "slow 1.200 ns" in text and "fast 0.550 ns" in text


def test_sdc_refuses_other_sourced_file(tmp_path):
    result, out = write_sdc(tmp_path, "other_source.sdc")
    assert result.returncode != 0
    assert "handoff_sdc: FAIL" in result.stdout
    assert not out.exists()
