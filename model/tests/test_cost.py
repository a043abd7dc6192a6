"""Hadamard cost"""

import numpy as np

from fme_model import hadamard_cost, satd


def walsh_matrix(sequency):
    # Build h[k][n] = (-1)^popcount(k & n), optionally sorted by sign changes
    matrix = np.array([[(-1) ** bin(k & n).count("1") for n in range(8)] for k in range(8)])
    if sequency:
        changes = [int(np.sum(row[1:] != row[:-1])) for row in matrix]
        matrix = matrix[np.argsort(changes)]
    return matrix


def loop_satd(difference, matrix):
    total = 0
    for u in range(8):
        for v in range(8):
            total += abs(sum(matrix[u][i] * difference[i][j] * matrix[v][j] for i in range(8) for j in range(8)))
    return total


def test_order_does_not_matter():
    rng = np.random.default_rng(21)
    for _ in range(20):
        source = rng.integers(0, 256, size=(8, 8))
        prediction = rng.integers(0, 256, size=(8, 8))
        difference = source - prediction
        expected = loop_satd(difference, walsh_matrix(False))
        assert loop_satd(difference, walsh_matrix(True)) == expected
        assert satd(source, prediction) == expected
        assert hadamard_cost(source, prediction) == (expected + 2) >> 2


def test_known_values():
    zero = np.zeros((8, 8), dtype=np.int64)
    assert hadamard_cost(zero, zero) == 0

    # Check that one sample of 3 spreads to 64 coefficients of 3
    source = zero.copy()
    source[2, 5] = 3
    assert satd(source, zero) == 192
    assert hadamard_cost(source, zero) == 48

    # Check that a flat difference of 1 is a DC of 64
    assert satd(zero + 1, zero) == 64
    assert hadamard_cost(zero, zero + 1) == 16


def test_rounding():
    # Find differences with S of 2 mod 4, where (S + 2) >> 2 rounds the half up
    rng = np.random.default_rng(22)
    found = 0
    while found < 5:
        source = rng.integers(0, 256, size=(8, 8))
        prediction = rng.integers(0, 256, size=(8, 8))
        spread = satd(source, prediction)
        if spread % 4 == 2:
            assert 4 * hadamard_cost(source, prediction) == spread + 2
            found += 1


def test_largest_cost_fits_16_bits():
    # Check that 255 times the Hadamard pattern puts 2040 in every coefficient
    pattern = np.array([[(-1) ** bin(i & j).count("1") for j in range(8)] for i in range(8)])
    source = np.where(pattern > 0, 255, 0)
    prediction = np.where(pattern > 0, 0, 255)
    assert satd(source, prediction) == 64 * 2040
    assert hadamard_cost(source, prediction) == 32640 < (1 << 16)
