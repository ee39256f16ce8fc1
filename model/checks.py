"""Output conditions of a reduced tone. Each check returns a list of failures, empty when it passes."""

import math

from model.lll_model import (
    RECIP_REL_ERROR,
    R_MAX,
    STATUS_CAP,
    STATUS_FORMAT,
    gdet,
    gmul,
    reduce_tone,
)

# A reduced component is at most r_ii/2 + 32768 * RECIP_REL_ERROR (2.29 LSB). On integers that is
# 2 |x| <= r_ii + 4, which is the rule below.
SIZE_TOLERANCE_LSB = 2
assert (R_MAX + 1) * RECIP_REL_ERROR < SIZE_TOLERANCE_LSB + 0.5

# A pair last reduced with the reciprocal of a swap's norm N, held for the rounded diagonal n, has a
# further relative error of at most 0.5/n in its quotient, whose size is at most 128.5 while mu is in
# range. That adds 64.25 LSB, so 2 |x| <= r_ii + 2 * 67 there.
NORM_RECIPROCAL_TOLERANCE_LSB = 67


def check_lovasz(r, delta, status):
    if status & (STATUS_CAP | STATUS_FORMAT):
        return []
    failures = []
    for k in range(2, 5):
        d = r[k - 2][k - 2][0]
        a_re, a_im = r[k - 2][k - 1]
        b = r[k - 1][k - 1][0]
        n = a_re * a_re + a_im * a_im + b * b
        # a zero column passes, as in the loop
        if n and delta * d * d > 256 * n:
            failures.append(f"Lovasz condition fails at k={k}: {delta}*{d}^2 > 256*{n}")
    return failures


def check_size_reduced(r, skipped=(), norm_pairs=()):
    failures = []
    for j in range(2, 5):
        for i in range(1, j):
            if (i, j) in skipped:
                continue
            diagonal = r[i - 1][i - 1][0]
            # a zero diagonal has reciprocal 0, so its pairs are never reduced
            if diagonal == 0:
                continue
            tolerance = NORM_RECIPROCAL_TOLERANCE_LSB if (i, j) in norm_pairs else SIZE_TOLERANCE_LSB
            for part, name in ((0, "Re"), (1, "Im")):
                value = r[i - 1][j - 1][part]
                if 2 * abs(value) > diagonal + 2 * tolerance:
                    failures.append(f"{name} r{i}{j} = {value} is not size-reduced against r{i}{i} = {diagonal}")
    return failures


def check_unimodular(t):
    det = gdet(t)
    if det in ((1, 0), (-1, 0), (0, 1), (0, -1)):
        return []
    return [f"det(T) = {det[0]}{det[1]:+}i is not a Gaussian unit"]


def gaussian_product(left, right):
    size = len(left)
    result = []
    for row in range(size):
        line = []
        for col in range(size):
            re = im = 0
            for inner in range(size):
                p_re, p_im = gmul(left[row][inner], right[inner][col])
                re += p_re
                im += p_im
            line.append((re, im))
        result.append(line)
    return result


def gram(b):
    """B^H B of a 4x4 Gaussian integer matrix."""
    adjoint = [[(b[col][row][0], -b[col][row][1]) for col in range(4)] for row in range(4)]
    return gaussian_product(adjoint, b)


def gram_ratio(r_in, r_out, t, error_bound):
    """Largest Gram difference over its bound, and a list of the entries beyond it."""
    reference = gram(gaussian_product(r_in, t))
    output = gram(r_out)
    t_norm = [math.sqrt(sum(t[row][col][0] ** 2 + t[row][col][1] ** 2 for row in range(4))) for col in range(4)]
    image_norm = [math.sqrt(reference[col][col][0]) for col in range(4)]
    worst = 0.0
    failures = []
    for p in range(4):
        for q in range(4):
            diff = math.hypot(output[p][q][0] - reference[p][q][0], output[p][q][1] - reference[p][q][1])
            bound = error_bound * (image_norm[p] * t_norm[q] + t_norm[p] * image_norm[q])
            bound += error_bound * error_bound * t_norm[p] * t_norm[q]
            if diff > bound * (1 + 1e-9):
                failures.append(f"Gram entry ({p + 1},{q + 1}) differs by {diff:.1f}, bound {bound:.1f}")
            if bound > 0:
                worst = max(worst, diff / bound)
    return worst, failures


def check_gram(r_in, r_out, t, error_bound):
    """R_out^H R_out against T^H R_in^H R_in T.

    The rotations make R_out = Q^H (R_in + E) T with |E| <= error_bound (2-norm), so entry (p, q) may
    differ by error_bound * (|R_in t_p| |t_q| + |t_p| |R_in t_q|) + error_bound^2 |t_p| |t_q|.
    """
    return gram_ratio(r_in, r_out, t, error_bound)[1]


def check_tone(r_in, delta, cap, r_out=None, t_out=None, status=None, swaps=None, result=None):
    """Check the given output, or the model's own, against the model's run of r_in with error tracking."""
    if result is None:
        result = reduce_tone(r_in, delta, cap, track_error=True)
    r_out = result.r if r_out is None else r_out
    t_out = result.t if t_out is None else t_out
    status = result.status if status is None else status
    failures = []
    if swaps is not None and swaps > cap:
        failures.append(f"{swaps} swaps exceed the cap {cap}")
    if status & STATUS_CAP and swaps is not None and swaps != cap:
        failures.append(f"cap status with {swaps} swaps at cap {cap}")
    failures += check_lovasz(r_out, delta, status)
    failures += check_size_reduced(
        r_out, result.skipped if status & STATUS_FORMAT else (), result.norm_reciprocal_pairs)
    failures += check_unimodular(t_out)
    failures += check_gram(r_in, r_out, t_out, result.error_bound)
    return failures
