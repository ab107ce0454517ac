import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "eco_hold_loss.py"
HEADER = "endpoint\tcheck\tslack_ps\tstartpoint\tcopy\n"


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *args], capture_output=True, text=True)


def table(path, rows):
    path.write_text(HEADER + "".join(f"{end}\thold\t{slack}\t{start}\t-\n" for end, start, slack in rows))
    return str(path)


def views(tmp_path, input_after):
    eco = table(tmp_path / "eco.tsv", [
        ("u_a.q_reg/D", "smp_code[3]", 9.0),
        ("u_a.q_reg/SI", "u_b.q_reg/QN", 8.0),
        ("u_c.q_reg/D", "u_b.q_reg/QN", 12.0),
        ("u_d.q_reg/D", "u_b.q_reg/QN", 80.0),
    ])
    signoff = table(tmp_path / "signoff.tsv", [
        ("u_a.q_reg/D", "smp_code[3]", input_after),
        ("u_a.q_reg/SI", "u_b.q_reg/QN", 7.0),
        ("u_c.q_reg/D", "u_b.q_reg/QN", 10.5),
        ("u_d.q_reg/D", "u_b.q_reg/QN", 60.0),
    ])
    return ["--level", "oic_tile", "--corner", "ff", "--margin", "3", "--eco", eco, "--signoff", signoff]


def test_losses_within_margin(tmp_path):
    result = run(*views(tmp_path, 6.5))
    assert result.returncode == 0, result.stdout
    assert "inputs" in result.stdout and "+2.50 ps" in result.stdout
    assert "registers" in result.stdout and "+1.50 ps" in result.stdout
    assert "PASS" in result.stdout


def test_loss_over_margin_fails(tmp_path):
    result = run(*views(tmp_path, 5.0))
    assert result.returncode == 1
    assert "+4.00 ps" in result.stdout and "OVER the margin" in result.stdout
    assert "FAIL" in result.stdout


def test_missing_table_fails(tmp_path):
    result = run("--level", "oic_tile", "--corner", "ff", "--margin", "3",
                 "--eco", str(tmp_path / "none.tsv"), "--signoff", str(tmp_path / "none.tsv"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout
