import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "eco" / "limit_monitor" / "eco_netlist.py"
CASES = ROOT / "tests" / "cases" / "eco"


def run(netlist, tmp_path, names="design_small.v"):
    out = tmp_path / "cells.tcl"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), str(CASES / netlist), "--top", "glue_small", "--names", str(CASES / names),
         "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def test_cells_ports_and_register_names(tmp_path):
    result, out = run("glue_small.v", tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "{{u_limit_monitor.lane_hit[0]$_SDFF_PP0_} DFFHQNx1_ASAP7_75t_L" in text
    assert "{{data_qn[1]} {input}}" in text
    assert "{{_2_} NOR2xp33_ASAP7_75t_L {{Y} {_1_} {A} {enable_qn} {B} {data_qn[0]}}}" in text


def test_constant_on_a_pin_fails(tmp_path):
    result, _ = run("glue_constant.v", tmp_path)
    assert result.returncode != 0
    assert "not a net" in result.stderr


def test_expression_fails(tmp_path):
    result, _ = run("glue_expression.v", tmp_path)
    assert result.returncode != 0
    assert "cannot read" in result.stderr


def test_register_missing_from_the_design_fails(tmp_path):
    result, _ = run("glue_small.v", tmp_path, names="design_without_monitor.v")
    assert result.returncode != 0
    assert "not in the design's netlist" in result.stderr
