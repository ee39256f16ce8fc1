"""Write the test vectors in tests/cases/ and their README.

Run from the repository root: python3 -m model.gen_vectors
"""

import argparse
import math
import os
import statistics
from dataclasses import dataclass

import numpy as np

from model.channels import SCALE, SEED_RAYLEIGH, rayleigh_r, rayleigh_set
from model.checks import check_tone
from model.lll_model import (
    CAP_RESET,
    DELTA_RESET,
    R_MAX,
    R_MIN,
    STATUS_CAP,
    STATUS_FORMAT,
    copy_matrix,
    identity_t,
    lovasz_norm,
    lovasz_passes,
    r_from_entries,
    recip,
    reduce_tone,
    rnd14,
    round_shift,
    rsqrt,
    size_reduce,
    swap_rotate,
    vector_line,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")


@dataclass
class CaseFile:
    name: str
    delta: int
    cap: int
    purpose: str
    tones: list


def format_causes(result):
    """Where the format status came from: 'loop-mu', 'final-t', 'rotation' and so on."""
    causes = []
    for event in result.events:
        if event[0] == "reduce" and event[3].startswith("overflow"):
            causes.append(f"{event[4]}-{event[3].split('-')[1]}")
        if event[0] == "swap" and not event[2]:
            causes.append("rotation")
    return causes


# Rayleigh stream

def rayleigh_file():
    return CaseFile(
        "rayleigh.hex", DELTA_RESET, CAP_RESET,
        f"Rayleigh channels (i.i.d. CN(0,1), scale {SCALE} LSB, seed {SEED_RAYLEIGH}) at the reset delta "
        "and cap, enough for a 1,200-tone slot and for a steady stream well beyond tone 256.",
        rayleigh_set(1600),
    )


# Zero columns and rank deficiency

def fits_r(r):
    return all(R_MIN <= value <= R_MAX for line in r for entry in line for value in entry)


def zero_column_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 10)
    tones = []
    for position in range(4):
        for _ in range(3):
            r = rayleigh_r(rng)
            for row in range(4):
                r[row][position] = [0, 0]
            tones.append(r)

    # column j an exact Gaussian-integer multiple or sum of earlier columns
    multipliers = [(1, 0), (-1, 0), (0, 1), (1, 1), (2, -1)]
    for j in range(2, 5):
        for i in range(1, j):
            for multiplier in multipliers[: 6 - j]:
                r = rayleigh_r(rng)
                m_re, m_im = multiplier
                for row in range(4):
                    re, im = r[row][i - 1]
                    r[row][j - 1] = [m_re * re - m_im * im, m_re * im + m_im * re]
                if fits_r(r):
                    tones.append(r)
    for j in range(3, 5):
        r = rayleigh_r(rng)
        for row in range(4):
            r[row][j - 1] = [r[row][0][0] + r[row][1][0], r[row][0][1] + r[row][1][1]]
        if fits_r(r):
            tones.append(r)

    # two zero columns
    for first in range(4):
        for second in range(first + 1, 4):
            r = rayleigh_r(rng)
            for row in range(4):
                r[row][first] = [0, 0]
                r[row][second] = [0, 0]
            tones.append(r)
    return CaseFile(
        "zero_column.hex", DELTA_RESET, CAP_RESET,
        "Rayleigh tones with a zero column in each position, two zero columns, and columns that are "
        "Gaussian-integer multiples or sums of earlier ones (a zero diagonal entry).",
        tones,
    )


# Swap cap

def cap_file(cap):
    rng = np.random.default_rng(SEED_RAYLEIGH + 20 + cap)
    tones = []
    while len(tones) < 128:
        r = rayleigh_r(rng)
        if reduce_tone(r, DELTA_RESET, CAP_RESET).swaps > cap:
            tones.append(r)
    return CaseFile(
        f"cap{cap}.hex", DELTA_RESET, cap,
        f"Rayleigh tones that make {cap + 1} or more swaps at cap {CAP_RESET}, reduced at cap {cap}, so every "
        "tone leaves with the cap status after a final pass over every pair.",
        tones,
    )


# Format limit

def random_tone(rng):
    """A tone with log-uniform diagonal and off-diagonal magnitudes, which often leaves the formats."""
    diagonal = [int(10 ** rng.uniform(0.5, 4.5)) for _ in range(4)]
    off_diagonal = {}
    for j in range(2, 5):
        for i in range(1, j):
            magnitude = int(10 ** rng.uniform(1, 4.5))
            off_diagonal[(i, j)] = tuple(int(value) for value in rng.integers(-magnitude, magnitude + 1, 2))
    return r_from_entries(diagonal, off_diagonal)


FORMAT_CAUSES = ["loop-mu", "loop-r", "loop-t", "rotation", "final-mu", "final-r", "final-t"]


