#!/usr/bin/env python3
# ============================================================================
# run.py
# Datapath engine benches against the reference model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

import bench

CONDUCTANCE_LIMIT = 1190
PIXEL_MAX = 65535


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def random_tile(rng):
    return rng.integers(0, PIXEL_MAX + 1, (64, 64), dtype=np.uint16)


def flat_tile(value):
    return np.full((64, 64), value, dtype=np.uint16)


def edge_tile(rng):
    """Bars and a disc at full contrast over mild noise."""
    rows, columns = np.mgrid[0:64, 0:64]
    tile = rng.integers(20000, 20400, (64, 64))
    tile = np.where((columns // 9) % 2 == 1, PIXEL_MAX - tile, tile)
    tile = np.where((rows - 40) ** 2 + (columns - 24) ** 2 < 150, 0, tile)
    return tile.astype(np.uint16)


def checker_tile():
    rows, columns = np.mgrid[0:64, 0:64]
    return np.where((rows + columns) % 2 == 0, 0, PIXEL_MAX).astype(np.uint16)


def ramp_tile():
    rows, columns = np.mgrid[0:64, 0:64]
    return (1000 * columns + 17 * rows).astype(np.uint16)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def update_cases(rng):
    random_g = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    full_g = np.full((64, 64), 255, dtype=np.uint8)
    for border in range(16):
        yield f"random border {border}", random_tile(rng), random_g, int(rng.integers(1, 1 << 16)), border
    yield "flat", flat_tile(31000), full_g, PIXEL_MAX, 0
    yield "flat zero", flat_tile(0), random_g, PIXEL_MAX, 15
    yield "edges", edge_tile(rng), random_g, 8192, 0
    yield "edges full step", edge_tile(rng), full_g, PIXEL_MAX, 6
    yield "checker saturating", checker_tile(), full_g, PIXEL_MAX, 0
    yield "checker small step", checker_tile(), random_g, 1, 9
    tile = random_tile(rng)
    yield "model conductance", tile, bench.fed_model.conductance_tile(tile, 900), 3000, 3


def conductance_cases(rng):
    yield "random", random_tile(rng), 900
    yield "random contrast max", random_tile(rng), PIXEL_MAX
    yield "random contrast zero", random_tile(rng), 0
    yield "flat", flat_tile(12345), PIXEL_MAX
    yield "edges", edge_tile(rng), 40
    yield "edges contrast max", edge_tile(rng), PIXEL_MAX
    yield "checker", checker_tile(), 1
    yield "ramp", ramp_tile(), 2000


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default=str(bench.ROOT / "build" / "unit_dp"))
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    rng = np.random.default_rng(options.seed)
    work = Path(options.build_dir)
    failures = 0

    # Update substep
    executable = bench.build("update_engine", work, {"UPDATE_LANES": options.lanes})
    limit = 4096 // options.lanes + 90
    for name, tile, g, step, border in update_cases(rng):
        result, cycles = bench.run_update(executable, tile, g, step, border, work / "update_run")
        mismatches, expected = bench.update_mismatches(tile, g, step, border, result)
        ok = len(mismatches) == 0 and cycles <= limit
        failures += not ok
        detail = ""
        if len(mismatches):
            row, column = mismatches[0]
            detail = f", {len(mismatches)} mismatches, first ({row}, {column}) " \
                     f"{result[row, column]} against {expected[row, column]}"
        print(f"{'pass' if ok else 'FAIL'}  update {name}: {cycles} cycles, limit {limit}{detail}")

    # Conductance phase
    executable = bench.build("conductance_engine", work)
    for name, tile, inv_k2 in conductance_cases(rng):
        result, cycles = bench.run_conductance(executable, tile, inv_k2, work / "conductance_run")
        mismatches, expected = bench.conductance_mismatches(tile, inv_k2, result)
        ok = len(mismatches) == 0 and cycles <= CONDUCTANCE_LIMIT
        failures += not ok
        detail = ""
        if len(mismatches):
            row, column = mismatches[0]
            detail = f", {len(mismatches)} mismatches, first ({row}, {column}) " \
                     f"{result[row, column]} against {expected[row, column]}"
        print(f"{'pass' if ok else 'FAIL'}  conductance {name}: {cycles} cycles, "
              f"limit {CONDUCTANCE_LIMIT}{detail}")

    print(f"{failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
