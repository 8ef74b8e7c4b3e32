# Demapper tests

from itertools import combinations
from math import comb

import pytest

from ppmrx_model.demapper import bits_per_record, index_pattern, pattern_index
from ppmrx_model.params import K_MAX, SLOTS


@pytest.mark.parametrize("k", [1, 2, 3])
def test_index_is_a_bijection(k):
    indices = sorted(pattern_index(slots) for slots in combinations(range(SLOTS), k))
    assert indices == list(range(comb(SLOTS, k)))


@pytest.mark.parametrize("k", range(1, K_MAX + 1))
def test_index_inverts(k):
    for index in (0, 1, comb(SLOTS, k) // 3, comb(SLOTS, k) - 1):
        assert pattern_index(index_pattern(index, k)) == index


def test_index_fits_record():
    largest = pattern_index(range(SLOTS - 6, SLOTS))
    assert largest == comb(SLOTS, 6) - 1
    assert largest < 1 << 27


def test_bits_per_record():
    assert bits_per_record(4) == 19
