#!/usr/bin/env python3
# ============================================================================
# run.py
# Substep length and result at 6, 8 and 10 lanes
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "unit" / "datapath"))
import bench  # noqa: E402

LANE_COUNTS = (6, 8, 10)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build-dir", default=str(bench.ROOT / "build" / "unit_dp" / "lanes"))
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()

    rng = np.random.default_rng(options.seed)
    tile = rng.integers(0, 65536, (64, 64), dtype=np.uint16)
    g = rng.integers(0, 256, (64, 64), dtype=np.uint8)
    step = int(rng.integers(1, 1 << 16))
    border = 5
    work = Path(options.build_dir)
    failures = 0

    for lanes in LANE_COUNTS:
        executable = bench.build("update_engine", work, {"UPDATE_LANES": lanes})
        result, cycles = bench.run_update(executable, tile, g, step, border, work / f"run{lanes}")
        mismatches, _ = bench.update_mismatches(tile, g, step, border, result)
        limit = 4096 // lanes + 90
        line = f"lanes {lanes}: substep {cycles} cycles, limit {limit}"
        if len(mismatches):
            line += f", {len(mismatches)} pixels differ from the model"
        if cycles > limit or len(mismatches):
            failures += 1
            line += "  FAIL"
        print(line)

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
