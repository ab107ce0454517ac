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


def signoff_format(path, rows):
    lines = ["sdc\tset_propagated_clock\tclocks:clk_core"]
    lines += [f"slack\tmin\thold\t{0 if '/' in start else 1}\t{slack / 1000:.6f}\t{end}\t{start}"
              for end, start, slack in rows]
    path.write_text("\n".join(lines) + "\n")
    return str(path)


def views(tmp_path, input_after, register_after=10.5, signoff_writer=table):
    eco = table(tmp_path / "eco.tsv", [
        ("u_a.q_reg/D", "smp_code[3]", 9.0),
        ("u_a.q_reg/SI", "u_b.q_reg/QN", 8.0),
        ("u_c.q_reg/D", "u_b.q_reg/QN", 12.0),
        ("u_d.q_reg/D", "u_b.q_reg/QN", 80.0),
    ])
    signoff = signoff_writer(tmp_path / "signoff.tsv", [
        ("u_a.q_reg/D", "smp_code[3]", input_after),
        ("u_a.q_reg/SI", "u_b.q_reg/QN", 7.0),
        ("u_c.q_reg/D", "u_b.q_reg/QN", register_after),
        ("u_d.q_reg/D", "u_b.q_reg/QN", 60.0),
    ])
    return ["--level", "oic_tile", "--corner", "ff", "--margin", "3", "--eco", eco, "--signoff", signoff]


# u_c's register path loses 0.8 ps from the level alone to flat timing, u_a's input path more
def flat_views(tmp_path):
    alone = table(tmp_path / "alone.tsv", [
        ("u_a.q_reg/D", "smp_code[3]", 9.0),
        ("u_c.q_reg/D", "u_b.q_reg/QN", 12.0),
        ("u_d.q_reg/D", "u_b.q_reg/QN", 80.0),
    ])
    flat = tmp_path / "flat.tsv"
    flat.write_text(HEADER + "u_lane0/u_a.q_reg/D\thold\t5.0\tu_top/QN\tu_lane0\n"
                    "u_lane0/u_c.q_reg/D\thold\t11.2\tu_lane0/u_b.q_reg/QN\tu_lane0\n"
                    "u_lane1/u_c.q_reg/D\thold\t11.5\tu_lane1/u_b.q_reg/QN\tu_lane1\n"
                    "u_lane0/u_d.q_reg/D\thold\t40.0\tu_lane0/u_b.q_reg/QN\tu_lane0\n"
                    "u_top/D\thold\t1.0\tu_x/QN\t-\n")
    return ["--alone", alone, "--flat", str(flat), "--part", "block"]


def test_losses_within_margin(tmp_path):
    result = run(*views(tmp_path, 6.5))
    assert result.returncode == 0, result.stdout
    assert "inputs" in result.stdout and "+2.50 ps" in result.stdout
    assert "registers" in result.stdout and "+1.50 ps" in result.stdout
    assert "oic_tile ECO hold margin from the residual at ff: 1.50 ps on registers, so 2 ps (3 ps in use)" in result.stdout
    assert "PASS" in result.stdout


def test_loss_over_margin_fails(tmp_path):
    result = run(*views(tmp_path, 6.5, register_after=8.0))
    assert result.returncode == 1
    assert "+4.00 ps" in result.stdout and "needs 4.00 ps, OVER the margin" in result.stdout
    assert "FAIL" in result.stdout


def test_input_loss_is_not_held_to_the_margin(tmp_path):
    result = run(*views(tmp_path, 5.0))
    assert result.returncode == 0, result.stdout
    assert "+4.00 ps" in result.stdout and "not held to the margin" in result.stdout
    assert "PASS" in result.stdout


def test_signoff_format_read(tmp_path):
    result = run(*views(tmp_path, 6.5, signoff_writer=signoff_format))
    assert result.returncode == 0, result.stdout
    assert "4 endpoints in both" in result.stdout
    assert "registers     1 ends, worst loss  +1.50 ps" in result.stdout


def test_flat_term_added(tmp_path):
    result = run(*views(tmp_path, 6.5), *flat_views(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "registers     1 ends, worst loss  +0.80 ps (12.0 to 11.2 ps at u_c.q_reg/D)" in result.stdout
    assert "flat +0.80 ps, needs 2.30 ps, within the margin" in result.stdout
    assert "oic_tile ECO hold margin from the residual at ff: 2.30 ps on registers, so 3 ps" in result.stdout


def test_flat_term_over_margin_fails(tmp_path):
    result = run(*views(tmp_path, 6.5, register_after=9.7))
    assert result.returncode == 0, result.stdout
    result = run(*views(tmp_path, 6.5, register_after=9.7), *flat_views(tmp_path))
    assert result.returncode == 1
    assert "flat +0.80 ps, needs 3.10 ps, OVER the margin" in result.stdout
    assert "FAIL" in result.stdout


def test_inputs_under_the_floor_fail(tmp_path):
    result = run(*views(tmp_path, 6.5), "--inputs-floor", "8.57")
    assert result.returncode == 1
    assert "inputs at sign-off: worst +6.50 ps at u_a.q_reg/D (from smp_code[3]), floor 8.57 ps, UNDER the floor" \
        in result.stdout
    assert "FAIL" in result.stdout


def test_inputs_over_the_floor_pass(tmp_path):
    result = run(*views(tmp_path, 6.5), "--inputs-floor", "5.01")
    assert result.returncode == 0, result.stdout
    assert "floor 5.01 ps, at or over the floor" in result.stdout
    assert "PASS" in result.stdout


def test_inputs_floor_without_input_paths_fails(tmp_path):
    arguments = views(tmp_path, 6.5)
    signoff = table(tmp_path / "registers.tsv", [("u_c.q_reg/D", "u_b.q_reg/QN", 10.5)])
    arguments[arguments.index("--signoff") + 1] = signoff
    result = run(*arguments, "--inputs-floor", "5.01")
    assert result.returncode == 1
    assert "no input path, so the floor cannot be checked" in result.stdout


def test_missing_table_fails(tmp_path):
    result = run("--level", "oic_tile", "--corner", "ff", "--margin", "3",
                 "--eco", str(tmp_path / "none.tsv"), "--signoff", str(tmp_path / "none.tsv"))
    assert result.returncode == 1
    assert "FAIL" in result.stdout
