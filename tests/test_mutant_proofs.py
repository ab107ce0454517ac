import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "mutants"
RTL = ROOT / "rtl"
YOSYS = shutil.which("yosys")

NEGATIVE = "assign negative[digit] = bits[2] & ~(bits[1] & bits[0]);"
ONE = "assign one[digit] = bits[1] ^ bits[0];"


def package_constant(name):
    match = re.search(rf"localparam int {name} = (\d+);", (RTL / "oic_pkg.sv").read_text())
    assert match, name
    return int(match.group(1))


def prove(folder, script):
    assert YOSYS, "yosys is not installed"
    path = Path(folder) / "proof.ys"
    path.write_text(script)
    result = subprocess.run([YOSYS, "-s", str(path)], cwd=folder, capture_output=True, text=True, timeout=600)
    return result.returncode == 0 and "SUCCESS!" in result.stdout, result.stdout[-3000:] + result.stderr


# Mutant 30 of the tile's draw holds 'bits[1] & bits[0]' at zero, so a Booth digit of value zero
# (bits 111) is encoded as minus zero. Its row then holds one less and its negation bit, in the
# next row, adds the one back. Both rows belong to one branch, and all of a branch's rows go into
# one of the two trees, so each tree adds up the same total.

def held_correction(folder, old, new):
    text = (RTL / "oic_correction.sv").read_text()
    assert old in text
    held = Path(folder) / "oic_correction_held.sv"
    held.write_text(text.replace("module oic_correction", "module oic_correction_held").replace(old, new))
    return held


def booth_rows(folder, held, digit):
    correction = (RTL / "oic_correction.sv").read_text()
    assert "localparam int LOWER_ROWS = DIGITS * (BRANCHES / 2);" in correction
    assert ".rows  (rows[LOWER_ROWS-1:0])," in correction and ".rows  (rows[ROWS-1:LOWER_ROWS])," in correction
    branches = package_constant("BRANCHES")
    digits = package_constant("STATE_WIDTH") // 2
    width = 30 if branches > 3 else 29
    return prove(folder, f"""
read_slang --top oic_correction --top oic_correction_held --single-unit --ignore-timing -I{RTL} \
    {RTL}/oic_pkg.sv {RTL}/oic_carry_save_tree.sv {RTL}/oic_correction.sv {held}
proc
select oic_correction/rows oic_correction_held/rows
expose
select -clear
read_verilog -sv {CASES}/booth_rows.sv
chparam -set BRANCHES {branches} -set DIGITS {digits} -set WIDTH {width} -set DIGIT {digit} booth_rows
hierarchy -top booth_rows
proc
flatten
opt -fast
sat -verify -seq 2 -prove-skip 1 -set-init-zero -prove equal 1 -timeout 300
""")


@pytest.mark.parametrize("digit", range(8))
def test_minus_zero_digit_adds_the_same_rows(tmp_path, digit):
    held = held_correction(tmp_path, NEGATIVE, f"assign negative[digit] = bits[2] & ~(bits[1] & bits[0] & (digit != {digit}));")
    proved, log = booth_rows(tmp_path, held, digit)
    assert proved, log


def test_lost_digit_changes_the_rows(tmp_path):
    held = held_correction(tmp_path, ONE, "assign one[digit] = (bits[1] ^ bits[0]) & (digit != 3);")
    proved, log = booth_rows(tmp_path, held, 3)
    assert not proved
    assert "model found: FAIL!" in log


# Mutant 90 of the tile's draw makes a tile at chain position 0 load its pole copy late. Only lane 0
# stands at position 0, and its chain input is tied to zero, so the copy multiplies zero.

def chain_multiply(folder, setting):
    return prove(folder, f"""
read_slang --top zero_operand --single-unit --ignore-timing -I{RTL} \
    {RTL}/oic_carry_save_tree.sv {RTL}/oic_pole_digits.sv {RTL}/oic_pole_multiply.sv {CASES}/zero_operand.sv
proc
flatten
opt -fast
sat -verify {setting} -prove equal 1 -timeout 300
""")


def test_chain_stage_ignores_its_pole_on_zero_input(tmp_path):
    stage = (RTL / "oic_chain_stage.sv").read_text()
    assert ".ADDEND_WIDTH (7)" in stage and ".ADDEND_SHIFT (18)" in stage and ".SUM_WIDTH    (28)" in stage
    top = (RTL / "oic_top.sv").read_text()
    assert re.search(r"u_lane0 \([^;]*\.lane_skew\s+\(SKEW_WIDTH'\(0\)\)[^;]*\.chain_in_ps\s+\('0\)", top)
    assert len(re.findall(r"\.lane_skew\s+\(SKEW_WIDTH'\(0\)\)", top)) == 1
    proved, log = chain_multiply(tmp_path, "-set operand 0")
    assert proved, log


def test_chain_stage_uses_its_pole_on_other_inputs(tmp_path):
    proved, log = chain_multiply(tmp_path, "")
    assert not proved
    assert "model found: FAIL!" in log


# Mutant 96 of the top's draw holds the clock gate of the pole broadcast copy open. The copy loads
# the active set one edge after each load of it, so with every core reset held for at least three
# cycles (eight is the minimum) it always equals the active set of the cycle before, and the extra
# loads change no bit. Each register of the copy has the same logic behind the one shared gate, so
# the first and the last register stand for all 44.

