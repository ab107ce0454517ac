import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checks"
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"


def make(target, folder, *settings):
    return subprocess.run(["make", "--no-print-directory", "-f", "tools/checks.mk", target, f"CHECKS={folder}/checks", *settings],
                          cwd=ROOT, capture_output=True, text=True)


def script(name, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / name), *map(str, arguments)],
                          capture_output=True, text=True)


def edited(source, folder, old, new, name=None):
    text = source.read_text()
    assert old in text
    copy = Path(folder) / (name or source.name)
    copy.write_text(text.replace(old, new))
    return copy


# scan shift

def scan(folder, netlist, traced=None, new_flops=None):
    settings = [f"SCAN_NETLISTS_scan_small={netlist}", "SCAN_EXTRA=16"]
    if traced:
        settings.append(f"SCAN_TRACE_NETLISTS_scan_small={traced}")
    if new_flops:
        settings.append(f"SCAN_NEW_FLOPS_scan_small={new_flops}")
    return make("check-scan-scan_small", folder, *settings)


def test_scan_intact_chains_pass(tmp_path):
    result = scan(tmp_path, CASES / "scan_small.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain scan_in[0] -> scan_out[0]: 3 flops, not inverting" in result.stdout
    assert "chain scan_in[1] -> scan_out[1]: 3 flops, inverting" in result.stdout
    assert "PASS scan shift of scan_small" in result.stdout


def test_scan_cut_chain_fails(tmp_path):
    cut = edited(CASES / "scan_small.v", tmp_path, ".SI(part1_out)", ".SI()")
    result = scan(tmp_path, cut)
    assert result.returncode != 0
    assert "FAIL chain at scan_out[1] is broken after 1 flops" in result.stdout
    assert "SCAN FAIL" in result.stdout


def test_scan_shift_alone_finds_cut_chain(tmp_path):
    cut = edited(CASES / "scan_small.v", tmp_path, ".SI(part1_out)", ".SI()")
    result = scan(tmp_path, cut, traced=CASES / "scan_small.v")
    assert result.returncode != 0
    assert "FAIL chain" not in result.stdout
    assert "chain scan_in[1] -> scan_out[1]: 3 flops, 16 of 16 bits wrong" in result.stdout


def test_scan_wrong_parity_fails(tmp_path):
    # one inverter fewer on chain 1 keeps its length and flips its parity
    flipped = edited(CASES / "scan_small.v", tmp_path, "INVx2_ASAP7_75t_L out1_inverter", "BUFx2_ASAP7_75t_L out1_inverter")
    shifted = scan(tmp_path, flipped, traced=CASES / "scan_small.v")
    assert shifted.returncode != 0
    assert "SCAN FAIL" in shifted.stdout
    traced = scan(tmp_path, flipped)
    assert traced.returncode == 0, traced.stdout
    assert "chain scan_in[1] -> scan_out[1]: 3 flops, not inverting" in traced.stdout


# An ECO's flop stitched in before flop2, as the limit monitor's are: it takes flop2's clock and
# the scan path into flop2, and flop2 then shifts from its QN.
NEW_FLOP = r"\u_limit_monitor.hit[0]$_DFF_P_ "
FLOP2 = " SDFHx1_ASAP7_75t_L flop2 (.CLK(clk_core), .D(part0_out), .SE(scan_en), .SI(part0_out), .QN(scan_out[0]));\n"


def with_new_flop(folder, clock="clk_core", scan_path="part0_out", flop2_scan_path="monitor_out"):
    netlist = edited(CASES / "scan_small.v", folder, " wire out1;\n", " wire out1;\n wire monitor_out;\n")
    return edited(netlist, folder, FLOP2,
                  f" SDFHx1_ASAP7_75t_L {NEW_FLOP} (.CLK({clock}), .D(data_in), .SE(scan_en), .SI({scan_path}), .QN(monitor_out));\n"
                  + FLOP2.replace(".SI(part0_out)", f".SI({flop2_scan_path})"))


def test_scan_new_flop_before_frozen_flop_passes(tmp_path):
    result = scan(tmp_path, with_new_flop(tmp_path), new_flops="u_limit_monitor.*")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain scan_in[0] -> scan_out[0]: 4 flops, inverting, 1 new" in result.stdout
    assert "1 new flops (u_limit_monitor.*) on 1 chains" in result.stdout
    assert "chain scan_in[0] -> scan_out[0]: 4 flops, inverting, 16 bits right" in result.stdout


def test_scan_new_flop_left_off_the_chain_fails(tmp_path):
    result = scan(tmp_path, with_new_flop(tmp_path, flop2_scan_path="part0_out"), new_flops="u_limit_monitor.*")
    assert result.returncode != 0
    assert "FAIL 1 scan flops lie on no chain, such as u_limit_monitor.hit[0]$_DFF_P_" in result.stdout


def test_scan_new_flop_cut_from_its_chain_fails(tmp_path):
    result = scan(tmp_path, with_new_flop(tmp_path, scan_path=""), new_flops="u_limit_monitor.*")
    assert result.returncode != 0
    assert "FAIL chain at scan_out[0] is broken after 2 flops" in result.stdout
    assert "SCAN FAIL" in result.stdout


def test_scan_new_flop_on_another_clock_fails(tmp_path):
    result = scan(tmp_path, with_new_flop(tmp_path, clock="gated_clock"), new_flops="u_limit_monitor.*")
    assert result.returncode != 0
    assert ("FAIL new flop u_limit_monitor.hit[0]$_DFF_P_ is clocked from gated_clock in scan_small, "
            "the frozen flop flop2 after it from clk_core in scan_small") in result.stdout


def test_scan_new_flop_last_on_its_chain_fails(tmp_path):
    netlist = edited(CASES / "scan_small.v", tmp_path, " wire out1;\n", " wire out1;\n wire flop2_out;\n")
    netlist = edited(netlist, tmp_path, FLOP2,
                     FLOP2.replace(".QN(scan_out[0])", ".QN(flop2_out)")
                     + f" SDFHx1_ASAP7_75t_L {NEW_FLOP} (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(flop2_out), .QN(scan_out[0]));\n")
    result = scan(tmp_path, netlist, new_flops="u_limit_monitor.*")
    assert result.returncode != 0
    assert "FAIL new flop u_limit_monitor.hit[0]$_DFF_P_ is followed by no frozen flop on the chain to scan_out[0]" in result.stdout


def test_scan_without_the_new_flops_fails(tmp_path):
    result = scan(tmp_path, CASES / "scan_small.v", new_flops="u_limit_monitor.*")
    assert result.returncode != 0
    assert "FAIL no scan flop matches u_limit_monitor.*" in result.stdout


# four-state reset

def xprop(folder, design):
    return make("check-xprop-case", folder, f"XPROP_FILES_case={design}")


def test_xprop_reset_outputs_pass(tmp_path):
    result = xprop(tmp_path, CASES / "xprop_top.sv")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS four-state reset, case" in result.stdout


def test_xprop_unreset_dac_valid_fails(tmp_path):
    unreset = edited(CASES / "xprop_top.sv", tmp_path,
                     "    if (core_reset[1]) begin\n      dac_valid <= 1'b0;\n    end else begin\n      dac_valid <= smp_valid;\n    end\n",
                     "    dac_valid <= dac_valid & ~smp_valid;\n")
    result = xprop(tmp_path, unreset)
    assert result.returncode != 0
    assert "dac_valid is x after clk_core edge 4" in result.stdout
    assert "XPROP FAIL" in result.stdout


def test_xprop_unreset_reg_ack_fails(tmp_path):
    unreset = edited(CASES / "xprop_top.sv", tmp_path,
                     "    if (register_reset[1]) begin\n      reg_ack <= 1'b0;\n    end else begin\n      reg_ack <= reg_req;\n    end\n",
                     "    reg_ack <= reg_ack | reg_req;\n")
    result = xprop(tmp_path, unreset)
    assert result.returncode != 0
    assert "reg_ack is x after clk_reg edge 4" in result.stdout


def test_xprop_unknown_read_data_fails(tmp_path):
    unknown = edited(CASES / "xprop_top.sv", tmp_path,
                     "    if (reg_req & reg_we & ~reg_ack) begin\n      reg_rdata <= reg_wdata;\n    end\n",
                     "    reg_rdata <= reg_wdata;\n")
    result = xprop(tmp_path, unknown)
    assert result.returncode != 0
    assert "reg_rdata is xxxxxxxx with reg_ack high for the read" in result.stdout
    assert "FAIL four-state reset, case, core_first" in result.stdout


# flat timing and clock report on a top with two copies of a small block

def flat(target, folder, netlist=CASES / "flat_small.v", sdc=CASES / "flat_small.sdc",
         block_spef=CASES / "lane_small.spef", leaf_sinks=16):
    libraries = " ".join([str(NLDM / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"),
                          str(NLDM / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"),
                          f"{folder}/checks/liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"])
    return make(target, folder, "CHECK_TOP=flat_small", "CHECK_BLOCK=lane_small", "CHECK_CLOCKS=propagated",
                f"FLAT_TOP_NETLIST={netlist}", f"FLAT_BLOCK_NETLIST={netlist}",
                f"FLAT_TOP_SPEF={CASES / 'flat_small.spef'}", f"FLAT_BLOCK_SPEF={block_spef}",
                f"FLAT_SDC={sdc}", f"FLAT_LIBS_ss={libraries}", f"CLOCK_LEAF_SINKS={leaf_sinks}")


def test_flat_timing_passes(tmp_path):
    result = flat("check-flat-timing-ss-func", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flat timing ss func, 2 copies of lane_small" in result.stdout
    assert "PASS flat timing ss func" in result.stdout
    figures = dict(line.split(" ", 1) for line in (tmp_path / "checks" / "flat" / "ss-func.txt").read_text().splitlines())
    assert float(figures["hop_out_setup_ps"]) > 0


def test_flat_timing_short_period_fails(tmp_path):
    short = edited(CASES / "flat_small.sdc", tmp_path, "-period 500", "-period 100")
    result = flat("check-flat-timing-ss-func", tmp_path, sdc=short)
    assert result.returncode != 0
    assert "FAIL flat timing ss func: negative slack" in result.stdout


def test_flat_timing_without_block_parasitics_fails(tmp_path):
    result = flat("check-flat-timing-ss-func", tmp_path, block_spef=tmp_path / "missing.spef")
    assert result.returncode != 0
    assert "missing.spef is missing" in result.stdout


def test_clock_report_passes(tmp_path):
    result = flat("check-clocks-ss", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS clock report ss" in result.stdout


def test_clock_report_late_tile_clock_fails(tmp_path):
    late = edited(CASES / "flat_small.v", tmp_path, "clock_lane4 (.A(spine_clock)", "clock_lane4 (.A(late_clock4)")
    result = flat("check-clocks-ss", tmp_path, netlist=late)
    assert result.returncode != 0
    assert "the copies' clock pins spread over" in result.stdout
    assert "a register at the lane ports is" in result.stdout


def test_clock_report_without_tree_fails(tmp_path):
    result = flat("check-clocks-ss", tmp_path, leaf_sinks=4)
    assert result.returncode != 0
    assert "no clock tree is built: spine_registers carries 7 register clock pins" in result.stdout


# IR drop summed over the levels

def ir_budget(tile, top):
    return script("ir_budget.py", "--limit-pct", "2.0", "--level", f"oic_tile={tile}", "--level", f"oic_top={top}")


def test_ir_sum_over_limit_fails():
    result = ir_budget(CASES / "ir_tile.json", CASES / "ir_top.json")
    assert result.returncode == 1
    assert "VDD             0.300%      1.900%    2.200%   2.00%  FAIL" in result.stdout


def test_ir_sum_within_limit_passes(tmp_path):
    top = edited(CASES / "ir_top.json", tmp_path, '"1.9 % (at most 1.5)', '"1.5 % (at most 1.5)')
    result = ir_budget(CASES / "ir_tile.json", top)
    assert result.returncode == 0, result.stdout
    assert "VDD             0.300%      1.500%    1.800%" in result.stdout


def test_ir_missing_report_fails(tmp_path):
    result = ir_budget(CASES / "ir_tile.json", tmp_path / "report.json")
    assert result.returncode == 1
    assert "FAIL oic_top: no report" in result.stdout


def test_ir_check_not_run_fails(tmp_path):
    report = json.loads((CASES / "ir_top.json").read_text())
    del report["checks"]["ir"]
    report["not_run"] = ["ir"]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    result = ir_budget(CASES / "ir_tile.json", path)
    assert result.returncode == 1
    assert "holds no ir check" in result.stdout


def test_ir_rail_missing_at_one_level_fails(tmp_path):
    report = json.loads((CASES / "ir_tile.json").read_text())
    report["checks"]["ir"]["items"] = report["checks"]["ir"]["items"][:1]
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report))
    result = ir_budget(path, CASES / "ir_top.json")
    assert result.returncode == 1
    assert "FAIL VSS: no drop measured at oic_tile" in result.stdout


def test_ir_unmeasured_rail_fails(tmp_path):
    top = edited(CASES / "ir_top.json", tmp_path, '"status": "pass", "text": "1.2 %', '"status": "error", "text": "no value %')
    result = ir_budget(CASES / "ir_tile.json", top)
    assert result.returncode == 1
    assert "no drop figure for VSS" in result.stdout


# SLVT share

def vt_share(tile):
    return script("vt_share.py", "--limit-pct", "35", "--level", f"vt_tile={tile}", "--level", f"vt_top={CASES / 'vt_top.def'}")


def test_vt_share_over_limit_fails():
    result = vt_share(CASES / "vt_tile.def")
    assert result.returncode == 1
    assert "vt_tile          10        4        5      1   40.00%  FAIL" in result.stdout
    assert "chip             24        9       13      2   37.50%  FAIL (vt_top with 2 x vt_tile)" in result.stdout


def test_vt_share_within_limit_passes(tmp_path):
    tile = edited(CASES / "vt_tile.def", tmp_path, "sum_3 NAND2x1_ASAP7_75t_SL", "sum_3 NAND2x1_ASAP7_75t_L")
    result = vt_share(tile)
    assert result.returncode == 0, result.stdout
    assert "chip             24        7       15      2   29.17%" in result.stdout


def test_vt_share_truncated_def_fails(tmp_path):
    tile = edited(CASES / "vt_tile.def", tmp_path, "COMPONENTS 13 ;", "COMPONENTS 14 ;")
    result = vt_share(tile)
    assert result.returncode == 1
    assert "13 components read of 14" in result.stdout


# change of hold slack per endpoint, and the hold margin it gives

HOLD_HEADER = "endpoint\tcheck\tslack_ps\tstartpoint\tcopy\n"


def hold_table(folder, name, rows):
    path = Path(folder) / name
    path.write_text(HOLD_HEADER + "".join("\t".join(map(str, row)) + "\n" for row in rows))
    return path


def hold_tables(folder):
    repair = hold_table(folder, "repair.tsv", [("a/D", "hold", 12.0, "b/QN", "-"), ("c/D", "hold", 15.0, "in", "-"),
                                               ("e/D", "hold", 80.0, "f/QN", "-")])
    signoff = hold_table(folder, "signoff.tsv", [("a/D", "hold", 9.5, "b/QN", "-"), ("c/D", "hold", 16.0, "in", "-"),
                                                 ("e/D", "hold", 25.0, "f/QN", "-")])
    alone = hold_table(folder, "alone.tsv", [("a/D", "hold", 10.0, "b/QN", "-"), ("c/D", "hold", 16.0, "in", "-")])
    flat = hold_table(folder, "flat.tsv", [("u_lane0/a/D", "hold", 9.8, "u_lane0/b/QN", "u_lane0"),
                                           ("u_lane1/a/D", "hold", 9.6, "u_lane1/b/QN", "u_lane1"),
                                           ("u_lane0/c/D", "hold", 60.0, "spine/QN", "u_lane0"),
                                           ("spine/D", "hold", 30.0, "top/QN", "-")])
    return repair, signoff, alone, flat


def hold_differences(repair, signoff, alone, flat, margin=10):
    return script("hold_differences.py", "--level", "lane", "--corner", "ff", "--margin", margin, "--window", 20,
                  "--repair", repair, "--signoff", signoff, "--alone", alone, "--flat", flat, "--part", "block")


def test_hold_differences_give_a_margin(tmp_path):
    result = hold_differences(*hold_tables(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "3 endpoints in both, 0 only before, 0 only after; 2 at or under 30 ps before" in result.stdout
    assert "1 endpoints more than 30 ps before end under it, worst -55.00 ps (80.0 to 25.0 ps) at e/D" in result.stdout
    assert "-2.50 ps    12.0 to    9.5 ps  a/D" in result.stdout
    assert "-0.40 ps    10.0 to    9.6 ps  a/D in u_lane1" in result.stdout
    assert "lane hold margin from the differences at ff: 2.50 + 0.40 = 2.90 ps, so 3 ps" in result.stdout


def test_hold_differences_damaged_table_fails(tmp_path):
    repair, signoff, alone, flat = hold_tables(tmp_path)
    damaged = edited(signoff, tmp_path, "\t9.5\t", "\t\t", name="damaged.tsv")
    result = hold_differences(repair, damaged, alone, flat)
    assert result.returncode == 1
    assert "damaged.tsv line 2 has no slack" in result.stdout


def test_hold_differences_missing_table_fails(tmp_path):
    repair, signoff, alone, flat = hold_tables(tmp_path)
    result = hold_differences(repair, signoff, alone, tmp_path / "missing.tsv")
    assert result.returncode == 1
    assert "missing.tsv is missing" in result.stdout


def test_hold_differences_without_endpoints_near_the_margin_fail(tmp_path):
    result = hold_differences(*hold_tables(tmp_path), margin=-20)
    assert result.returncode == 1
    assert "no endpoint near the margin, so no figure" in result.stdout
    assert "FAIL hold differences: lane at ff gives no margin" in result.stdout


# sign-off's table: setup and output hold lines are left out, hold slacks are read in ns
def signoff_table(folder, name, rows):
    path = Path(folder) / name
    lines = ["sdc\tcreate_clock\t-name\tclk_core\t-period\t0.800000\tports:clk_core",
             "slack\tmax\tsetup\t0\t0.100000\ta/D\tb/QN",
             "slack\tmin\toutput hold\t1\t0.001000\tout\tb/QN"]
    lines += [f"slack\tmin\thold\t0\t{slack / 1000:.6f}\t{end}\t{start}" for end, start, slack in rows]
    lines.append("worst\tmin\t0.001000")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_hold_differences_read_signoff_format(tmp_path):
    repair, _, alone, flat = hold_tables(tmp_path)
    signoff = signoff_table(tmp_path, "sta.tsv", [("a/D", "b/QN", 9.5), ("c/D", "in", 16.0), ("e/D", "f/QN", 25.0)])
    result = hold_differences(repair, signoff, alone, flat)
    assert result.returncode == 0, result.stdout
    assert "3 endpoints in both, 0 only before, 0 only after" in result.stdout
    assert "lane hold margin from the differences at ff: 2.50 + 0.40 = 2.90 ps, so 3 ps" in result.stdout


def test_hold_differences_damaged_signoff_format_fails(tmp_path):
    repair, _, alone, flat = hold_tables(tmp_path)
    signoff = signoff_table(tmp_path, "sta.tsv", [("a/D", "b/QN", 9.5), ("c/D", "in", 16.0), ("e/D", "f/QN", 25.0)])
    damaged = edited(signoff, tmp_path, "\t0.016000\t", "\t0.01x\t", name="damaged.tsv")
    result = hold_differences(repair, damaged, alone, flat)
    assert result.returncode == 1
    assert "damaged.tsv line 5 has no slack" in result.stdout
    empty = edited(signoff, tmp_path, "\t0.016000\t", "\t\t", name="empty.tsv")
    result = hold_differences(repair, empty, alone, flat)
    assert result.returncode == 1
    assert "empty.tsv line 5 has no slack" in result.stdout
    cut = edited(signoff, tmp_path, "\tc/D\tin\n", "\tc/D\n", name="cut.tsv")
    result = hold_differences(repair, cut, alone, flat)
    assert result.returncode == 1
    assert "cut.tsv line 5 has 6 fields, not 7" in result.stdout


def test_hold_differences_unknown_format_fails(tmp_path):
    repair, signoff, alone, flat = hold_tables(tmp_path)
    unknown = edited(signoff, tmp_path, "endpoint\tcheck", "End Point\tcheck", name="unknown.tsv")
    result = hold_differences(repair, unknown, alone, flat)
    assert result.returncode == 1
    assert "unknown.tsv starts neither with the header" in result.stdout


# The port path c/D loses 6 ps from the repair to the ECO stage, more than the register path a/D,
# and must not count.
def hold_differences_eco(folder, eco_rows):
    repair, _, alone, flat = hold_tables(folder)
    eco = signoff_table(folder, "eco.tsv", eco_rows)
    return script("hold_differences.py", "--level", "lane", "--corner", "ff", "--margin", 10, "--window", 20,
                  "--repair", repair, "--eco", eco, "--alone", alone, "--flat", flat, "--part", "block")


def test_hold_differences_eco_margin_from_register_paths(tmp_path):
    result = hold_differences_eco(tmp_path, [("a/D", "b/QN", 8.8), ("c/D", "in", 9.0), ("e/D", "f/QN", 70.0)])
    assert result.returncode == 0, result.stdout
    assert "lane, repair to the ECO stage at ff:" in result.stdout
    assert "-6.00 ps    15.0 to    9.0 ps  c/D" in result.stdout
    assert "lane global-route hold margin from the differences at ff: 3.20 ps on register and macro paths, " \
           "so 4 ps (10 ps in use)" in result.stdout


def test_hold_differences_eco_without_register_paths_asks_no_margin(tmp_path):
    result = hold_differences_eco(tmp_path, [("c/D", "in", 9.0), ("e/D", "f/QN", 70.0)])
    assert result.returncode == 0, result.stdout
    assert "no register or macro path within 20 ps of the margin, so none" in result.stdout


# Every loaded net of the small top and block, driver first, for parasitics that annotate them all;
# a name without a colon is a port.
HOLD_LANE_NETS = {
    "clk_core": "clk_core clock_root:A",
    "clock_leaf": "clock_root:Y code_register:CLK chain_register0:CLK chain_register1:CLK",
    "lane_code": "lane_code code_register:D",
    "lane_out_code": "code_register:QN lane_out_code",
    "chain_in_ps[0]": "chain_in_ps[0] chain_sum:A",
    "chain_in_ps[1]": "chain_in_ps[1] chain_sum:B chain_register1:D",
    "sum": "chain_sum:Y chain_register0:D",
    "chain_out_ps[0]": "chain_register0:QN chain_out_ps[0]",
    "chain_out_ps[1]": "chain_register1:QN chain_out_ps[1]",
}
HOLD_TOP_NETS = {
    "clk_core": "clk_core clock_spine:A",
    "spine_clock": "clock_spine:Y clock_lane3:A clock_lane4:A clock_spine_leaf:A clock_late1:A",
    "spine_leaf": "clock_spine_leaf:Y clock_spine_registers:A",
    "spine_registers": "clock_spine_registers:Y input_register:CLK hop_register1_0:CLK hop_register1_1:CLK "
                       "hop_register2_0:CLK hop_register2_1:CLK output_register3:CLK output_register4:CLK",
    "lane3_clock": "clock_lane3:Y u_lane3:clk_core",
    "lane4_clock": "clock_lane4:Y u_lane4:clk_core",
    "late_clock1": "clock_late1:Y clock_late2:A",
    "late_clock2": "clock_late2:Y clock_late3:A",
    "late_clock3": "clock_late3:Y clock_late4:A",
    "code_in": "code_in input_register:D",
    "code": "input_register:QN u_lane3:lane_code u_lane3:chain_in_ps[0] u_lane3:chain_in_ps[1] u_lane4:lane_code",
    "out3": "u_lane3:lane_out_code output_register3:D",
    "out4": "u_lane4:lane_out_code output_register4:D",
    "hop_in[0]": "u_lane3:chain_out_ps[0] hop_register1_0:D",
    "hop_in[1]": "u_lane3:chain_out_ps[1] hop_register1_1:D",
    "hop_middle[0]": "hop_register1_0:QN hop_register2_0:D",
    "hop_middle[1]": "hop_register1_1:QN hop_register2_1:D",
    "hop_out[0]": "hop_register2_0:QN u_lane4:chain_in_ps[0]",
    "hop_out[1]": "hop_register2_1:QN u_lane4:chain_in_ps[1]",
    "code_out[0]": "output_register3:QN code_out[0]",
    "code_out[1]": "output_register4:QN code_out[1]",
    "chain_out[0]": "u_lane4:chain_out_ps[0] chain_out[0]",
    "chain_out[1]": "u_lane4:chain_out_ps[1] chain_out[1]",
}


def lumped_spef(path, design, nets):
    header = (CASES / "lane_small.spef").read_text().split("*D_NET")[0].replace('"lane_small"', f'"{design}"')
    lines = [header]
    for net, pins in nets.items():
        pins = pins.split()
        lines += [f"*D_NET {net} 1.0", "*CONN"]
        for index, pin in enumerate(pins):
            if ":" in pin:
                lines.append(f"*I {pin} {'O' if index == 0 else 'I'}")
            else:
                lines.append(f"*P {pin} {'I' if index == 0 else 'O'}")
        lines += ["*CAP", f"1 {pins[0]} 1.0", "*RES"]
        lines += [f"{index} {pins[0]} {pin} 0.01" for index, pin in enumerate(pins[1:], start=1)]
        lines += ["*END", ""]
    path.write_text("\n".join(lines))
    return path


def hold_flat_view(folder, block_spef=None):
    folder = Path(folder)
    top_spef = lumped_spef(folder / "top.spef", "flat_small", HOLD_TOP_NETS)
    block_spef = block_spef or lumped_spef(folder / "lane.spef", "lane_small", HOLD_LANE_NETS)
    libraries = " ".join(str(NLDM / name) for name in ["asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
                                                        "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
                                                        "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"])
    environment = dict(os.environ, HOLD_VIEW="flat", HOLD_CORNER="ss", HOLD_ENDPOINTS=str(folder / "flat.tsv"),
                       SIGNOFF_MODE="func", FLAT_LIBS=libraries, FLAT_TOP="flat_small", FLAT_BLOCK="lane_small",
                       FLAT_TOP_NETLIST=str(CASES / "flat_small.v"), FLAT_BLOCK_NETLIST=str(CASES / "flat_small.v"),
                       FLAT_TOP_SPEF=str(top_spef), FLAT_BLOCK_SPEF=str(block_spef), FLAT_SDC=str(CASES / "flat_small.sdc"))
    return subprocess.run(["sta", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts" / "hold_differences.tcl")],
                          env=environment, capture_output=True, text=True)


def test_hold_table_of_flat_timing(tmp_path):
    result = hold_flat_view(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold endpoints flat ss:" in result.stdout
    rows = [line.split("\t") for line in (tmp_path / "flat.tsv").read_text().splitlines()[1:]]
    assert {row[4] for row in rows} >= {"u_lane3", "u_lane4", "-"}
    assert all(row[0].startswith(row[4] + "/") for row in rows if row[4] != "-")


def test_hold_table_with_parasitics_of_the_clock_alone_fails(tmp_path):
    result = hold_flat_view(tmp_path, block_spef=CASES / "lane_small.spef")
    assert result.returncode != 0
    assert "drivers have no parasitics" in result.stdout
    assert not (tmp_path / "flat.tsv").exists()
