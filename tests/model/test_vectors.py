"""The files in tests/cases/ are what the generator writes now, and every tone in them checks out."""

import os
import re

import pytest

from model import gen_vectors
from model import lll_model as m
from model.checks import check_tone

CASES = gen_vectors.CASES_DIR
README = os.path.join(CASES, "README.rst")


def case_files():
    return sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    out = tmp_path_factory.mktemp("cases")
    gen_vectors.generate(str(out), verify=False)
    return out


def test_expected_files_exist():
    for name in ("rayleigh.hex", "zero_column.hex", "cap0.hex", "cap1.hex", "format_limit.hex",
                 "cap_format.hex", "lovasz_round.hex", "virus.hex", "corner.hex"):
        assert name in case_files()


def plain_files(folder):
    # Other checks keep their own inputs in subfolders of tests/cases/.
    return {name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name))}


def differing_files(fresh_dir, stored_dir):
    names = sorted(plain_files(fresh_dir) | plain_files(stored_dir))
    differing = []
    for name in names:
        fresh_path = os.path.join(fresh_dir, name)
        stored_path = os.path.join(stored_dir, name)
        if not (os.path.exists(fresh_path) and os.path.exists(stored_path)):
            differing.append(name)
        elif open(fresh_path).read() != open(stored_path).read():
            differing.append(name)
    return differing


def test_files_match_the_generator(generated):
    assert differing_files(generated, CASES) == []


def test_comparison_sees_a_changed_file(generated, tmp_path):
    for name in os.listdir(generated):
        text = open(os.path.join(generated, name)).read()
        if name == "corner.hex":
            text = text.replace("0", "1", 1)
        (tmp_path / name).write_text(text)
    assert differing_files(generated, tmp_path) == ["corner.hex"]


def test_readme_lists_every_file_with_its_count():
    text = open(README).read()
    assert "model/gen_vectors.py" in text
    for name in case_files():
        match = re.search(rf"``{re.escape(name)}``\n\s+- (\d+)\n\s+- (\d+)\n\s+- (\d+)", text)
        assert match, f"{name} is not in README.rst"
        vectors = m.read_vectors(os.path.join(CASES, name))
        assert int(match.group(1)) == len(vectors)
        assert int(match.group(2)) == vectors[0].delta
        assert int(match.group(3)) == vectors[0].cap


@pytest.mark.parametrize("name", case_files())
def test_every_tone_is_bit_exact_and_checks_out(name):
    vectors = m.read_vectors(os.path.join(CASES, name))
    assert vectors
    assert len({(vector.delta, vector.cap) for vector in vectors}) == 1
    for index, vector in enumerate(vectors):
        result = m.reduce_tone(vector.r_in, vector.delta, vector.cap)
        assert (vector.r_out, vector.t_out, vector.status, vector.swaps) == (
            result.r, result.t, result.status, result.swaps), f"{name} tone {index}"
        failures = check_tone(vector.r_in, vector.delta, vector.cap, vector.r_out, vector.t_out,
                              vector.status, vector.swaps)
        assert failures == [], f"{name} tone {index}: {failures}"


def test_cap_files_hit_the_cap():
    for cap in (0, 1):
        for vector in m.read_vectors(os.path.join(CASES, f"cap{cap}.hex")):
            assert vector.status & m.STATUS_CAP and vector.swaps == cap


def test_format_file_covers_every_place():
    causes = set()
    for vector in m.read_vectors(os.path.join(CASES, "format_limit.hex")):
        assert vector.status & m.STATUS_FORMAT
        causes.update(gen_vectors.format_causes(m.reduce_tone(vector.r_in, vector.delta, vector.cap)))
    assert set(gen_vectors.FORMAT_CAUSES) <= causes


def test_zero_column_in_every_position():
    positions = set()
    for vector in m.read_vectors(os.path.join(CASES, "zero_column.hex")):
        for col in range(4):
            if all(vector.r_in[row][col] == [0, 0] for row in range(4)):
                positions.add(col)
        assert vector.status == 0
    assert positions == {0, 1, 2, 3}


def test_lovasz_round_file_contains_the_rounding_case():
    vectors = m.read_vectors(os.path.join(CASES, "lovasz_round.hex"))
    assert any(gen_vectors.rounding_decides(vector.r_in, vector.delta, vector.cap) for vector in vectors)
    target = m.r_from_entries([20, 25, 17, 100], {(2, 3): (3, 2)})
    assert any(vector.r_in == target for vector in vectors)


def test_virus_tones_reach_the_cap_without_format_status():
    vectors = m.read_vectors(os.path.join(CASES, "virus.hex"))
    assert vectors[0].delta == 255 and vectors[0].cap == 63
    assert all(vector.swaps == 63 and vector.status == m.STATUS_CAP for vector in vectors)


def test_cap_format_file_sets_both_bits():
    vectors = m.read_vectors(os.path.join(CASES, "cap_format.hex"))
    assert vectors and all(vector.status == m.STATUS_CAP | m.STATUS_FORMAT for vector in vectors)