def broadcast_copy(folder, first, shortest_reset):
    assert shutil.which("sby"), "sby is not installed"
    path = Path(folder) / "broadcast.sby"
    path.write_text(f"""[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog {CASES}/clock_gate_cell.v
read_slang --top broadcast_copy -G FIRST={first} -G SHORTEST_RESET={shortest_reset} --single-unit --ignore-timing \
    -I{RTL} {RTL}/oic_pkg.sv {RTL}/oic_clock_gate.sv {RTL}/oic_register_block.sv {CASES}/broadcast_copy.sv
hierarchy -top broadcast_copy
proc
flatten
""")
    result = subprocess.run(["sby", "-f", str(path)], cwd=folder, capture_output=True, text=True, timeout=600)
    return result.returncode == 0 and "DONE (PASS" in result.stdout, result.stdout[-3000:] + result.stderr


def pole_bits():
    return package_constant("POLE_WIDTH") * package_constant("POWERS") * package_constant("BRANCHES")


@pytest.mark.parametrize("first", [0, "last"])
def test_broadcast_copy_follows_the_active_set(tmp_path, first):
    if first == "last":
        first = pole_bits() - package_constant("POLE_WIDTH")
    proved, log = broadcast_copy(tmp_path, first, 3)
    assert proved, log


def test_broadcast_copy_lags_after_a_short_reset(tmp_path):
    proved, log = broadcast_copy(tmp_path, 0, 2)
    assert not proved
    assert "DONE (FAIL" in log


# Mutants 4 and 104 of the tile's draw let a switch bit that a delay line kept from before a lane
# reset load a pole copy. Mutant 4 clears bit 3 of the strap in 'fill > skew', so at chain positions
# 8 and 9 (lanes 6 and 7) the chain pole copy takes the skew line's switch bits as live from fill 1
# and 2 instead of 9 and 10. Mutant 104 takes the code line's switch bits as live before fill
# reaches 17, for the full state's pole power copy. The copy then holds the pole input in place of
# zero until the next switch block. The top clears both pole sets with the core reset, so there the
# copy loads zero unless a commit reaches the lanes within those first cycles, and the top's
# testbench sees no difference. The checks below keep a tile's pole inputs through its reset.

CHAIN_LOAD = "assign pole_load = early_switch & (fill > skew);"
POWER_LOAD = "assign pole_load = tap_data[0][17] & address_live;"


def tile_sources(rtl):
    design = json.loads((ROOT / "designs" / "oic_tile.json").read_text())
    return " ".join(str(Path(rtl) / Path(name).name) for name in design["files"])


def mutated_rtl(folder, name, old, new):
    rtl = Path(folder) / "rtl_mutant"
    shutil.copytree(RTL, rtl)
    text = (rtl / name).read_text()
    assert text.count(old) == 1, f"{name} no longer holds exactly one copy of: {old}"
    (rtl / name).write_text(text.replace(old, new))
    return rtl


def reset_poles(folder, rtl, correction, shortest_reset):
    assert shutil.which("sby"), "sby is not installed"
    depth = 70 if correction else 48
    path = Path(folder) / "reset_poles.sby"
    path.write_text(f"""[options]
mode bmc
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_verilog {CASES}/clock_gate_cell.v
read_verilog -formal {CASES}/clock_source.v
read_slang --top reset_poles -G CORRECTION={int(correction)} -G SHORTEST_RESET={shortest_reset} --single-unit \
    --ignore-timing -I{rtl} {tile_sources(rtl)} {CASES}/reset_poles.sv
hierarchy -top reset_poles
proc
flatten
""")
    result = subprocess.run(["sby", "-f", str(path)], cwd=folder, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    statistics = Path(folder) / "reset_poles" / "model" / "design_smt2.log"
    checks = re.findall(r"^\s+(\d+)\s+\$assert$", statistics.read_text(), re.M) if statistics.is_file() else []
    assert checks and int(checks[-1]) > 0, f"the check has no assertions\n{log[-3000:]}"
    done = re.search(r"DONE \((PASS|FAIL), rc=\d+\)", log)
    assert done, f"the check ended without a verdict\n{log[-3000:]}"
    return done.group(1), log[-3000:]


# The harness takes straps 0 to 9, as the top ties them, and lane resets of eight cycles or more,
# the core reset's minimum.
@pytest.mark.parametrize("correction", [False, True], ids=["chain", "correction"])
def test_pole_copies_stay_zero_after_a_reset(tmp_path, correction):
    straps = re.findall(r"\.lane_skew\s+\(SKEW_WIDTH'\((\d+)\)\)", (RTL / "oic_top.sv").read_text())
    assert len(straps) == package_constant("LANES") and max(int(strap) for strap in straps) <= 9
    verdict, log = reset_poles(tmp_path, RTL, correction, 8)
    assert verdict == "PASS", log


def test_chain_pole_loads_on_a_stale_switch_bit(tmp_path):
    rtl = mutated_rtl(tmp_path, "oic_skew_delay.sv", CHAIN_LOAD,
                      CHAIN_LOAD.replace("fill > skew", "fill > {skew[4], 1'b0, skew[2:0]}"))
    verdict, log = reset_poles(tmp_path, rtl, False, 8)
    assert verdict == "FAIL" and "failed assertion" in log, log


def test_pole_power_loads_on_a_stale_switch_bit(tmp_path):
    rtl = mutated_rtl(tmp_path, "oic_code_delay.sv", POWER_LOAD, POWER_LOAD.replace("address_live", "1'b1"))
    verdict, log = reset_poles(tmp_path, rtl, True, 8)
    assert verdict == "FAIL" and "failed assertion" in log, log