def format_limit_file():
    tones = [
        # mu = 200 on the first pair
        r_from_entries([100, 20000, 20000, 20000], {(1, 2): (20000, 0)}),
        r_from_entries([100, 20000, 20000, 20000], {(1, 2): (0, -20000)}),
        # rotation at k = 2 with c = 0.8 and g = 0.6 lifts row 1 of column 3 to 42,000
        r_from_entries([1000, 300, 20000, 20000], {(1, 2): (400, 0), (1, 3): (30000, 0), (2, 3): (30000, 0)}),
        # row 1 of the update of pair (2, 3) leaves 16 bits: mu = 109 times r12 = 200+200i
        r_from_entries([420, 230, 20000, 20000],
                       {(1, 2): (200, 200), (1, 3): (-15000, -15000), (2, 3): (25000, 0)}),
        # normal loop exit, pair (1, 3) in the final pass needs mu = 150
        r_from_entries([200, 300, 20000, 20000], {(1, 3): (30000, 0)}),
    ]

    wanted = {cause: 4 for cause in FORMAT_CAUSES}
    for tone in tones:
        for cause in set(format_causes(reduce_tone(tone))):
            wanted[cause] = wanted.get(cause, 4) - 1
    rng = np.random.default_rng(SEED_RAYLEIGH + 30)
    while any(count > 0 for count in wanted.values()):
        tone = random_tone(rng)
        causes = set(format_causes(reduce_tone(tone)))
        if any(wanted.get(cause, 0) > 0 for cause in causes):
            tones.append(tone)
            for cause in causes:
                wanted[cause] -= 1
    return CaseFile(
        "format_limit.hex", DELTA_RESET, CAP_RESET,
        "Directed and searched tones that set the format status. They cover mu out of range and R or T out "
        "of range in an update, each in the loop and in the final pass, and R out of range in a rotation. "
        "The first is r11 = 100 with r12 = 20,000 (mu = 200).",
        tones,
    )


def cap_format_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 35)
    tones = []
    while len(tones) < 16:
        tone = random_tone(rng)
        result = reduce_tone(tone, DELTA_RESET, 0)
        if result.exit == "cap" and result.status == STATUS_CAP | STATUS_FORMAT:
            tones.append(tone)
    return CaseFile(
        "cap_format.hex", DELTA_RESET, 0,
        "Tones that take the cap exit at cap 0 and then overflow in the final pass, so both status bits "
        "are set.",
        tones,
    )


# Reciprocals after a format exit

def small_tone(rng):
    """A tone with log-uniform entries of up to a few hundred LSB, whose swaps often leave a diagonal entry
    of a few LSB, where rsqrt(N) and the reciprocal of the rounded root differ the most."""
    diagonal = [int(10 ** rng.uniform(0.3, 2.5)) for _ in range(4)]
    off_diagonal = {}
    for j in range(2, 5):
        for i in range(1, j):
            magnitude = int(10 ** rng.uniform(0, 2.8))
            off_diagonal[(i, j)] = tuple(int(value) for value in rng.integers(-magnitude, magnitude + 1, 2))
    return r_from_entries(diagonal, off_diagonal)


def swap_before_format_exit(result):
    """k of a swap whose next update in the loop left the R or T format, or None."""
    loop = [event for event in result.events if event[0] != "reduce" or event[4] == "loop"]
    if len(loop) < 2 or loop[-2][0] != "swap" or not loop[-2][2]:
        return None
    if loop[-1][0] == "reduce" and loop[-1][3] in ("overflow-r", "overflow-t"):
        return loop[-2][1]
    return None


def final_pass_differs(r, t, held, column, reciprocal):
    """True if the final pass over every pair gives another R or T when the reciprocal held for
    r(column, column) is replaced by the given one."""
    outputs = []
    for value in (held[column], reciprocal):
        final_r = copy_matrix(r)
        final_t = copy_matrix(t)
        final_held = dict(held)
        final_held[column] = value
        for j in range(2, 5):
            for i in range(j - 1, 0, -1):
                size_reduce(final_r, final_t, i, j, final_held[i])
        outputs.append((final_r, final_t))
    return outputs[0] != outputs[1]


def held_reciprocal_decides(r_in, delta, cap, column):
    """True if, after a format exit, the final pass gives another R or T when the reciprocal of
    r(column, column) is recip of the stored entry instead of the one held."""
    r = copy_matrix(r_in)
    t = identity_t()
    held = {i: recip(r[i - 1][i - 1][0]) for i in range(1, 4)}
    swaps, k = 0, 2
    while k <= 4:
        if size_reduce(r, t, k - 1, k, held[k - 1]).startswith("overflow"):
            break
        if lovasz_passes(r, k, delta):
            k += 1
            continue
        if swaps == cap:
            return False
        norm_reciprocal = swap_rotate(r, t, k)
        if norm_reciprocal is None:
            break
        held[k - 1] = norm_reciprocal
        if k <= 3:
            held[k] = recip(r[k - 1][k - 1][0])
        swaps += 1
        k = max(k - 1, 2)
    if k > 4:
        return False
    return final_pass_differs(r, t, held, column, recip(r[column - 1][column - 1][0]))


