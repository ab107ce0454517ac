import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "compare_endpoints.py"
CASES = ROOT / "tests" / "cases" / "endpoints"
FLOW = CASES / "flow.tsv"
SIGNOFF = CASES / "signoff.tsv"


def run(flow, signoff, *args):
    command = [sys.executable, str(SCRIPT), "--flow", str(flow), "--signoff", str(signoff),
               "--level", "top", "--label", "func SS", *args]
    return subprocess.run(command, capture_output=True, text=True)


def variant(tmp_path, old, new):
    text = FLOW.read_text()
    assert old in text
    path = tmp_path / "flow.tsv"
    path.write_text(text.replace(old, new, 1))
    return path


def rows(stdout):
    table = {}
    for fields in map(str.split, stdout.splitlines()):
        if fields and fields[0] in ("inputs", "registers", "macros", "scan", "outputs", "all") and len(fields) > 1:
            table[fields[0]] = fields
    return table


def test_identical_tables_pass():
    result = run(SIGNOFF, SIGNOFF, "--side", "min", "--tolerance", "0")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "PASS 6 ends in both tables, all within 0 ps"


def test_classes_counted():
    result = run(FLOW, SIGNOFF, "--side", "min", "--tile-copies", "--tolerance", "0.5")
    assert result.returncode == 0, result.stdout
    table = rows(result.stdout)
    assert [table[name][1] for name in ("inputs", "registers", "macros", "scan", "outputs", "all")] == \
        ["1", "1", "2", "1", "1", "6"]
    assert table["macros"][3:5] == ["+0.40", "-0.30"]
    assert table["inputs"][2] == "+0.20"


def test_tile_copies_rule():
    table = rows(run(FLOW, SIGNOFF, "--side", "min").stdout)
    assert table["macros"][1] == "1" and table["registers"][1] == "2" and table["outputs"][1] == "1"


def test_shifted_end_fails(tmp_path):
    shifted = variant(tmp_path, "0.020000\tu_block_state.state_q[0]", "0.021000\tu_block_state.state_q[0]")
    result = run(shifted, SIGNOFF, "--side", "min", "--tile-copies", "--tolerance", "0.5")
    assert result.returncode == 1
    assert "FAIL 1 ends differ by more than 0.5 ps, largest +1.00 ps at u_block_state.state_q[0]$_DFF_P_/D" \
        in result.stdout
    assert rows(result.stdout)["registers"][5] == "1"


def test_missing_end_fails(tmp_path):
    missing = variant(tmp_path, "slack\tmin\thold\t0\t0.003100\tu_ingress.code_q[4]$_DFF_P_/SI\tu_ingress.code_q[3]$_DFF_P_/QN\n", "")
    result = run(missing, SIGNOFF, "--side", "min")
    assert result.returncode == 1
    assert "FAIL 1 ends only in sign-off's table: u_ingress.code_q[4]$_DFF_P_/SI (hold)" in result.stdout


def test_window():
    result = run(FLOW, SIGNOFF, "--side", "min", "--window", "5")
    assert result.returncode == 0
    assert "compared: 2 (ends under 5 ps in either table)" in result.stdout


def test_setup_side():
    result = run(FLOW, SIGNOFF, "--side", "max", "--tolerance", "0.5")
    assert result.returncode == 1
    assert "largest -1.10 ps at u_block_state.state_q[0]$_DFF_P_/D" in result.stdout


def test_no_slack_row_fails(tmp_path):
    empty = tmp_path / "flow.tsv"
    empty.write_text("worst\tmin\t0.0043\n")
    result = run(empty, SIGNOFF, "--side", "min")
    assert result.returncode == 1 and "no slack row" in result.stdout


def test_unread_row_fails(tmp_path):
    short = variant(tmp_path, "\tdac_code[0]\tu_out.code_q[0]$_DFF_P_/QN", "\tdac_code[0]")
    result = run(short, SIGNOFF, "--side", "min")
    assert result.returncode == 1 and "a slack row of 6 fields, not 7" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "absent.tsv", SIGNOFF, "--side", "min")
    assert result.returncode == 1 and result.stdout.startswith("FAIL") and "missing" in result.stdout


def test_untimed_ends_over_the_limit_are_listed(tmp_path):
    text = SIGNOFF.read_text()
    line = "slack\tmax\tsetup\t0\t0.240000\tu_ingress.code_q[3]$_DFF_P_/D\tsmp_code[3]\n"
    assert line in text
    path = tmp_path / "flow.tsv"
    path.write_text(text.replace(line, ""))
    result = run(path, SIGNOFF, "--side", "max", "--untimed-over", "100")
    assert result.returncode == 0, result.stdout
    assert "ends that only sign-off times, all over 100 ps: 1, least slack 240.0 ps" in result.stdout
    result = run(path, SIGNOFF, "--side", "max", "--untimed-over", "300")
    assert result.returncode == 1 and "FAIL 1 ends only in sign-off's table" in result.stdout
