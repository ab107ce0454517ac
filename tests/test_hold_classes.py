import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "hold_classes.py"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)


def signoff_table(path, rows):
    path.write_text("".join(f"slack\tmin\thold\t0\t{slack}\t{end}\t{start}\n" for end, start, slack in rows))
    return path


def test_classes_and_worst(tmp_path):
    table = signoff_table(tmp_path / "sta.tsv", [
        ("u_a.q_reg/D", "smp_code[3]", 0.0041),
        ("u_a.q_reg/SI", "u_b.q_reg/QN", 0.0030),
        ("u_coef_lane1.u_macro/waddr_in[0]", "u_b.q_reg/QN", 0.0065),
        ("u_lane3/chain_in_ps[2]", "u_hop.q_reg/QN", 0.0120),
        ("u_c.q_reg/D", "u_b.q_reg/QN", 0.0200),
    ])
    result = run("--signoff", f"top={table}", "--tile-copies", "top")
    assert result.returncode == 0, result.stdout
    lines = {line.split()[1]: line.split() for line in result.stdout.splitlines()[1:]}
    assert lines["inputs"][4] == "4.1"
    assert lines["scan"][4] == "3.0"
    assert lines["macros"][2] == "2" and lines["macros"][4] == "6.5"
    assert lines["registers"][4] == "20.0"


def test_unread_row_fails(tmp_path):
    table = tmp_path / "sta.tsv"
    table.write_text("slack\tmin\thold\t0\t0.004\tu_a.q_reg/D\n")
    result = run("--signoff", f"top={table}")
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "not 7" in result.stdout


def test_empty_table_fails(tmp_path):
    table = tmp_path / "sta.tsv"
    table.write_text("worst\tmin\t0.1\n")
    result = run("--signoff", f"top={table}")
    assert result.returncode == 1
    assert "no hold end" in result.stdout
