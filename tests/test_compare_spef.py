import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_spef.py"
CASES = ROOT / "tests" / "cases" / "spef"
FLOW = CASES / "flow.spef"
REFERENCE = CASES / "reference.spef"
CHECK = ["--tolerance-total", "0.01", "--tolerance-net", "0.01", "--floor", "0"]


def run(flow, reference, *args):
    return subprocess.run([sys.executable, str(SCRIPT), str(flow), str(reference), *args],
                          capture_output=True, text=True)


def variant(tmp_path, old, new, name="reference.spef"):
    text = REFERENCE.read_text()
    assert old in text
    path = tmp_path / name
    path.write_text(text.replace(old, new, 1))
    return path


def test_identical_files_pass():
    result = run(FLOW, FLOW, *CHECK)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1].startswith("PASS")


def test_units_names_and_coupling_styles_agree(tmp_path):
    table = tmp_path / "nets.tsv"
    result = run(FLOW, REFERENCE, *CHECK, "--table", str(table))
    assert result.returncode == 0, result.stdout
    rows = {row["net"]: row for row in csv.DictReader(table.open(), delimiter="\t")}
    assert set(rows) == {"u_chain.sum[0]", "net17", "clk_core", "clknet_0_clk_core"}
    net = rows["u_chain.sum[0]"]
    assert float(net["total_ff_flow"]) == float(net["total_ff_ref"]) == 3.1
    assert float(net["coupling_ff_flow"]) == float(net["coupling_ff_ref"]) == 1.0
    assert abs(float(net["resistance_ohm_ref"]) - 57.7) < 1e-9
    assert rows["clk_core"]["clock"] == "1" and rows["net17"]["clock"] == "0"


def test_vias_counted_by_value(tmp_path):
    table = tmp_path / "nets.tsv"
    run(FLOW, REFERENCE, "--table", str(table))
    rows = {row["net"]: row for row in csv.DictReader(table.open(), delimiter="\t")}
    assert rows["u_chain.sum[0]"]["vias_V1-V3_ref"] == "1"
    assert rows["net17"]["vias_V4-V5_ref"] == "1"
    assert rows["clk_core"]["vias_V6-V7_flow"] == "1"
    assert rows["clknet_0_clk_core"]["vias_V8-V9_ref"] == "1"


def test_clock_nets_grouped():
    result = run(FLOW, REFERENCE)
    counts = {tuple(fields[:2]): int(fields[2]) for fields in map(str.split, result.stdout.splitlines())
              if len(fields) == 6 and fields[1] in ("all", "clock", "other")}
    assert counts[("total", "clock")] == 2 and counts[("total", "other")] == 2


def test_altered_net_fails(tmp_path):
    altered = variant(tmp_path, "*D_NET net17 2.6\n", "*D_NET net17 3.6\n")
    altered.write_text(altered.read_text().replace("2 net17:1 1.3", "2 net17:1 2.3"))
    result = run(FLOW, altered, *CHECK)
    assert result.returncode == 1
    assert "FAIL 1 nets over 0 fF differ in total" in result.stdout
    assert "net17: 2.600 against 3.600 fF" in result.stdout


def test_missing_net_fails(tmp_path):
    text = REFERENCE.read_text()
    start = text.index("*D_NET *12 ")
    missing = tmp_path / "reference.spef"
    missing.write_text(text[:start] + text[text.index("*END", start) + 5:])
    result = run(FLOW, missing, *CHECK)
    assert result.returncode == 1
    assert "only in the flow's file: clk_core" in result.stdout
    assert "FAIL 1 nets only in the flow's file" in result.stdout


def test_unit_scaling(tmp_path):
    picofarad = variant(tmp_path, "*C_UNIT 1 FF", "*C_UNIT 1 PF")
    result = run(FLOW, picofarad, *CHECK)
    assert result.returncode == 1
    assert "FAIL total summed over the nets differs by -99.90%" in result.stdout


def test_unparsable_line_fails(tmp_path):
    broken = variant(tmp_path, "2 *11:1 *13:D 0.0405", "2 *11:1 *13:D")
    result = run(FLOW, broken)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL") and "a resistor needs 3 fields" in result.stdout
    stray = tmp_path / "stray.spef"
    stray.write_text(REFERENCE.read_text() + "*GROUND_NODE 0\n")
    result = run(FLOW, stray)
    assert result.returncode == 1 and "unparsed line" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(FLOW, tmp_path / "absent.spef")
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL") and "missing" in result.stdout


def test_coupling_listed_once_fails(tmp_path):
    once = variant(tmp_path, "2 net17:1 1.3\n3 *11:1 net17:1 1.0\n", "2 net17:1 1.3\n")
    once.write_text(once.read_text().replace("*D_NET net17 2.6", "*D_NET net17 1.6"))
    result = run(FLOW, once)
    assert result.returncode == 1
    assert "nets list other coupling than their neighbours list against them" in result.stdout