def swap_format_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 60)
    wanted = {4: 48, 3: 16}
    tones = []
    while any(wanted.values()):
        tone = small_tone(rng)
        k = swap_before_format_exit(reduce_tone(tone))
        if wanted.get(k, 0) > 0 and held_reciprocal_decides(tone, DELTA_RESET, CAP_RESET, k - 1):
            tones.append(tone)
            wanted[k] -= 1
    return CaseFile(
        "swap_format.hex", DELTA_RESET, CAP_RESET,
        "Small tones whose loop ends with the format status in the update right after a swap, 48 at k = 4 "
        "and 16 at k = 3. The final pass then reduces against the new r(k-1,k-1) with the swap's rsqrt(N), and "
        "in every tone R or T would come out otherwise with the reciprocal of the rounded root.",
        tones,
    )


# Reciprocals after a dropped swap

def rotated_diagonal(r, k):
    """The new r(k,k) that the rotation of a swap at k computes, rnd14(g r(k-1,k-1)), before the
    rotation's range check."""
    top, bottom = k - 2, k - 1
    a_re, a_im = r[top][bottom]
    b = r[bottom][bottom][0]
    y, h, _ = rsqrt(a_re * a_re + a_im * a_im + b * b)
    return rnd14(round_shift(b * y, 16 - h) * r[top][top][0])


def dropped_swap_exit(r_in, delta, cap):
    """k of a swap at k = 2 or 3 whose rotation left the R format while the reciprocal held for r(k,k)
    was the rsqrt(N) of an earlier swap at k + 1, if the final pass then gives another R or T with the
    reciprocal of the rotation's new r(k,k) in place of the held one; None otherwise."""
    r = copy_matrix(r_in)
    t = identity_t()
    held = {i: recip(r[i - 1][i - 1][0]) for i in range(1, 4)}
    from_norm = set()
    swaps, k = 0, 2
    while k <= 4:
        if size_reduce(r, t, k - 1, k, held[k - 1]).startswith("overflow"):
            return None
        if lovasz_passes(r, k, delta):
            k += 1
            continue
        if swaps == cap:
            return None
        lower = rotated_diagonal(r, k) if k <= 3 else None
        norm_reciprocal = swap_rotate(r, t, k)
        if norm_reciprocal is None:
            if k <= 3 and k in from_norm and final_pass_differs(r, t, held, k, recip(lower)):
                return k
            return None
        held[k - 1] = norm_reciprocal
        from_norm.add(k - 1)
        if k <= 3:
            held[k] = recip(r[k - 1][k - 1][0])
            from_norm.discard(k)
        swaps += 1
        k = max(k - 1, 2)
    return None


