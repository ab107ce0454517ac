import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RTL = ROOT / "rtl"
CASES = ROOT / "tests" / "cases" / "limit_monitor"
SBY = shutil.which("sby")
YOSYS = shutil.which("yosys")

# the clock gate cell sits inside units that the top-level proofs cut, so its ports are enough
CELL_STUB = """read_verilog -lib <<EOT
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
EOT
"""
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]

# units kept whole in the top, where every other unit is cut at its ports
KEPT = {"oic_pkg", "oic_top", "oic_reset_sync", "oic_egress", "oic_limit_monitor"}

# The rules hold in the cycle that begins at edge p + 1 for an access performed in the cycle of edge
# p (Timing of writes). A block is sent at edge e when the DAC output register loads it, and it
# reaches LIMIT_EVENTS and LIMIT_COUNT at edge e + 2, so a read performed at edge p reflects every
# block sent at edge p - 2 or earlier and none sent at edge p - 1 or later (HIT_TIMING).
RULES = ["CLEAR_MEETS_SET", "WRITE_MEETS_INCREMENT", "SATURATION", "HIT_TIMING", "INVALID_BLOCKS",
         "CORE_RESET", "READ_WORD"]

MONITOR = "oic_limit_monitor.sv"
HIT = "      lane_hit[lane] <= dac_valid & ("
COUNT_LOAD = """      if (count_write) begin
        limit_count <= access_wdata;
      end else if (count_step) begin
        limit_count <= limit_count + 16'd1;
      end"""
MUTANTS = {
    "clear_over_set": ("CLEAR_MEETS_SET", MONITOR, [
        ("limit_events <= (limit_events & ~access_wdata[LANES-1:0]) | lane_hit;",
         "limit_events <= (limit_events | lane_hit) & ~access_wdata[LANES-1:0];")]),
    "increment_over_write": ("WRITE_MEETS_INCREMENT", MONITOR, [
        (COUNT_LOAD, """      if (count_step) begin
        limit_count <= limit_count + 16'd1;
      end else if (count_write) begin
        limit_count <= access_wdata;
      end""")]),
    "count_wraps": ("SATURATION", MONITOR, [
        ("assign count_step = (lane_hit != '0) & (limit_count != COUNT_LIMIT);",
         "assign count_step = (lane_hit != '0);")]),
    "hit_one_edge_late": ("HIT_TIMING", MONITOR, [
        ("  logic [LANES-1:0] lane_hit;\n", "  logic [LANES-1:0] lane_hit;\n  logic [LANES-1:0] late_hit;\n"),
        (HIT, "      lane_hit[lane] <= late_hit[lane];\n      late_hit[lane] <= dac_valid & (")]),
    "hit_one_edge_early": ("HIT_TIMING", MONITOR, [
        ("  always_ff @(posedge clk_core) begin\n    for (int lane = 0; lane < LANES; lane++) begin\n" + HIT,
         "  always_comb begin\n    for (int lane = 0; lane < LANES; lane++) begin\n      lane_hit[lane] = dac_valid & (")]),
    "invalid_blocks_count": ("INVALID_BLOCKS", MONITOR, [
        (HIT, "      lane_hit[lane] <= (")]),
    "reset_keeps_events": ("CORE_RESET", MONITOR, [
        ("limit_events <= '0;", "limit_events <= limit_events;")]),
    "reset_keeps_count": ("CORE_RESET", MONITOR, [
        ("limit_count <= '0;", "limit_count <= limit_count;")]),
    "bit_31_reads_zero": ("READ_WORD", MONITOR, [
        ("read_data = {1'b1, 23'b0, limit_events};", "read_data = {1'b0, 23'b0, limit_events};")]),
}

MONITOR_RESET = "    .core_reset     (core_reset),\n    .dac_valid      (dac_valid),"
REGISTER_WRITE = "  assign register_write = (state == EXECUTE) & access_valid & access_write;\n"
ACCESS_MUTANTS = {
    "write_one_edge_late": [
        (REGISTER_WRITE, "  always_ff @(posedge clk_core) begin\n    register_write <= (state == EXECUTE) & access_valid & access_write;\n  end\n")],
    "write_on_read": [
        (REGISTER_WRITE, "  assign register_write = (state == EXECUTE) & access_valid;\n")],
    "events_read_at_limit_events": [
        ("end else if (access_addr == 16'h0002) begin", "end else if (access_addr[15:1] == 15'h0001) begin")],
}

TOP_MUTANTS = {
    "monitor_reset_unconnected": ("oic_top.sv", [
        (MONITOR_RESET, MONITOR_RESET.replace("(core_reset)", "(1'b0)"))]),
    "dac_valid_kept_in_reset": ("oic_egress.sv", [
        ("dac_valid <= 1'b0;", "dac_valid <= lane0_valid;")]),
}


