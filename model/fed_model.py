# ============================================================================
# fed_model.py
# Bit-exact reference model of the FED engine
# ============================================================================

import numpy as np

TILE = 64
CORE = 48
HALO = 8
PIXEL_MAX = 65535
MAX_SUBSTEPS = 5

BINOMIAL = (1, 4, 6, 4, 1)

# R[k] = floor(2^20 / (32 + k) + 1/2), k = 0 to 32
RECIPROCAL_TABLE = np.array(
    [(2 * 1048576 + 32 + k) // (2 * (32 + k)) for k in range(33)],
    dtype=np.int64)


# ----------------------------------------------------------------------------
# Conductance
# ----------------------------------------------------------------------------

# Operands beyond the tile edge are taken from the nearest tile pixel. This
# only sets g within 3 pixels of the tile edge, which never reaches a core.
def smooth(L):
    rows, cols = np.shape(L)
    padded = np.pad(np.asarray(L, dtype=np.int64), 2, mode="edge")

    horizontal = sum(w * padded[:, j:j + cols] for j, w in enumerate(BINOMIAL))
    total = sum(w * horizontal[i:i + rows, :] for i, w in enumerate(BINOMIAL))

    return (total + 128) >> 8


def scharr(S):
    rows, cols = S.shape
    padded = np.pad(S, 1, mode="edge")

    def shifted(down, right):
        return padded[1 + down:1 + down + rows, 1 + right:1 + right + cols]

    gx = (3 * (shifted(-1, 1) - shifted(-1, -1))
          + 10 * (shifted(0, 1) - shifted(0, -1))
          + 3 * (shifted(1, 1) - shifted(1, -1)))
    gy = (3 * (shifted(1, -1) - shifted(-1, -1))
          + 10 * (shifted(1, 0) - shifted(-1, 0))
          + 3 * (shifted(1, 1) - shifted(-1, 1)))
    return gx, gy


def conductance_from_x(X):
    """g = 256 / (1 + X / 65536) through the interpolated reciprocal table."""
    Y = np.asarray(X, dtype=np.int64) + 65536

    # Leading one
    exponent = np.full(Y.shape, 16, dtype=np.int64)
    for bit in range(17, 32):
        exponent += (Y >> bit) != 0

    # Table and interpolation
    fraction = np.left_shift(Y, 31 - exponent) & 0x7FFFFFFF
    index = fraction >> 26
    weight = (fraction >> 18) & 0xFF
    upper = RECIPROCAL_TABLE[index]
    lower = RECIPROCAL_TABLE[index + 1]
    reciprocal = upper - (((upper - lower) * weight + 128) >> 8)

    # Scale and cap
    shift = exponent - 9
    g = (reciprocal + np.left_shift(1, shift - 1)) >> shift
    return np.minimum(g, 255).astype(np.uint8)


def conductance_tile(L, inv_k2):
    """g of every tile pixel, from the pass's input L."""
    gx, gy = scharr(smooth(L))

    ax = np.abs(gx) >> 5
    ay = np.abs(gy) >> 5
    m = ax * ax + ay * ay
    X = (m * int(inv_k2)) >> 16

    return conductance_from_x(X)


# ----------------------------------------------------------------------------
# Update substep
# ----------------------------------------------------------------------------

def flux_sum(L, g, inside):
    """Sum of the four edge fluxes of every pixel."""
    level = np.asarray(L, dtype=np.int64)
    weight = np.asarray(g, dtype=np.int64)
    inside = np.asarray(inside, dtype=bool)
    total = np.zeros(level.shape, dtype=np.int64)

    # East edges
    east = (weight[:, :-1] + weight[:, 1:]) * (level[:, 1:] - level[:, :-1])
    east = np.where(inside[:, :-1] & inside[:, 1:], east, 0)
    total[:, :-1] += east
    total[:, 1:] -= east

    # South edges
    south = (weight[:-1, :] + weight[1:, :]) * (level[1:, :] - level[:-1, :])
    south = np.where(inside[:-1, :] & inside[1:, :], south, 0)
    total[:-1, :] += south
    total[1:, :] -= south

    return total


def substep_tile(L, g, step, inside):
    """One explicit substep with rounding and saturation."""
    delta = (flux_sum(L, g, inside) * int(step) + (1 << 21)) >> 22
    updated = np.asarray(L, dtype=np.int64) + delta
    return np.clip(updated, 0, PIXEL_MAX).astype(np.uint16)


# ----------------------------------------------------------------------------
# Windows, passes and levels
# ----------------------------------------------------------------------------

def plane_window(plane, top, left, size):
    """Square window of the plane with edge replication and inside mask."""
    height, width = plane.shape
    rows = np.arange(top, top + size)
    cols = np.arange(left, left + size)

    window = plane[np.clip(rows, 0, height - 1)[:, None],
                   np.clip(cols, 0, width - 1)[None, :]]
    inside = (((rows >= 0) & (rows < height))[:, None]
              & ((cols >= 0) & (cols < width))[None, :])
    return window.astype(np.uint16), inside


def load_window(plane, tx, ty):
    return plane_window(plane, CORE * ty - HALO, CORE * tx - HALO, TILE)


def tile_pass(window, inside, inv_k2, steps):
    g = conductance_tile(window, inv_k2)

    L = np.asarray(window, dtype=np.uint16)
    for step in steps:
        L = substep_tile(L, g, step, inside)
    return L


def run_level(plane, inv_k2, steps):
    plane = np.asarray(plane, dtype=np.uint16)
    height, width = plane.shape
    if height % CORE or width % CORE:
        raise ValueError(f"plane {width}x{height} is not a whole number of cores")
    if len(steps) > MAX_SUBSTEPS:
        raise ValueError(f"{len(steps)} substeps leave no valid core")

    result = np.zeros_like(plane)
    for ty in range(height // CORE):
        for tx in range(width // CORE):
            window, inside = load_window(plane, tx, ty)
            after = tile_pass(window, inside, inv_k2, steps)
            result[CORE * ty:CORE * (ty + 1), CORE * tx:CORE * (tx + 1)] = \
                after[HALO:HALO + CORE, HALO:HALO + CORE]
    return result


def run(plane, levels):
    """Planes after each level, for levels given as (inv_k2, steps)."""
    planes = []
    current = np.asarray(plane, dtype=np.uint16)
    for inv_k2, steps in levels:
        current = run_level(current, inv_k2, steps)
        planes.append(current)
    return planes
