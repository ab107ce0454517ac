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


APPLY = ROOT / "eco" / "limit_monitor" / "apply_netlist.py"


def apply(registers, tmp_path):
    out = tmp_path / "frozen_eco.v"
    result = subprocess.run(
        [sys.executable, str(APPLY), str(CASES / "frozen_apply.v"), str(CASES / "glue_apply.v"), "--glue-top", "glue_apply",
         "--names", str(CASES / "glue_apply.v"), "--registers", str(CASES / registers), "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def test_cells_join_the_frozen_netlist(tmp_path):
    result, out = apply("registers_apply.txt", tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert ".D(limit_monitor_read_data_top)" in text
    assert "    .A(_6_),\n    .B(limit_monitor_eco_1_)" in text
    assert text.index("wire limit_monitor_read_data_top;") < text.index(".D(limit_monitor_read_data_top)")


def test_missing_frozen_register_fails(tmp_path):
    result, _ = apply("registers_missing.txt", tmp_path)
    assert result.returncode != 0
    assert "no register u_register_block.missing" in result.stderr