def mutate(folder, rtl, name, changes):
    mutant = Path(folder) / "rtl_mutant"
    shutil.copytree(rtl, mutant)
    text = (mutant / name).read_text()
    for old, new in changes:
        assert text.count(old) == 1, f"{name} no longer holds exactly one copy of: {old}"
        text = text.replace(old, new)
    (mutant / name).write_text(text)
    return mutant


def run_sby(folder, name, options, script, files):
    assert SBY, "sby is not installed"
    text = f"[options]\nmode prove\n{options}\n\n[engines]\nsmtbmc yices\n\n[script]\n{script}\n[files]\n{files}\n"
    (Path(folder) / f"{name}.sby").write_text(text)
    result = subprocess.run([SBY, "-f", f"{name}.sby"], cwd=folder, capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    statistics = Path(folder) / name / "model" / "design_smt2.log"
    checks = re.findall(r"^\s+(\d+)\s+\$assert$", statistics.read_text(), re.M) if statistics.is_file() else []
    assert checks and int(checks[-1]) > 0, f"{name} has no assertions\n{log[-3000:]}"
    done = re.search(r"DONE \((PASS|FAIL), rc=\d+\)", log)
    assert done, f"{name} ended without a verdict\n{log[-3000:]}"
    return done.group(1), log


def assert_proved(verdict, log):
    assert verdict == "PASS" and "successful proof by k-induction" in log, log[-3000:]


def assert_counterexample(folder, name, verdict, log):
    assert verdict == "FAIL", log[-3000:]
    assert "returned FAIL for basecase" in log, log[-3000:]
    assert "failed assertion" in log, log[-3000:]
    assert (Path(folder) / name / "engine_0" / "trace.vcd").is_file()


def prove_rule(folder, rtl, rule):
    name = rule.lower()
    script = (f"read_slang -D {rule} oic_pkg.sv oic_limit_monitor.sv limit_monitor_rules.sv "
              f"--top limit_monitor_rules\nprep -top limit_monitor_rules\n")
    files = f"{rtl}/oic_pkg.sv\n{rtl}/{MONITOR}\n{CASES}/limit_monitor_rules.sv\n"
    verdict, log = run_sby(folder, name, "depth 4", script, files)
    return name, verdict, log


def top_sources(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    files = [Path(path).name for path in design["files"]]
    assert MONITOR in files, "the design does not list the limit monitor"
    cut = [f"--blackboxed-module {Path(name).stem}" for name in files if Path(name).stem not in KEPT]
    macros = [ROOT / "tb" / "macros" / f"{macro}.sv" for macro in MACROS]
    return files, cut, macros


def prove_top_reset(folder, rtl):
    files, cut, macros = top_sources(rtl)
    sources = " ".join(f"rtl/{name}" for name in files)
    script = (CELL_STUB + f"read_slang {' '.join(cut)} -I rtl {sources} {' '.join(m.name for m in macros)} "
              f"limit_monitor_reset.sv --top limit_monitor_reset\ncutpoint -blackbox\nprep -top limit_monitor_reset\n")
    listed = "\n".join(str(macro) for macro in macros)
    verdict, log = run_sby(folder, "top_reset", "depth 8", script,
                           f"rtl/ {rtl}/\n{listed}\n{CASES}/limit_monitor_reset.sv\n")
    return verdict, log


# the pole registers' clock gates pass the clock, since the access proof reads none of them
OPEN_GATE = """read_verilog <<EOT
module ICGx1_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK;
endmodule
EOT
"""


def prove_access(folder, rtl):
    script = (OPEN_GATE + "read_slang -I rtl rtl/oic_pkg.sv rtl/oic_clock_gate.sv rtl/oic_register_block.sv "
              "limit_monitor_access.sv --top limit_monitor_access\nprep -flatten -top limit_monitor_access\n")
    return run_sby(folder, "access", "depth 6", script, f"rtl/ {rtl}/\n{CASES}/limit_monitor_access.sv\n")


def select_in_top(folder, rtl, name, checks):
    assert YOSYS, "yosys is not installed"
    files, cut, macros = top_sources(rtl)
    sources = " ".join(str(rtl / file) for file in files)
    script = (CELL_STUB + f"read_slang {' '.join(cut)} -I {rtl} {sources} {' '.join(str(m) for m in macros)} "
              f"--top oic_top\n{checks}")
    path = Path(folder) / f"{name}.ys"
    path.write_text(script)
    result = subprocess.run([YOSYS, "-s", str(path)], cwd=folder, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout[-3000:] + result.stderr


def monitor_reset_cone(folder, rtl):
    return select_in_top(folder, rtl, "reset_cone", """select -set reset_cone oic_top/w:u_limit_monitor.core_reset %ci*
select -assert-none @reset_cone oic_top/w:rst_reg_n %i
select -assert-count 1 @reset_cone oic_top/w:rst_core_n %i
select -assert-count 2 @reset_cone oic_top/i:* %i
""")


# read_slang inlines the monitor, so its inputs must reach the ports through buffers alone
def monitor_inputs(folder, rtl):
    return select_in_top(folder, rtl, "monitor_inputs", """select -assert-count 1 oic_top/w:u_limit_monitor.dac_valid %ci*:+$buf[A,Y] oic_top/o:dac_valid %i
select -assert-count 1 oic_top/w:u_limit_monitor.dac_corr %ci*:+$buf[A,Y] oic_top/o:dac_corr %i
""")


@pytest.mark.parametrize("rule", RULES)
def test_rule_is_proved(tmp_path, rule):
    _, verdict, log = prove_rule(tmp_path, RTL, rule)
    assert_proved(verdict, log)


@pytest.mark.parametrize("mutant", MUTANTS)
def test_rule_fails_on_its_mutant(tmp_path, mutant):
    rule, name, changes = MUTANTS[mutant]
    rtl = mutate(tmp_path, RTL, name, changes)
    run, verdict, log = prove_rule(tmp_path, rtl, rule)
    assert_counterexample(tmp_path, run, verdict, log)


# The top-level proof keeps the reset synchronizer, the DAC output register and the monitor, and
# leaves every output of the other units free, the tiles' corrections and the register block's
# writes included. A core reset lasts at least two cycles there, against a specified minimum of
# eight.
def test_core_reset_clears_through_the_top(tmp_path):
    verdict, log = prove_top_reset(tmp_path, RTL)
    assert_proved(verdict, log)


@pytest.mark.parametrize("mutant", TOP_MUTANTS)
def test_core_reset_fails_on_its_mutant(tmp_path, mutant):
    name, changes = TOP_MUTANTS[mutant]
    rtl = mutate(tmp_path, RTL, name, changes)
    verdict, log = prove_top_reset(tmp_path, rtl)
    assert_counterexample(tmp_path, "top_reset", verdict, log)


# The rules above take register_write as the cycle in which the access is performed. This proof
# holds the register block to that, with the access kept stable as the bridge keeps it.
def test_access_reaches_the_monitor_in_its_cycle(tmp_path):
    verdict, log = prove_access(tmp_path, RTL)
    assert_proved(verdict, log)


@pytest.mark.parametrize("mutant", ACCESS_MUTANTS)
def test_access_fails_on_its_mutant(tmp_path, mutant):
    rtl = mutate(tmp_path, RTL, "oic_register_block.sv", ACCESS_MUTANTS[mutant])
    verdict, log = prove_access(tmp_path, rtl)
    assert_counterexample(tmp_path, "access", verdict, log)


# rst_reg_n is shown only to stay out of the monitor's reset. Its effect on accesses through the
# bridge and the register block is left to the testbench.
def test_only_the_core_reset_reaches_the_monitor(tmp_path):
    returncode, log = monitor_reset_cone(tmp_path, RTL)
    assert returncode == 0, log


def test_register_reset_on_the_monitor_is_found(tmp_path):
    rtl = mutate(tmp_path, RTL, "oic_top.sv",
                 [(MONITOR_RESET, MONITOR_RESET.replace("(core_reset)", "(core_reset | ~rst_reg_n)"))])
    returncode, log = monitor_reset_cone(tmp_path, rtl)
    assert returncode != 0
    assert "Assertion failed: selection is not empty" in log, log


# HIT_TIMING counts the edge e at the monitor's inputs, so they must be the DAC output ports and
# not a copy of them.
def test_monitor_reads_the_dac_ports(tmp_path):
    returncode, log = monitor_inputs(tmp_path, RTL)
    assert returncode == 0, log


@pytest.mark.parametrize("port, width", [("dac_valid", "1"), ("dac_corr", "CORR_WIDTH*LANES")])
def test_late_copy_of_a_dac_port_is_found(tmp_path, port, width):
    rtl = mutate(tmp_path, RTL, "oic_top.sv", [
        ("  // limit monitor\n", f"  logic [{width}-1:0] late_copy;\n\n  always_ff @(posedge clk_core) begin\n"
         f"    late_copy <= {port};\n  end\n\n  // limit monitor\n"),
        (f"    .{port:<15}({port}),\n", f"    .{port:<15}(late_copy),\n")])
    returncode, log = monitor_inputs(tmp_path, rtl)
    assert returncode != 0
    assert f"Assertion failed: selection contains 0 elements instead of the asserted 1: oic_top/w:u_limit_monitor.{port}" in log, log
