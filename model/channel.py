# =============================================================================
# channel.py : code basis, BPSK over AWGN, LLR quantizer
# =============================================================================

import numpy as np

import tile
from sections import GROUPS, LANES, SECTIONS, VARIABLES

CODE_BITS   = VARIABLES * LANES
CHECK_BITS  = 4
LLR_MIN     = -8
LLR_MAX     = 7


def parity_check_matrix(table):
    """Rows 4c + k hold bit k of the syndrome of constraint c = 8g + t."""
    matrix = np.zeros((GROUPS * LANES * CHECK_BITS, CODE_BITS), dtype=np.uint8)
    for entry in table:
        column = tile.COLUMNS[entry.section]
        for lane_tile in range(LANES):
            constraint = entry.group * LANES + lane_tile
            bit        = entry.variable * LANES + (lane_tile + entry.rotation) % LANES
            for k in range(CHECK_BITS):
                if column >> k & 1:
                    matrix[constraint * CHECK_BITS + k, bit] = 1
    return matrix


def generator_basis(matrix):
    """Reduced row echelon form over GF(2), then one basis word per free column."""
    rows, columns = matrix.shape
    packed = np.packbits(matrix, axis=1, bitorder="little")
    pivots = []
    rank   = 0
    for column in range(columns):
        byte, bit = divmod(column, 8)
        below = np.nonzero((packed[rank:, byte] >> bit) & 1)[0]
        if below.size == 0:
            continue
        pivot = rank + below[0]
        packed[[rank, pivot]] = packed[[pivot, rank]]
        hits = ((packed[:, byte] >> bit) & 1).astype(bool)
        hits[rank] = False
        packed[hits, byte:] ^= packed[rank, byte:]
        pivots.append(column)
        rank += 1
        if rank == rows:
            break

    reduced = np.unpackbits(packed[:rank], axis=1, bitorder="little")[:, :columns]
    free    = np.setdiff1d(np.arange(columns), pivots)
    basis   = np.zeros((free.size, columns), dtype=np.uint8)
    basis[np.arange(free.size), free] = 1
    basis[:, pivots] = reduced[:, free].T
    return basis


def random_codewords(basis, count, rng):
    information = rng.integers(0, 2, size=(count, basis.shape[0]), dtype=np.int64)
    words = (information @ basis.astype(np.int64)) & 1
    return words.reshape(count, VARIABLES, LANES)


def transmit(words, ebn0_db, scale, rate, rng):
    """BPSK (bit 0 sent as +1) over AWGN, LLRs scaled and rounded to 4 bits."""
    sigma    = np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))
    received = 1.0 - 2.0 * words + sigma * rng.standard_normal(words.shape)
    llr      = 2.0 * received / sigma ** 2
    return np.clip(np.floor(scale * llr + 0.5), LLR_MIN, LLR_MAX).astype(np.int64)
