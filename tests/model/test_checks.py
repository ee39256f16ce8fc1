"""The output checks pass on the model's results and fail on corrupted ones."""

from model import lll_model as m
from model.channels import rayleigh_set
from model.checks import (
    check_gram,
    check_lovasz,
    check_size_reduced,
    check_tone,
    check_unimodular,
)

SAMPLE = rayleigh_set(40, seed=5)


def test_model_results_pass_every_check():
    for tone in SAMPLE:
        assert check_tone(tone, 192, 16) == []


def test_unimodular_fails_on_corrupted_t():
    result = m.reduce_tone(SAMPLE[0])
    assert check_unimodular(result.t) == []
    bad = m.copy_matrix(result.t)
    bad[2][3][0] += 1
    assert check_unimodular(bad)
    doubled = m.copy_matrix(result.t)
    doubled[0] = [[2 * re, 2 * im] for re, im in doubled[0]]
    assert check_unimodular(doubled)


def test_unimodular_accepts_every_unit():
    for unit in ([1, 0], [-1, 0], [0, 1], [0, -1]):
        t = m.identity_t()
        t[2][2] = unit
        assert check_unimodular(t) == []


def test_lovasz_fails_on_unreduced_tone():
    r = m.r_from_entries([1000, 300, 2000, 2000], {(1, 2): (400, 0)})
    assert check_lovasz(r, 192, 0)
    assert check_lovasz(r, 192, m.STATUS_CAP) == []
    assert check_lovasz(m.reduce_tone(r).r, 192, 0) == []


def test_size_reduction_fails_just_beyond_the_tolerance():
    r = m.r_from_entries([1000, 1000, 1000, 1000], {(1, 2): (502, 0)})
    assert check_size_reduced(r) == []
    r[0][1] = [503, 0]
    assert check_size_reduced(r)
    r[0][1] = [0, -503]
    assert check_size_reduced(r)
    assert check_size_reduced(r, skipped=[(1, 2)]) == []


def test_gram_fails_on_corrupted_r():
    tone = SAMPLE[1]
    result = m.reduce_tone(tone, track_error=True)
    assert check_gram(tone, result.r, result.t, result.error_bound) == []
    bad = m.copy_matrix(result.r)
    bad[1][3][1] += 200
    assert check_gram(tone, bad, result.t, result.error_bound)


def test_gram_is_exact_without_swaps():
    tone = m.r_from_entries([1000, 1000, 1000, 1000], {(1, 2): (700, 0), (1, 3): (-600, 300)})
    result = m.reduce_tone(tone, track_error=True)
    assert result.swaps == 0 and result.error_bound == 0.0
    bad = m.copy_matrix(result.r)
    bad[0][0][0] += 1
    assert check_gram(tone, bad, result.t, 0.0)


def test_gram_catches_an_erased_tone():
    # a zero column must never be rotated forward and wipe the tone
    tone = m.r_from_entries([3000, 0, 2000, 1000], {(1, 3): (500, 500)})
    result = m.reduce_tone(tone, track_error=True)
    erased = [[[0, 0] for _ in range(4)] for _ in range(4)]
    assert check_gram(tone, erased, result.t, result.error_bound)
    assert check_tone(tone, 192, 16) == []


def test_check_tone_flags_status_and_swaps():
    tone = SAMPLE[2]
    result = m.reduce_tone(tone)
    assert check_tone(tone, 192, 16, result.r, result.t, result.status, result.swaps) == []
    assert check_tone(tone, 192, 16, result.r, result.t, result.status, 17)
    assert check_tone(tone, 192, 16, result.r, result.t, m.STATUS_CAP, result.swaps)
