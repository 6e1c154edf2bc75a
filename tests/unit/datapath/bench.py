# ============================================================================
# bench.py
# Build and run the datapath engine benches
# ============================================================================

import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
BENCH_DIR = Path(__file__).resolve().parent

sys.path.insert(0, str(ROOT / "model"))
import fed_model  # noqa: E402

SOURCES = {
    "update_engine": ["update_engine.sv", "update_lane.sv", "clock_gate.sv"],
    "conductance_engine": ["conductance_engine.sv", "conductance_lane.sv",
                           "reciprocal_table.sv", "clock_gate.sv"],
}

CELL_MODELS = ["ICGx1_ASAP7_75t_R.sv"]


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def build(top, build_dir, parameters=None):
    """Compile the bench of one engine and return its executable."""
    parameters = parameters or {}
    tag = "_".join(f"{name}{value}" for name, value in sorted(parameters.items()))
    work = Path(build_dir) / (top + ("_" + tag if tag else ""))
    work.mkdir(parents=True, exist_ok=True)

    files = [ROOT / "rtl" / name for name in SOURCES[top]]
    files += [ROOT / "tests" / "models" / name for name in CELL_MODELS]
    files.append(BENCH_DIR / f"{top}_tb.sv")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise FileNotFoundError("missing sources: " + ", ".join(missing))

    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal",
               "-O2", "--top-module", f"{top}_tb", "-Mdir", str(work / "obj"),
               "-o", "bench"]
    command += [f"-G{name}={value}" for name, value in parameters.items()]
    command += [str(path) for path in files]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL,
                   stderr=subprocess.PIPE, text=True)
    return work / "obj" / "bench"


def simulate(executable, arguments, work):
    result = subprocess.run([str(executable)] + [f"+{key}={value}" for key, value in arguments.items()],
                            cwd=work, capture_output=True, text=True)
    if result.returncode != 0 or "cycles" not in result.stdout:
        raise RuntimeError(f"simulation failed:\n{result.stdout}{result.stderr}")
    cycles = int(result.stdout.split("cycles")[-1].split()[0])
    return cycles


# ----------------------------------------------------------------------------
# Buffer images
# ----------------------------------------------------------------------------

def level_words(tile):
    """1,024 words of four pixels, leftmost in the low bits."""
    pixels = np.asarray(tile, dtype=np.uint64).reshape(1024, 4)
    return [int(sum(int(p) << (16 * k) for k, p in enumerate(word))) for word in pixels]


def conductance_words(g):
    pixels = np.asarray(g, dtype=np.uint64).reshape(512, 8)
    return [int(sum(int(p) << (8 * k) for k, p in enumerate(word))) for word in pixels]


def write_words(path, words):
    Path(path).write_text("".join(f"{word:016x}\n" for word in words))


def read_words(path, count):
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    if len(words) != count:
        raise RuntimeError(f"{path}: {len(words)} words, expected {count}")
    return words


def tile_from_level_words(words):
    return np.array([[(word >> (16 * k)) & 0xFFFF for k in range(4)] for word in words],
                    dtype=np.uint16).reshape(64, 64)


def tile_from_conductance_words(words):
    return np.array([[(word >> (8 * k)) & 0xFF for k in range(8)] for word in words],
                    dtype=np.uint8).reshape(64, 64)


def inside_from_border(border):
    """Tile pixels inside the plane for border bits {bottom, top, right, left}."""
    inside = np.ones((64, 64), dtype=bool)
    if border & 1:
        inside[:, :8] = False
    if border & 2:
        inside[:, 56:] = False
    if border & 4:
        inside[:8, :] = False
    if border & 8:
        inside[56:, :] = False
    return inside


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_update(executable, tile, g, step, border, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    write_words(work / "source.hex", level_words(tile))
    write_words(work / "conductance.hex", conductance_words(g))
    cycles = simulate(executable, {
        "source": "source.hex",
        "conductance": "conductance.hex",
        "result": "result.hex",
        "step": step,
        "border": border,
    }, work)
    result = tile_from_level_words(read_words(work / "result.hex", 1024))
    return result, cycles


def run_conductance(executable, tile, inv_k2, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    write_words(work / "source.hex", level_words(tile))
    cycles = simulate(executable, {
        "source": "source.hex",
        "result": "result.hex",
        "inv_k2": inv_k2,
    }, work)
    result = tile_from_conductance_words(read_words(work / "result.hex", 512))
    return result, cycles


def update_mismatches(tile, g, step, border, result):
    expected = fed_model.substep_tile(tile, g, step, inside_from_border(border))
    return np.argwhere(result != expected), expected


def conductance_mismatches(tile, inv_k2, result):
    expected = fed_model.conductance_tile(tile, inv_k2)
    core = (slice(3, 61), slice(3, 61))
    return np.argwhere(result[core] != expected[core]) + 3, expected
