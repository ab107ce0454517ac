import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "find_anchors.py"
CASES = ROOT / "tests" / "cases" / "anchors"
SPEC = (CASES / "small.spec").read_text()


def run(tmp_path, spec=SPEC, netlist=None):
    spec_file = tmp_path / "anchors.spec"
    spec_file.write_text(spec)
    out = tmp_path / "anchors.txt"
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist or CASES / "small.v"), str(spec_file),
                             "--liberty", str(CASES / "cells.lib"), "--out", str(out)],
                            capture_output=True, text=True)
    anchors = {}
    if out.exists():
        anchors = {line.split()[0]: line.split()[1:] for line in out.read_text().splitlines()}
    return result, anchors


def test_anchors_found(tmp_path):
    result, anchors = run(tmp_path)
    assert result.returncode == 0, result.stdout
    # the buffered copy that feeds the flag, and the decode that only exists inverted
    assert anchors == {"full": ["net2", "true"], "address": ["_16_", "inverted"]}


def test_expected_polarity_missing(tmp_path):
    result, anchors = run(tmp_path, SPEC.replace("2'd1", "2'd1 expect true"))
    assert result.returncode == 1
    assert "only the complement" in result.stdout and not anchors


def test_no_match(tmp_path):
    result, _ = run(tmp_path, SPEC + "other = u_block.count[0] & u_block.addr[1]\n")
    assert result.returncode == 1
    assert "other: no net carries" in result.stdout


def test_ambiguous_structures(tmp_path):
    # with rare held at one, the net that ORs count[0] & ~rare into the full decode looks the same
    result, _ = run(tmp_path, SPEC + "bias u_block.rare 1.0\n")
    assert result.returncode == 1
    assert "full: 2 different structures" in result.stdout


def test_constant_target(tmp_path):
    result, _ = run(tmp_path, SPEC.replace("bias u_block.count[3:0] 0.5 4'hf", "bias u_block.count[3:0] 0.0"))
    assert result.returncode == 1
    assert "bias its inputs" in result.stdout


def test_black_box_required(tmp_path):
    result, _ = run(tmp_path, SPEC.replace("black_box RAM\n", ""))
    assert result.returncode == 1
    assert "RAM" in result.stdout


def test_unparsed_spec_line(tmp_path):
    result, _ = run(tmp_path, SPEC + "full == u_block.flag\n")
    assert result.returncode == 2
    assert "unparsed" in result.stdout


def test_unparsed_netlist_line(tmp_path):
    netlist = tmp_path / "small.v"
    netlist.write_text((CASES / "small.v").read_text().replace(" assign flag_out", " always @(posedge clk) x <= 1;\n assign flag_out"))
    result, _ = run(tmp_path, netlist=netlist)
    assert result.returncode == 2
    assert "unparsed statement" in result.stdout