def dropped_swap_tone(rng, k):
    """A tone with r(k-1,k-1) and r(k,k) of 24,000 LSB and more, r(k-1,k) and r(k,k+1) up to half the
    diagonal entry of their row and a small r(k+1,k+1). The swap at k+1 gives r(k,k) its rsqrt(N), the
    test at k then often fails, and the swap at k lifts a rotated entry of column k+1 out of 16 bits."""
    def entry(magnitude):
        return tuple(int(value) for value in rng.integers(-magnitude, magnitude + 1, 2))

    diagonal = [int(rng.uniform(20000, 32767)) for _ in range(4)]
    diagonal[k - 2] = int(rng.uniform(24000, 32767))
    diagonal[k - 1] = int(rng.uniform(24000, 32767))
    diagonal[k] = int(10 ** rng.uniform(1, 3))
    off_diagonal = {(i, j): entry(8000) for j in range(2, 5) for i in range(1, j)}
    off_diagonal[(k - 1, k)] = entry(diagonal[k - 2] // 2)
    off_diagonal[(k, k + 1)] = entry(diagonal[k - 1] // 2)
    off_diagonal[(k - 1, k + 1)] = entry(int(10 ** rng.uniform(2, 4.2)))
    return r_from_entries(diagonal, off_diagonal)


def dropped_swap_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 80)
    tones = []
    for k in (2, 3):
        found = 0
        while found < 16:
            tone = dropped_swap_tone(rng, k)
            if dropped_swap_exit(tone, DELTA_RESET, CAP_RESET) == k:
                tones.append(tone)
                found += 1
    return CaseFile(
        "dropped_swap.hex", DELTA_RESET, CAP_RESET,
        "Tones whose loop ends with the format status in the rotation of a swap at k = 2 (16 tones) or k = 3 "
        "(16), while the reciprocal held for r(k,k) is the rsqrt(N) of an earlier swap at k + 1. The final "
        "pass reduces against that rsqrt(N), and in every tone R or T would come out otherwise with the "
        "reciprocal of the new r(k,k) that the dropped rotation computed.",
        tones,
    )


# Lovasz test on stored entries

def rounding_decides(r_in, delta, cap):
    """True if some test right after a swap at k > 2 would decide otherwise on the unrounded norm."""
    r = copy_matrix(r_in)
    t = identity_t()
    swaps, k = 0, 2
    pending_norm = None
    differs = False
    while k <= 4:
        if size_reduce(r, t, k - 1, k).startswith("overflow"):
            break
        passed = lovasz_passes(r, k, delta)
        if pending_norm is not None:
            d = r[k - 2][k - 2][0]
            a_re, a_im = r[k - 2][k - 1]
            exact = a_re * a_re + a_im * a_im + pending_norm
            differs |= (exact == 0 or delta * d * d <= 256 * exact) != passed
            pending_norm = None
        if passed:
            k += 1
            continue
        if swaps == cap:
            break
        norm = lovasz_norm(r, k)
        if not swap_rotate(r, t, k):
            break
        swaps += 1
        if k > 2:
            pending_norm = norm
        k = max(k - 1, 2)
    return differs


def lovasz_round_file():
    tones = []
    for r11 in (19, 20, 21):
        for r22 in (24, 25, 26):
            for r23 in ((3, 2), (2, 3), (-3, 2), (3, -2)):
                for r33 in (16, 17, 18):
                    tones.append(r_from_entries([r11, r22, r33, 100], {(2, 3): r23}))
    decided = sum(rounding_decides(tone, DELTA_RESET, CAP_RESET) for tone in tones)
    return CaseFile(
        "lovasz_round.hex", DELTA_RESET, CAP_RESET,
        "Small tones around r11 = 20, r22 = 25, r23 = 3+2i, r33 = 17, r44 = 100. In that case the swap at "
        "k = 3 leaves r22 = 17, whose square (289) is below the unrounded norm (302), and the test at k = 2 "
        f"fails on the stored entries where it would pass on the norm. In {decided} of the {len(tones)} tones "
        "a test right after a swap is decided this way.",
        tones,
    )


# Carry chain of the Lovasz norm

NORM_MASK = (1 << 32) - 1


def norm_carry_through(x, y, z):
    """Where the norm adder, a carry-save step and then a carry tree, carries out of bits 0 to 6 through
    every one of bits 7 to 22 into bit 23. x, y and z are arrays of the three squares."""
    partial = x ^ y ^ z
    carries = (((x & y) | (x & z) | (y & z)) << 1) & NORM_MASK
    carry_in = ((partial & 0x7F) + (carries & 0x7F)) >> 7
    propagate = ((partial ^ carries) >> 7) & 0xFFFF
    return (carry_in == 1) & (propagate == 0xFFFF)


def norm_carry_tone(rng, mu, passes):
    """A tone whose first test, at k = 2 after a size reduction by mu, makes that carry and would go the
    other way if bit 23 of N were flipped."""
    delta = DELTA_RESET
    while True:
        d = int(rng.integers(6000, 14000))
        a = [int(value) for value in rng.integers(-(d // 2) + 50, d // 2 - 50, 2)]
        r12 = (a[0] + mu[0] * d, a[1] + mu[1] * d)
        if not all(R_MIN <= value <= R_MAX for value in r12):
            continue

        # r22 for which N lies within 2^23 of D * d^2 / 256
        left = delta * d * d
        rest = a[0] * a[0] + a[1] * a[1]
        b_low = int(max(left / 256 - rest - (1 << 23), 0) ** 0.5)
        b_high = int(max(left / 256 - rest + (1 << 23), 0) ** 0.5) + 1
        b = np.arange(b_low, min(b_high, R_MAX) + 1, dtype=np.int64)
        x = np.full_like(b, a[0] * a[0])
        y = np.full_like(b, a[1] * a[1])
        n = x + y + b * b
        flipped = n ^ (1 << 23)
        chosen = norm_carry_through(x, y, b * b)
        chosen &= (left <= 256 * n) == passes
        chosen &= (left <= 256 * flipped) != passes
        if not chosen.any():
            continue

        diagonal = [d, int(b[chosen][0]), int(rng.integers(24000, 32768)), int(rng.integers(24000, 32768))]
        tone = r_from_entries(diagonal, {(1, 2): r12})
        reduced = copy_matrix(tone)
        if size_reduce(reduced, identity_t(), 1, 2) == "done" and reduced[0][1] == a:
            return tone


def norm_carry_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 50)
    multipliers = [(1, 0), (-1, 1), (0, 2), (2, -1), (-2, 0), (1, 1), (0, -1), (-1, -2)]
    tones = [norm_carry_tone(rng, mu, index % 2 == 0) for index, mu in enumerate(multipliers)]
    return CaseFile(
        "norm_carry.hex", DELTA_RESET, CAP_RESET,
        "Tones whose first test, at k = 2 right after a size reduction, is decided within 2^23 of N while "
        "the norm adder carries from bit 6 through bits 7 to 22 after its carry-save step. Half of them "
        "pass the test and half swap, and each would be decided the other way without that carry.",
        tones,
    )


# Left side of the Lovasz test

LEFT_MASK = (1 << 23) - 1
LEFT_DELTA = 255
LEFT_DROPPED_TERM = (1, 6)


def carry_save(first, second, third):
    return first ^ second ^ third, (((first & second) | (first & third) | (second & third)) << 1) & LEFT_MASK


def left_half_product(delta, half, dropped=None):
    """D times a 15-bit half of d^2 as the engine forms it: eight rows to two in four carry-save steps, then a
    Kogge-Stone carry tree. dropped = (level, position) holds that generate term of the tree at 0."""
    rows = [(half << bit) & LEFT_MASK if delta >> bit & 1 else 0 for bit in range(8)]
    sum_a, carry_a = carry_save(rows[0], rows[1], rows[2])
    sum_b, carry_b = carry_save(rows[3], rows[4], rows[5])
    sum_c, carry_c = carry_save(sum_a, carry_a, sum_b)
    sum_d, carry_d = carry_save(carry_b, rows[6], rows[7])
    third_sum, third_carry = carry_save(sum_c, carry_c, sum_d)
    first, second = carry_save(third_sum, third_carry, carry_d)
    generate = first & second
    propagate = first ^ second
    for level in range(1, 6):
        span = 1 << (level - 1)
        upper = LEFT_MASK & ~((1 << span) - 1)
        generate = (generate & ~upper) | ((generate | (propagate & (generate << span))) & upper)
        propagate = (propagate & ~upper) | (propagate & (propagate << span) & upper)
        if dropped and dropped[0] == level:
            generate &= ~(1 << dropped[1])
    return first ^ second ^ ((generate << 1) & LEFT_MASK)


def left_side(delta, square, dropped=None):
    """D * d^2 from the two halves of d^2 split at bit 15, with the term dropped in the low half only."""
    low = left_half_product(delta, square & 0x7FFF, dropped)
    high = left_half_product(delta, (square >> 15) & 0x7FFF)
    return (high << 15) + low


def left_carry_tone(rng, mu, passes):
    """A tone whose first test, at k = 2 after a size reduction by mu, would go the other way without the
    generate term of bits 5 and 6 in the low half of D * d^2."""
    delta = LEFT_DELTA
    while True:
        d = int(rng.integers(4000, 14000))
        left = delta * d * d
        dropped_left = left_side(delta, d * d, LEFT_DROPPED_TERM)
        # Without the term a pass turns into a swap where the sum comes out high, and the reverse
        if dropped_left == left or (dropped_left > left) != passes:
            continue

        # r22 for which 256 N lies between D * d^2 and the sum without the term
        low, high = (left, dropped_left - 1) if passes else (dropped_left, left - 1)
        for _ in range(1000):
            a = [int(value) for value in rng.integers(-(d // 2) + 50, d // 2 - 50, 2)]
            r12 = (a[0] + mu[0] * d, a[1] + mu[1] * d)
            rest = a[0] * a[0] + a[1] * a[1]
            if not all(R_MIN <= value <= R_MAX for value in r12) or high // 256 < rest:
                continue
            b = math.isqrt(high // 256 - rest)
            n = rest + b * b
            if 256 * n < low:
                continue

            diagonal = [d, b, int(rng.integers(24000, 32768)), int(rng.integers(24000, 32768))]
            tone = r_from_entries(diagonal, {(1, 2): r12})
            reduced = copy_matrix(tone)
            if size_reduce(reduced, identity_t(), 1, 2) == "done" and reduced[0][1] == a:
                assert lovasz_passes(reduced, 2, delta) == passes
                return tone


def left_carry_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 70)
    multipliers = [(1, 0), (-1, 1), (0, 2), (2, -1), (-2, 0), (1, 1), (0, -1), (-1, -2)]
    tones = [left_carry_tone(rng, mu, index % 2 == 0) for index, mu in enumerate(multipliers)]
    return CaseFile(
        "lovasz_left.hex", LEFT_DELTA, CAP_RESET,
        "Tones whose first test, at k = 2 right after a size reduction, is decided closer to D * d^2 than the "
        "generate term of bits 5 and 6 (level 1 of the carry tree) in the low half of D * d^2 weighs, where "
        "d^2 is split at bit 15. Half of them pass the test and half swap, and each would be decided the other "
        "way without that term. At the reset D of 192 the term changes no sum, so the file uses D = 255.",
        tones,
    )


# Power workload

def virus_tone(rng):
    """A 2x2 block on columns 1 and 2 whose Lovasz test at D = 255 fails again after every swap because
    of the rounding of the small entries, with large columns 3 and 4 that each swap rotates."""
    while True:
        d = int(rng.integers(64, 128))
        b = int(rng.integers(d // 2, d))
        a = tuple(int(value) for value in rng.integers(-(d // 2), d // 2 + 1, 2))
        core = r_from_entries([d, b, 20000, 20000], {(1, 2): a})
        if reduce_tone(core, 255, 63).swaps < 63:
            continue
        reach = 90 * min(d, b)
        off_diagonal = {(1, 2): a}
        for column in (3, 4):
            for row in (1, 2):
                off_diagonal[(row, column)] = tuple(int(value) for value in rng.integers(-reach, reach + 1, 2))
        off_diagonal[(3, 4)] = tuple(int(value) for value in rng.integers(-12000, 12001, 2))
        diagonal = [d, b, int(rng.integers(24000, 32768)), int(rng.integers(24000, 32768))]
        tone = r_from_entries(diagonal, off_diagonal)
        result = reduce_tone(tone, 255, 63)
        if result.swaps == 63 and result.status == STATUS_CAP:
            return tone


def rotation_toggles(tones, delta, cap):
    """Mean number of bits, of 16, that a rotation operand of columns k+1 to 4 changes from one swap to
    the next swap of the same tone."""
    changes = []
    for tone in tones:
        r = copy_matrix(tone)
        t = identity_t()
        swaps, k = 0, 2
        previous = None
        while k <= 4:
            if size_reduce(r, t, k - 1, k).startswith("overflow"):
                break
            if lovasz_passes(r, k, delta):
                k += 1
                continue
            if swaps == cap:
                break
            operands = [r[row][col][part] & 0xFFFF
                        for row in (k - 2, k - 1) for col in range(k, 4) for part in (0, 1)]
            if previous is not None and len(previous) == len(operands):
                changes += [bin(old ^ new).count("1") for old, new in zip(previous, operands)]
            previous = operands
            if not swap_rotate(r, t, k):
                break
            swaps += 1
            k = max(k - 1, 2)
    return statistics.fmean(changes)


def virus_file():
    rng = np.random.default_rng(SEED_RAYLEIGH + 40)
    tones = [virus_tone(rng) for _ in range(256)]
    toggles = rotation_toggles(tones, 255, 63)
    return CaseFile(
        "virus.hex", 255, 63,
        "Power workload: every tone swaps at k = 2 until the cap of 63 and leaves without the format "
        "status, while each swap rotates two large columns. Between swaps a rotation operand changes "
        f"{toggles:.1f} of its 16 bits on average.",
        tones,
    )


# Corner cases

def corner_tones():
    full = {(i, j): (R_MAX, R_MAX) for j in range(2, 5) for i in range(1, j)}
    negative = {(i, j): (R_MIN, R_MIN) for j in range(2, 5) for i in range(1, j)}
    return [
        r_from_entries([1, 1, 1, 1]),
        r_from_entries([R_MAX] * 4),
        r_from_entries([0, 0, 0, 0]),
        r_from_entries([R_MAX] * 4, full),
        r_from_entries([R_MAX] * 4, negative),
        r_from_entries([R_MAX, 1, R_MAX, 1], negative),
        r_from_entries([1, 1, 1, 1], negative),
        r_from_entries([1, 2, 3, 4], {(1, 2): (-1, -1), (2, 3): (1, -1), (3, 4): (-2, 2)}),
        r_from_entries([R_MAX, R_MAX // 2, R_MAX // 4, R_MAX // 8]),
        r_from_entries([1, R_MAX, 1, R_MAX], {(1, 2): (R_MIN, R_MAX), (3, 4): (R_MAX, R_MIN)}),
        r_from_entries([R_MAX, 0, R_MAX, 0], {(1, 2): (R_MIN, 0), (2, 3): (0, R_MIN)}),
        r_from_entries([2, 2, 2, 2], {(1, 2): (1, 1), (2, 3): (1, 1), (3, 4): (1, 1)}),
    ]


def corner_files():
    purpose = ("Corner cases: identity, all-zero R, full-scale positive and negative entries, tiny diagonals "
               "and alternating magnitudes")
    return [
        CaseFile("corner.hex", DELTA_RESET, CAP_RESET, purpose + f" at D = {DELTA_RESET}.", corner_tones()),
        CaseFile("corner_delta0.hex", 0, CAP_RESET, purpose + " at D = 0, where no pair fails the test.",
                 corner_tones()),
        CaseFile("corner_delta255.hex", 255, 63, purpose + " at D = 255 and cap 63.", corner_tones()),
    ]


# Seed-square table of the reciprocal square root

def seed_place(x):
    """Place of the leading bit pair of x, and the window x[2p+1:2p-4] that picks the seed square there."""
    place = (x.bit_length() - 1) // 2
    return place, ((x << 4) >> (2 * place)) & 63


def three_squares(n):
    # Legendre: exactly the numbers 4^a (8b + 7) are no sum of three squares
    while n and n % 4 == 0:
        n //= 4
    return n % 8 != 7


def rsqrt_operands(r_in, delta, cap):
    """Every operand that the engine sends to its reciprocal square root for one tone, each with True where
    the tone uses the result: squares of r11 to r33 at the load, N of every test, and the square of the new
    r(k,k) after a swap at k up to 3. Only the N of a test that leads to a swap counts as used."""
    r = copy_matrix(r_in)
    t = identity_t()
    held = {i: recip(r[i - 1][i - 1][0]) for i in range(1, 4)}
    operands = [(r[i][i][0] ** 2, False) for i in range(3)]
    swaps, k = 0, 2
    while k <= 4:
        if size_reduce(r, t, k - 1, k, held[k - 1]).startswith("overflow"):
            break
        passed = lovasz_passes(r, k, delta)
        operands.append((lovasz_norm(r, k), not passed and swaps < cap))
        if passed:
            k += 1
            continue
        if swaps == cap:
            break
        norm_reciprocal = swap_rotate(r, t, k)
        if norm_reciprocal is None:
            break
        held[k - 1] = norm_reciprocal
        if k <= 3:
            held[k] = recip(r[k - 1][k - 1][0])
            operands.append((r[k - 1][k - 1][0] ** 2, False))
        swaps += 1
        k = max(k - 1, 2)
    return [(x, used) for x, used in operands if x]


SEED_DELTA = 255
SEED_LOW_BITS = 1012
SEED_MAX_FAILING = (SEED_DELTA * R_MAX * R_MAX - 1) // 256
SEED_MAX_NORM = 2 * (R_MAX + 1) ** 2 + R_MAX * R_MAX


def seed_operands(place, window):
    """Operand ranges [low, high) that look up the seed square of window at place, best first. The engine
    multiplies that square by f[9:0] alone, so places 0 to 2 (f[9:0] = 0) are listed only to be sent.
    Elsewhere f[9:0] near 1012 comes first, where the most bits of the square reach the result."""
    if place <= 2:
        return [(x, x + 1) for x in range(1, 64) if seed_place(x) == (place, window) and three_squares(x)]
    shift = 2 * place - 14
    step = 1 << max(-shift, 0)
    ranges = []
    for low in sorted(range(0, 1024, step), key=lambda low: abs(low - SEED_LOW_BITS)):
        f = window * 1024 + low
        if shift >= 0:
            ranges.append((f << shift, (f + 1) << shift))
        elif three_squares(f >> -shift):
            ranges.append((f >> -shift, (f >> -shift) + 1))
    return ranges


def two_squares_between(low, high, limit):
    """(u, v) with low <= u^2 + v^2 < high and both at most limit, or None."""
    u = min(math.isqrt(max(high - 1, 0)), limit)
    for u in range(u, max(u - 4000, -1), -1):
        rest = max(low - u * u, 0)
        v = math.isqrt(rest)
        v += v * v < rest
        if v <= limit and u * u + v * v < high:
            return u, v
    return None


def swap_diagonal(n):
    y, h, f = rsqrt(n)
    return (f * y + (1 << (13 + h))) >> (14 + h)


def cascade_tone(small, middle, large):
    """r11 = r22 = r33 with column 4 short: the tests at k = 4, 3 and 2 fail in turn and their N lie in the
    three ranges. Each entry of column 4 above the diagonal adds to the norm of the next test up."""
    radius = min(2 * math.isqrt(256 * (large[1] - 1) // SEED_DELTA) + 4, R_MAX)
    if SEED_DELTA * radius * radius <= 256 * (large[1] - 1):
        return None
    # parts below radius/2 by a margin, so that size reduction leaves them alone
    limit = radius // 2 - 2
    r44 = min(math.isqrt(small[1] - 1), R_MAX)
    for r44 in range(r44, max(r44 - 2000, -1), -1):
        r34 = two_squares_between(small[0] - r44 * r44, small[1] - r44 * r44, limit)
        if r34:
            break
    if not r34:
        return None

    entries = {(3, 4): r34}
    norm = r34[0] ** 2 + r34[1] ** 2 + r44 * r44
    for row, (low, high) in ((2, middle), (1, large)):
        diagonal = swap_diagonal(norm) ** 2
        if low < diagonal:
            return None
        entries[(row, 4)] = two_squares_between(low - diagonal, high - diagonal, limit)
        if not entries[(row, 4)]:
            return None
        norm = diagonal + entries[(row, 4)][0] ** 2 + entries[(row, 4)][1] ** 2
    return r_from_entries([radius, radius, radius, r44], entries)


def seed_cascade_tones(delta, cap):
    targets = {}
    for place in range(15):
        for window in range(16, 64):
            ranges = [item for item in seed_operands(place, window) if item[1] - 1 <= SEED_MAX_FAILING]
            if ranges:
                targets[(place, window)] = ranges

    def used_places(tone):
        return {seed_place(x) for x, used in rsqrt_operands(tone, delta, cap) if used}

    def find_tone(triples, wanted):
        for small, middle, large in triples:
            if small[1] <= middle[0] and middle[1] <= large[0]:
                tone = cascade_tone(small, middle, large)
                if tone and wanted <= used_places(tone):
                    return tone
        return None

    # Largest first, each tone taking the next two entries below that fit. The last small ones go into
    # the bottom of a tone whose upper two entries are met already.
    tones = []
    missing = set(targets)
    while missing:
        order = sorted(missing, key=lambda key: targets[key][0][0], reverse=True)
        first = order[0]
        tone = None
        for middle_key in order[1:12]:
            below = [key for key in order if targets[key][0][0] < targets[middle_key][0][0]]
            for small_key in below[:12]:
                triples = [(small, middle, large) for large in targets[first][:4]
                           for middle in targets[middle_key][:2] for small in targets[small_key][:2]]
                tone = find_tone(triples, {first, middle_key, small_key})
                if tone:
                    break
            if tone:
                break
        if tone is None:
            above = sorted(item for ranges in targets.values() for item in ranges
                           if item[0] > targets[first][0][1])
            triples = [(small, middle, large) for small in targets[first][:4]
                       for index, middle in enumerate(above[:16]) for large in above[index + 1:index + 16]]
            tone = find_tone(triples, {first})
        if tone is None:
            raise AssertionError(f"no tone fails a test at seed place {first}")
        tones.append(tone)
        missing -= used_places(tone)
    return tones


def seed_passing_tones():
    """Tones with r11 = r22 = r33 = 0 for place 15. There N is at least 2^30, so no test can fail, and
    these tests pass because d = 0."""
    targets = []
    for window in range(16, 64):
        f = window * 1024 + 1013
        if (f + 1) << 16 <= SEED_MAX_NORM:
            targets.append((f << 16, (f + 1) << 16))
    pairs = [target for target in targets if two_squares_between(*target, R_MAX)]
    others = [target for target in targets if target not in pairs]

    # r12 and r23 take sums of two squares, r34 and r44 the rest
    tones = []
    while pairs or others:
        last = others.pop() if others else pairs.pop()
        entries = {}
        for position in ((1, 2), (2, 3)):
            if pairs:
                entries[position] = two_squares_between(*pairs.pop(), R_MAX)
        r44 = min(math.isqrt(last[1] - 1), R_MAX)
        while not two_squares_between(last[0] - r44 * r44, last[1] - r44 * r44, R_MAX):
            r44 -= 1
        entries[(3, 4)] = two_squares_between(last[0] - r44 * r44, last[1] - r44 * r44, R_MAX)
        tones.append(r_from_entries([0, 0, 0, r44], entries))
    return tones


def seed_table_file():
    tones = seed_cascade_tones(SEED_DELTA, CAP_RESET) + seed_passing_tones()
    operands = [item for tone in tones for item in rsqrt_operands(tone, SEED_DELTA, CAP_RESET)]
    reached = {seed_place(x) for x, _ in operands}
    used = {seed_place(x) for x, used in operands if used}
    return CaseFile(
        "seed_table.hex", SEED_DELTA, CAP_RESET,
        f"Operands at {len(reached)} of the 768 places and windows of the reciprocal square root's "
        "seed-square table, every one that an operand can reach. Up to place 14 each comes as the N of a "
        f"failed test, whose result the swap uses ({len(used)} entries): r11 = r22 = r33 and a short "
        "column 4, which moves to the front in three swaps. Place 15 (N of 2^30 and more) comes from tests "
        "that pass behind zero diagonal entries.",
        tones,
    )


def all_files():
    return [
        rayleigh_file(),
        zero_column_file(),
        cap_file(0),
        cap_file(1),
        format_limit_file(),
        cap_format_file(),
        swap_format_file(),
        dropped_swap_file(),
        lovasz_round_file(),
        norm_carry_file(),
        left_carry_file(),
        virus_file(),
        seed_table_file(),
        *corner_files(),
    ]


def file_text(case):
    lines = []
    for tone in case.tones:
        result = reduce_tone(tone, case.delta, case.cap)
        lines.append(vector_line(tone, case.delta, case.cap, result) + "\n")
    return "".join(lines)


def summary(case):
    results = [reduce_tone(tone, case.delta, case.cap) for tone in case.tones]
    swaps = [result.swaps for result in results]
    return {
        "tones": len(results),
        "cap": sum(1 for result in results if result.status & STATUS_CAP),
        "format": sum(1 for result in results if result.status & STATUS_FORMAT),
        "mean_swaps": statistics.fmean(swaps),
        "max_swaps": max(swaps),
    }


def readme_text(cases):
    lines = [
        "Test vectors",
        "============",
        "",
        "These files are generated by ``model/gen_vectors.py`` (``python3 -m model.gen_vectors`` from the",
        "repository root) and must not be edited by hand. Each line is one tone in the format of the",
        "specification's Test vectors section. Every tone of a file uses the D and cap given below.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Tones",
        "     - D",
        "     - Cap",
        "     - Cap status",
        "     - Format status",
        "     - Mean swaps",
        "     - Purpose",
    ]
    for case in cases:
        figures = summary(case)
        lines += [
            f"   * - ``{case.name}``",
            f"     - {figures['tones']}",
            f"     - {case.delta}",
            f"     - {case.cap}",
            f"     - {figures['cap']}",
            f"     - {figures['format']}",
            f"     - {figures['mean_swaps']:.2f}",
            f"     - {case.purpose}",
        ]
    return "\n".join(lines) + "\n"


def generate(out_dir=CASES_DIR, verify=True):
    cases = all_files()
    os.makedirs(out_dir, exist_ok=True)
    for case in cases:
        if verify:
            for index, tone in enumerate(case.tones):
                failures = check_tone(tone, case.delta, case.cap)
                if failures:
                    raise AssertionError(f"{case.name} tone {index}: {failures}")
        with open(os.path.join(out_dir, case.name), "w") as handle:
            handle.write(file_text(case))
    with open(os.path.join(out_dir, "README.rst"), "w") as handle:
        handle.write(readme_text(cases))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("--no-check", action="store_true", help="skip the output checks")
    arguments = parser.parse_args()
    for case in generate(arguments.out, verify=not arguments.no_check):
        print(f"{case.name}: {len(case.tones)} tones")


if __name__ == "__main__":
    main()
