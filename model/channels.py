"""Channel factors R of i.i.d. Rayleigh 4x4 channels, in 16-bit LSBs."""

import numpy as np

from model.lll_model import R_MAX, R_MIN

# LSBs per unit of channel amplitude (entries of H are CN(0,1))
SCALE = 4096

SEED_RAYLEIGH = 20261224


def rayleigh_r(rng, scale=SCALE):
    """One tone: QR of H with a real non-negative diagonal, scaled and rounded to integers."""
    h = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2.0)
    _, r = np.linalg.qr(h)
    diagonal = np.diag(r)
    phase = np.where(np.abs(diagonal) > 0, diagonal / np.maximum(np.abs(diagonal), 1e-300), 1.0)
    r = np.conj(phase)[:, None] * r
    scaled = np.triu(r) * scale
    re = np.clip(np.rint(scaled.real), R_MIN, R_MAX).astype(int)
    im = np.clip(np.rint(scaled.imag), R_MIN, R_MAX).astype(int)
    matrix = [[[int(re[row, col]), int(im[row, col])] for col in range(4)] for row in range(4)]
    for index in range(4):
        matrix[index][index] = [max(matrix[index][index][0], 0), 0]
    return matrix


def rayleigh_set(count, seed=SEED_RAYLEIGH, scale=SCALE):
    rng = np.random.default_rng(seed)
    return [rayleigh_r(rng, scale) for _ in range(count)]
