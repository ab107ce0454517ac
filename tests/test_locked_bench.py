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
BUILD = Path(os.environ.get("LOCKED_BENCH_BUILD", ROOT / "build" / "locked_bench"))
DESIGN = json.loads((ROOT / "design.json").read_text())
BENCH = DESIGN["bench"]
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"

PERIOD = DESIGN["clocks"][0]["period_ns"]
THREADS = 4
READS_DURING_UPDATE = 6
READ_CHECK = re.compile(r"^BENCH FAIL cycle \d+: COEF_LO \d+ during the update: [0-9a-f]{8}$")

# In these seeds of the held update a lane check retires a master word's version while a register
# read of it is in flight. They failed at 800 ps until the bench's model kept the versions that
# stood at the read's request, and there the check accepts the most.
HELD_SEEDS = [2, 11, 17, 21, 26, 29, 35, 39]

# Register reads of a master word are answered in the coefficient store and passed on by the
# register block; each bad copy changes one of them.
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


# the SRAM models stand in the top's sign-off configuration or a file it includes
def macro_models(name):
    config = tomllib.loads((ROOT / name).read_text())
    includes = config.get("include", [])
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    for include in [includes] if isinstance(includes, str) else includes:
        models += macro_models(include)
    return models


MACRO_MODELS = macro_models("signoff/oic_top.toml")

VARIANTS = {
    "design": None,
    "flipped": FLIPPED_READ,
    "stale": STALE_READ,
}


def project_copy(folder, edit=None):
    assert MACRO_MODELS, "the top's sign-off configuration names no SRAM model"
    names = ["design.json", *DESIGN["files"], *BENCH["files"], *MACRO_MODELS]
    for name in names:
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, folder / name)

    if edit:
        name, old, new = edit
        text = (folder / name).read_text()
        assert text.count(old) == 1, f"the bad read's text matches {text.count(old)} times in {name}"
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


def held_update_runs(folder):
    runs = [(f"+test=update_held +seed={seed}", PERIOD) for seed in HELD_SEEDS]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        return list(pool.map(lambda item: run(folder, *item), runs))


def failure_lines(output):
    return [line for line in output.splitlines() if line.startswith("BENCH FAIL cycle")]


# Verilator writes the top's logic into one large C++ file that compiles on one thread, so the
# benches are built side by side with one thread each.
@pytest.fixture(scope="module")
def benches():
    def make(name):
        folder = BUILD / name
        try:
            shutil.rmtree(folder, ignore_errors=True)
            folder.mkdir(parents=True)
            project_copy(folder, VARIANTS[name])
            return name, build(folder, THREADS // len(VARIANTS))
        except Exception as error:
            return name, error

    with ThreadPoolExecutor(max_workers=len(VARIANTS)) as pool:
        return dict(pool.map(make, VARIANTS))


def bench(benches, name):
    if isinstance(benches[name], Exception):
        raise AssertionError(f"the {name} bench was not built") from benches[name]
    return benches[name]


def test_held_update_passes_at_800_ps(benches):
    assert PERIOD == 0.8
    results = held_update_runs(bench(benches, "design"))
    for name, verdict, output in results:
        print(name, verdict)
    failed = [(name, failure_lines(output)[:2]) for name, verdict, output in results if verdict != "pass"]
    assert not failed


@pytest.mark.parametrize("variant", ["flipped", "stale"])
def test_held_update_fails_a_wrong_read(benches, variant):
    results = held_update_runs(bench(benches, variant))
    for name, verdict, output in results:
        assert verdict == "fail", f"{name} passed with the {variant} read"
        caught = [line for line in failure_lines(output) if READ_CHECK.match(line)]
        assert len(caught) == READS_DURING_UPDATE, \
            f"{name}: {len(caught)} of the {READS_DURING_UPDATE} reads during the update failed with the {variant} read"
        print(variant, name, caught[0])
