import csv
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cell_classes"


def copy_cases(folder):
    cases = Path(folder) / "cases"
    shutil.copytree(CASES, cases)
    return cases


def classes(folder, cases=CASES, power=True, extra=()):
    arguments = [sys.executable, str(ROOT / "scripts" / "cell_classes.py"), "--level", "small", "--dumps", str(cases),
                 "--stage-report", str(cases / "stage_report.log"), "--synthesis", str(cases / "cell_stats.json"),
                 "--rst", str(Path(folder) / "classes.rst"), "--csv", str(Path(folder) / "classes.csv"), *extra]
    if power:
        arguments += ["--power", str(cases / "instances.tsv"), "--signoff-report", str(cases / "report.json")]
    return subprocess.run(arguments, capture_output=True, text=True)


def table(folder):
    with open(Path(folder) / "classes.csv") as handle:
        return {row["class"]: row for row in csv.DictReader(handle)}


def replace(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_small_layout_is_classed(tmp_path):
    result = classes(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = table(tmp_path)
    assert rows["synthesized logic"]["final_cells"] == "4"
    assert rows["synthesized logic"]["new_at_stage"] == "5"
    assert rows["synthesized logic"]["share_pct"] == "37.04"
    assert rows["port buffers"]["final_cells"] == "2"
    assert rows["scan port buffers"]["final_cells"] == "1"
    assert rows["clock tree"]["final_cells"] == "2"
    assert rows["hold repair after the tree"]["final_cells"] == "1"
    assert rows["ECO"]["final_cells"] == "1"
    assert rows["total counted by the stage report"]["final_cells"] == "21"
    assert rows["total counted by the stage report"]["power_mw"] == "0.2700"
    assert rows["taps and ties"]["final_cells"] == "2"
    assert rows["synthesized netlist"]["new_at_stage"] == "6"
    assert "PASS the stage report's 20 standard cells at 6_final equal the dump's" in result.stdout
    assert (tmp_path / "classes.rst").read_text().startswith(".. list-table:: Cells of small by class")


def test_scan_en_tree_wins_over_the_stage(tmp_path):
    result = classes(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    rows = table(tmp_path)
    assert rows["scan_en tree"]["final_cells"] == "2"
    assert rows["scan_en tree"]["stage"] == "3_3_place_gp to 5_1_grt"
    assert rows["timing-driven placement buffers"]["new_at_stage"] == "2"
    assert rows["timing-driven placement buffers"]["final_cells"] == "0"
    assert rows["repair_design at global route"]["final_cells"] == "1"


def test_name_that_comes_back_counts_from_its_return(tmp_path):
    result = classes(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert table(tmp_path)["setup repair at global route"]["final_cells"] == "2"


def test_counts_without_power(tmp_path):
    result = classes(tmp_path, power=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert table(tmp_path)["clock tree"]["power_mw"] == ""


def test_missing_stage_dump_fails(tmp_path):
    cases = copy_cases(tmp_path)
    (cases / "base" / "4_cts.tsv").unlink()
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "4_cts.tsv: the stage's dump is missing" in result.stdout
    assert not (tmp_path / "classes.csv").exists()


def test_unparsed_line_fails(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "base" / "3_place.tsv", "load_slew6\tBUFx2_ASAP7_75t_L\t0.08748\tcell\t-",
            "load_slew6\tBUFx2_ASAP7_75t_L\t0.08748 cell")
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "3_place.tsv:15: unparsed line" in result.stdout


def test_unknown_kind_fails(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "eco" / "6_final.tsv", "FILLER_0_1\tFILLERxp5_ASAP7_75t_L\t0.02187\tfill",
            "FILLER_0_1\tFILLERxp5_ASAP7_75t_L\t0.02187\tspacer")
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "unparsed line: FILLER_0_1" in result.stdout


def test_cell_of_no_class_fails(tmp_path):
    cases = copy_cases(tmp_path)
    for stage in ("base/3_place", "base/4_cts", "base/5_1_grt", "base/6_final", "eco/6_final"):
        with open(cases / f"{stage}.tsv", "a") as handle:
            handle.write("spare1\tBUFx2_ASAP7_75t_L\t0.08748\tcell\t-\n")
    result = classes(tmp_path, cases, power=False)
    assert result.returncode != 0
    assert "1 cells fit no class: spare1 (BUFx2_ASAP7_75t_L, new at base/3_place)" in result.stdout


def test_totals_that_do_not_add_up_fail(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "stage_report.log", "summary 6_final: standard cells 20,", "summary 6_final: standard cells 19,")
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "the stage report counts 19 standard cells at 6_final, the dump 20" in result.stdout


def test_stage_report_without_counts_fails(tmp_path):
    cases = copy_cases(tmp_path)
    (cases / "stage_report.log").write_text("summary 6_final: setup WNS 20.3 ps\n")
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "no summary line with standard cells" in result.stdout


def test_synthesized_count_that_differs_fails(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "cell_stats.json", '"cells": 6', '"cells": 7')
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "synthesis counts 7 cells, the synthesized database 6" in result.stdout


def test_instance_without_power_fails(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "instances.tsv", "hold14\tBUFx2_ASAP7_75t_L\t6e-06\t3e-06\t1e-06\t1e-05\n", "")
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "no power for hold14" in result.stdout


def test_power_of_another_layout_fails(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "instances.tsv", "hold14\tBUFx2_ASAP7_75t_L", "hold14\tBUFx4_ASAP7_75t_L")
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "hold14 is BUFx4_ASAP7_75t_L, the layout has BUFx2_ASAP7_75t_L" in result.stdout


def test_signoff_power_that_differs_fails(tmp_path):
    cases = copy_cases(tmp_path)
    replace(cases / "report.json", '"power_mw": 5.270001', '"power_mw": 5.3')
    result = classes(tmp_path, cases)
    assert result.returncode != 0
    assert "sign-off's power less its macros 0.300 mW" in result.stdout


def test_spare_cells_have_a_class_of_their_own():
    sys.path.insert(0, str(ROOT / "scripts"))
    import cell_classes

    row = ("NAND2x2_ASAP7_75t_L", 0.2, "cell", "-")
    assert cell_classes.classify("spare_07_nand2", "base/2_floorplan", row) == "spares"
    assert cell_classes.classify("spare_07_flop1", "base/2_floorplan", ("SDFHx1_ASAP7_75t_L", 0.3, "cell", "-")) == "spares"
    assert cell_classes.classify("spare_07_tiehi", "base/2_floorplan", ("TIEHIx1_ASAP7_75t_L", 0.1, "tie", "-")) == "taps_ties"
    assert cell_classes.classify("spare_07_mux", "base/2_floorplan", row) is None
