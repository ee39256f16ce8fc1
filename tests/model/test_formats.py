"""R and T word packing and the vector line format."""

import numpy as np
import pytest

from model import lll_model as m


def random_r(rng):
    r = [[[0, 0] for _ in range(4)] for _ in range(4)]
    for row in range(4):
        r[row][row] = [int(rng.integers(0, 32768)), 0]
        for col in range(row + 1, 4):
            r[row][col] = [int(value) for value in rng.integers(-32768, 32768, 2)]
    return r


def random_t(rng):
    return [[[int(value) for value in rng.integers(-128, 128, 2)] for _ in range(4)] for _ in range(4)]


def test_round_trip():
    rng = np.random.default_rng(3)
    for _ in range(500):
        r = random_r(rng)
        t = random_t(rng)
        assert m.unpack_r(m.pack_r(r)) == r
        assert m.unpack_t(m.pack_t(t)) == t


def test_r_word_layout():
    r = m.r_from_entries([1, 2, 3, 4], {(1, 2): (5, 6), (1, 3): (7, 8), (1, 4): (9, 10),
                                        (2, 3): (11, 12), (2, 4): (13, 14), (3, 4): (-1, -32768)})
    assert m.pack_r(r) == [
        0x0004_0003_0002_0001,
        0x0008_0007_0006_0005,
        0x000C_000B_000A_0009,
        0x8000_FFFF_000E_000D,
    ]


def test_t_word_layout():
    t = m.identity_t()
    t[0][1] = [-1, 2]
    t[3][2] = [127, -128]
    words = m.pack_t(t)
    assert words[0] == 0x0000_0000_02FF_0001
    assert words[3] == 0x0001_807F_0000_0000


def test_pack_rejects_wide_values():
    with pytest.raises(ValueError):
        m.pack_r(m.r_from_entries([32768, 0, 0, 0]))
    t = m.identity_t()
    t[1][1] = [128, 0]
    with pytest.raises(ValueError):
        m.pack_t(t)


def test_vector_line_round_trip():
    r = m.r_from_entries([20, 25, 17, 100], {(2, 3): (3, 2)})
    result = m.reduce_tone(r, 192, 16)
    line = m.vector_line(r, 192, 16, result)
    words = line.split()
    assert len(words) == 16 and all(len(word) == 16 for word in words)
    assert int(words[0], 16) == 16 | 192 << 8 | result.status << 16 | result.swaps << 20
    vector = m.parse_line(line)
    assert (vector.cap, vector.delta, vector.status, vector.swaps) == (16, 192, 0, 2)
    assert vector.r_in == r and vector.r_out == result.r and vector.t_out == result.t


def test_parse_rejects_reserved_bits():
    line = m.vector_line(m.r_from_entries([1, 1, 1, 1]), 192, 16).split()
    bad = line[:15] + ["0000000000000001"]
    with pytest.raises(ValueError):
        m.parse_line(" ".join(bad))
    with pytest.raises(ValueError):
        m.parse_line(" ".join(line[:15]))
