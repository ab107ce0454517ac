import json
import os
import re
import shutil
import subprocess
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PATCH = ROOT / "tb" / "patches" / "coef_read_versions.patch"
DESIGN = json.loads((ROOT / "design.json").read_text())
BENCH = DESIGN["bench"]
SIGNOFF_CONFIG = tomllib.loads((ROOT / "signoff" / "oic_top.toml").read_text())
MACRO_MODELS = [model for macro in SIGNOFF_CONFIG["macro"] for model in macro.get("model", [])]
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

PERIOD = DESIGN["clocks"][0]["period_ns"]
RELEASE_PERIOD = 0.8889
THREADS = 4
FAILING_SEEDS = [2, 11, 17, 21, 26, 29, 35, 39]
UPDATE_SEEDS = range(1, 9)
READ_CHECK = re.compile(r"^BENCH FAIL cycle \d+: COEF_LO \d+ during the update: [0-9a-f]{8}$")

# Register reads of a master word are answered in the coefficient store and passed on by the
# register block; each mutant changes one of them in its own copy.
FLIPPED_READ = ("rtl/oic_register_block.sv",
                "block_rdata = (target == TARGET_COEF_LOW) ? coef_read_data[31:0] : capture_read_data;",
                "block_rdata = (target == TARGET_COEF_LOW) ? coef_read_data[31:0] ^ 32'h1 : capture_read_data;")

# the stale copy takes register writes only, so during an update it holds the words from before it
STALE_READ = ("rtl/oic_coef_store.sv",
              "  assign register_read_data = master_read_data;\n",
              "  logic [COEF_WIDTH-1:0] stale_copy [64];\n"
              "  logic [COEF_WIDTH-1:0] stale_read;\n"
              "  always_ff @(posedge clk_core) begin\n"
              "    if (register_write) stale_copy[register_write_addr] <= register_write_data;\n"
              "    if (register_read_grant) stale_read <= stale_copy[register_read_addr];\n"
              "  end\n"
              "  assign register_read_data = stale_read;\n")


def project_copy(folder, patched=False, edit=None):
    names = ["design.json", *DESIGN["files"], *BENCH["files"], *MACRO_MODELS]
    for name in names:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, folder / name)

    if patched:
        assert PATCH.is_file(), f"{PATCH} is missing"
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(PATCH)],
                                cwd=folder, capture_output=True, text=True, timeout=60)
        assert result.returncode == 0, result.stdout + result.stderr
        changed = [name for name in names if (folder / name).read_bytes() != (ROOT / name).read_bytes()]
        assert changed == ["tb/oic_tb.sv"], f"the patch changed {changed}"
        leftovers = [path.name for path in folder.rglob("*") if path.suffix in (".orig", ".rej")]
        assert not leftovers, leftovers

    if edit:
        name, old, new = edit
        text = (folder / name).read_text()
        assert text.count(old) == 1, f"the mutant's text matches {text.count(old)} times in {name}"
        (folder / name).write_text(text.replace(old, new))


def kit_cells(folder):
    # the kit models its RVT cells alone, and the flavours share their function
    source = sorted(KIT_MODELS.glob("asap7sc7p5t_SEQ_RVT_*.v"))
    assert len(source) == 1, f"no single sequential cell model under {KIT_MODELS}"
    text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", source[0].read_text())
    used = set()
    for name in DESIGN["files"]:
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_L)\b", (folder / name).read_text()))
    missing = [cell for cell in sorted(used) if f"module {cell} " not in text]
    assert not missing, f"no kit model of {missing}"
    (folder / "kit_cells.v").write_text(text)
    return "kit_cells.v"


def build(folder, jobs):
    verilator = shutil.which("verilator")
    assert verilator, "verilator is not installed"
    command = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1", "-MAKEFLAGS", "OBJCACHE=",
               "--Mdir", "obj", "--prefix", "Vbench", "-o", "bench", "--top-module", BENCH["top"],
               "-Itb", "-Irtl", "-I.", *DESIGN["files"], *MACRO_MODELS, kit_cells(folder), *BENCH["files"]]
    result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=1800)
    (folder / "build.log").write_text(result.stdout)
    assert result.returncode == 0, result.stdout[-4000:]
    assert (folder / "obj" / "bench").is_file(), result.stdout[-4000:]
    return folder


