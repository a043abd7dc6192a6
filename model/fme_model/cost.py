"""Hadamard cost"""

import numpy as np


def hadamard_matrix(order=8):
    """Sylvester Hadamard matrix of entries +1 and -1."""
    matrix = np.ones((1, 1), dtype=np.int64)
    while matrix.shape[0] < order:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


HADAMARD8 = hadamard_matrix(8)


def satd(source, prediction):
    """Sum of absolute values of the unnormalized 8x8 Hadamard transform of the difference."""
    difference = np.asarray(source, dtype=np.int64) - np.asarray(prediction, dtype=np.int64)
    return int(np.abs(HADAMARD8 @ difference @ HADAMARD8).sum())


def hadamard_cost(source, prediction):
    """Cost of a prediction against the 8x8 source block, (S + 2) >> 2."""
    return (satd(source, prediction) + 2) >> 2
