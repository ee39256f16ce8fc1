"""Arithmetic of the reference model: reciprocal square root, size reduction, test and rotation."""

import math

import numpy as np
import pytest

from model import lll_model as m


def test_seed_table_matches_its_formula():
    for index in range(16, 64):
        assert m.SEED[index] == math.floor(2 ** 14 / math.sqrt((index + 0.5) / 64) + 0.5)


def test_rsqrt_zero():
    assert m.rsqrt(0) == (0, 0, 0)


def test_rsqrt_rejects_wide_operand():
    with pytest.raises(ValueError):
        m.rsqrt(1 << 32)


@pytest.mark.parametrize("x", [1, 2, 3, 4, 5, 100, 65535, 65536, 1 << 30, (1 << 30) + 1, (1 << 32) - 1])
def test_rsqrt_shift_and_mantissa_range(x):
    y, h, f = m.rsqrt(x)
    assert 0 <= h <= 15
    assert x * 4 ** h < 1 << 32
    assert h == 15 or x * 4 ** (h + 1) >= 1 << 32
    assert f == (x * 4 ** h) >> 16
    assert 1 << 14 <= f < 1 << 16
    assert 0 < y <= 32767


def test_rsqrt_error_bound_holds_for_every_mantissa():
    worst = m.rsqrt_error_exhaustive()
    assert worst <= m.RSQRT_REL_ERROR
    # the stated figure is not loose by more than a few percent
    assert worst > 0.9 * m.RSQRT_REL_ERROR


def test_recip_error_bound_holds_for_every_diagonal():
    assert m.recip_error_exhaustive() <= m.RECIP_REL_ERROR


def test_rsqrt_against_math_on_random_operands():
    rng = np.random.default_rng(1)
    for x in rng.integers(1, 1 << 32, 2000, dtype=np.int64):
        y, h, _ = m.rsqrt(int(x))
        assert abs(y * 2.0 ** (h - 30) * math.sqrt(int(x)) - 1.0) <= m.RSQRT_REL_ERROR


def test_rsqrt_known_values():
    # 1/sqrt(2^30) = 2^-15 is y = 2^15, which is limited to 32767
    assert m.rsqrt(1 << 30) == (32767, 0, 1 << 14)
    assert m.rsqrt(1) == (32767, 15, 1 << 14)
    assert m.rsqrt(100)[:2] == (26214, 12)


def test_mu_of_200_overflows_and_changes_nothing():
    r = m.r_from_entries([100, 20000, 20000, 20000], {(1, 2): (20000, 0)})
    t = m.identity_t()
    before = m.copy_matrix(r)
    assert m.size_reduce(r, t, 1, 2) == "overflow-mu"
    assert r == before and t == m.identity_t()
    result = m.reduce_tone(r)
    assert result.status == m.STATUS_FORMAT and result.exit == "format"


def test_size_reduction_near_half():
    # recip(64) is 32767 * 2^-21, just below 1/64, so 160/64 = 2.5 gives mu = 2 and -96/64 gives -1
    r = m.r_from_entries([64, 1000, 1000, 1000], {(1, 2): (160, -96)})
    t = m.identity_t()
    assert m.size_reduce(r, t, 1, 2) == "done"
    y, h = m.recip(64)
    s = 30 - h
    mu = ((160 * y + (1 << (s - 1))) >> s, (-96 * y + (1 << (s - 1))) >> s)
    assert (y, h) == (32767, 9)
    assert mu == (2, -1)
    assert r[0][1] == [160 - 2 * 64, -96 + 64]
    assert t[0][1] == [-2, 1]


def test_lovasz_uses_stored_entries():
    # after the swap at k = 3 the stored r22 is 17 (unrounded norm 302), so the test at k = 2 fails
    r = m.r_from_entries([20, 25, 17, 100], {(2, 3): (3, 2)})
    assert not m.lovasz_passes(r, 3, 192)
    t = m.identity_t()
    assert m.swap_rotate(r, t, 3)
    assert r[1][1] == [17, 0]
    assert m.lovasz_norm(r, 2) == 289
    assert not m.lovasz_passes(r, 2, 192)
    result = m.reduce_tone(m.r_from_entries([20, 25, 17, 100], {(2, 3): (3, 2)}))
    assert result.swaps == 2 and result.status == 0


def test_zero_norm_pair_passes():
    r = m.r_from_entries([1000, 0, 500, 500])
    assert m.lovasz_norm(r, 2) == 0
    assert m.lovasz_passes(r, 2, 255)


def test_rotation_by_hand():
    # a = 400, b = 300, d = 1000: N = 250000, c = 0.8 and g = 0.6 in units of 2^-14
    r = m.r_from_entries([1000, 300, 2000, 2000], {(1, 2): (400, 0), (1, 3): (100, 0), (2, 3): (0, 50)})
    t = m.identity_t()
    assert m.swap_rotate(r, t, 2)
    y, h, f = m.rsqrt(250000)
    s = 16 - h
    c_re = (400 * y + (1 << (s - 1))) >> s
    g = (300 * y + (1 << (s - 1))) >> s
    assert (c_re, g) == (13107, 9830)
    assert r[0][0] == [500, 0]
    assert r[0][1] == [800, 0]
    assert r[1][1] == [600, 0]
    assert r[1][0] == [0, 0]
    assert r[0][2] == [m.rnd14(c_re * 100), m.rnd14(g * 50)]
    assert r[1][2] == [m.rnd14(g * 100), m.rnd14(-c_re * 50)]
    assert t[0][0] == [0, 0] and t[1][0] == [1, 0] and t[0][1] == [1, 0]


def test_rotation_overflow_changes_nothing():
    r = m.r_from_entries([1000, 300, 20000, 20000], {(1, 2): (400, 0), (1, 3): (30000, 0), (2, 3): (30000, 0)})
    before = m.copy_matrix(r)
    t = m.identity_t()
    assert not m.swap_rotate(r, t, 2)
    assert r == before and t == m.identity_t()


def test_cap_zero_stops_at_first_failed_test():
    r = m.r_from_entries([1000, 300, 2000, 2000], {(1, 2): (400, 0)})
    result = m.reduce_tone(r, 192, 0)
    assert result.exit == "cap" and result.status == m.STATUS_CAP and result.swaps == 0
    # the final pass then takes every pair, the loop's own pair included
    final = [event[1:3] for event in result.events if event[0] == "reduce" and event[4] == "final"]
    assert final == [(1, 2), (2, 3), (1, 3), (3, 4), (2, 4), (1, 4)]


def test_normal_exit_final_pass_leaves_out_adjacent_pairs():
    result = m.reduce_tone(m.r_from_entries([1000, 1000, 1000, 1000]))
    final = [event[1:3] for event in result.events if event[0] == "reduce" and event[4] == "final"]
    assert final == [(1, 3), (2, 4), (1, 4)]


def test_input_checks():
    with pytest.raises(ValueError):
        m.reduce_tone(m.r_from_entries([-1, 1, 1, 1]))
    bad = m.r_from_entries([1, 1, 1, 1])
    bad[2][1] = [1, 0]
    with pytest.raises(ValueError):
        m.reduce_tone(bad)