def run(folder, plusargs, period):
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    result = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    output = result.stdout
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    failed = any(line.startswith("BENCH FAIL") for line in lines)
    passed = bool(lines) and lines[-1] == "BENCH PASS"
    crashed = result.returncode != 0 or "%Error" in output or "Assertion failed" in output
    name = f"{plusargs} +period_ns={period}"
    if passed and not failed and not crashed:
        return name, "pass", output
    if failed and not passed:
        return name, "fail", output
    raise AssertionError(f"{name}: no verdict (exit {result.returncode})\n{output[-3000:]}")


def run_all(folder, runs):
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        return list(pool.map(lambda item: run(folder, *item), runs))


def failure_lines(output):
    return [line for line in output.splitlines() if line.startswith("BENCH FAIL cycle")]


VARIANTS = {
    "locked": (False, None),
    "patched": (True, None),
    "flipped": (True, FLIPPED_READ),
    "stale": (True, STALE_READ),
}


# Verilator writes the top's logic into one large C++ file that compiles on one thread, so the four
# benches are built side by side with one thread each.
@pytest.fixture(scope="module")
def benches(tmp_path_factory):
    folders = {name: tmp_path_factory.mktemp(name) for name in VARIANTS}

    def make(name):
        patched, edit = VARIANTS[name]
        try:
            project_copy(folders[name], patched, edit)
            return name, build(folders[name], THREADS // len(VARIANTS))
        except Exception as error:
            return name, error

    with ThreadPoolExecutor(max_workers=len(VARIANTS)) as pool:
        return dict(pool.map(make, VARIANTS))


def bench(benches, name):
    if isinstance(benches[name], Exception):
        raise AssertionError(f"the {name} bench was not built") from benches[name]
    return benches[name]


def test_locked_bench_fails_the_held_update_at_800_ps(benches):
    assert PERIOD == 0.8
    runs = [(f"+test=update_held +seed={seed}", PERIOD) for seed in FAILING_SEEDS]
    results = run_all(bench(benches, "locked"), runs)
    for name, verdict, output in results:
        assert verdict == "fail", f"{name} passed on the locked bench"
        lines = failure_lines(output)
        assert lines and all(READ_CHECK.match(line) for line in lines), f"{name}: {lines}"
        print(name, lines[0])


def test_locked_bench_passes_the_held_update_at_888_9_ps(benches):
    runs = [(f"+test=update_held +seed={seed}", RELEASE_PERIOD) for seed in FAILING_SEEDS]
    results = run_all(bench(benches, "locked"), runs)
    failed = [(name, failure_lines(output)[:2]) for name, verdict, output in results if verdict != "pass"]
    assert not failed


def test_patched_bench_passes(benches):
    periods = (PERIOD, RELEASE_PERIOD)
    runs = [(f"+test=update_held +seed={seed}", period) for seed in FAILING_SEEDS for period in periods]
    runs += [(f"+test={test} +seed={seed}", period) for test in ("update", "update_held") for seed in UPDATE_SEEDS
             for period in periods]
    results = run_all(bench(benches, "patched"), runs)
    failed = [(name, failure_lines(output)[:2]) for name, verdict, output in results if verdict != "pass"]
    assert not failed
    print(f"{len(results)} runs passed")


# The failing seeds are those in which a lane check retires a version during a read, where the
# patched check accepts the most; every read that returns a wrong or stale word must still fail it.
@pytest.mark.parametrize("mutant", ["flipped", "stale"])
def test_patched_bench_fails_a_wrong_read(benches, mutant):
    runs = [(f"+test=update_held +seed={seed}", PERIOD) for seed in FAILING_SEEDS]
    results = run_all(bench(benches, mutant), runs)
    for name, verdict, output in results:
        assert verdict == "fail", f"{name} passed with the {mutant} read"
        caught = [line for line in failure_lines(output) if READ_CHECK.match(line)]
        assert len(caught) == 6, f"{name}: {len(caught)} of the 6 reads during the update failed with the {mutant} read"
        print(mutant, name, caught[0])
