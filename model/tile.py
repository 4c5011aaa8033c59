# =============================================================================
# tile.py : check tile reference, modulo and exact
# =============================================================================

from collections import namedtuple

import numpy as np

SECTIONS     = 12
STATES       = 16
BOUNDARY     = -15
MESSAGE_MAX  = 7
METRIC_MASK  = 63
METRIC_SIGN  = 32

COLUMNS = tuple(section + 1 for section in range(SECTIONS))

TileResult = namedtuple("TileResult", "difference extrinsic decision")


def saturate(values, limit=MESSAGE_MAX):
    return np.clip(values, -limit, limit)


def scale_extrinsic(difference):
    difference = np.asarray(difference, dtype=np.int64)
    magnitude  = (3 * np.abs(difference)) >> 2
    return saturate(np.sign(difference) * magnitude)


# -----------------------------------------------------------------------------
# Modulo model (bit-exact to the tile)
# -----------------------------------------------------------------------------

def modulo_max(first, second):
    return np.where(((first - second) & METRIC_SIGN) == 0, first, second)


def tree_max(values):
    while values.shape[-1] > 1:
        values = modulo_max(values[..., 0::2], values[..., 1::2])
    return values[..., 0]


def boundary_metrics(count, boundary):
    metrics       = np.full((count, STATES), boundary & METRIC_MASK, dtype=np.int64)
    metrics[:, 0] = 0
    return metrics


def decode_modulo(messages, boundary=BOUNDARY):
    messages = np.atleast_2d(np.asarray(messages, dtype=np.int64))
    count    = messages.shape[0]
    branch   = messages & METRIC_MASK
    states   = np.arange(STATES)
    flips    = states[None, :] ^ np.array(COLUMNS)[:, None]

    # forward recursion
    alpha       = np.empty((count, SECTIONS + 1, STATES), dtype=np.int64)
    alpha[:, 0] = boundary_metrics(count, boundary)
    for section in range(SECTIONS):
        current  = alpha[:, section]
        crossed  = (current[:, flips[section]] - branch[:, section, None]) & METRIC_MASK
        alpha[:, section + 1] = modulo_max(current, crossed)

    # backward recursion
    beta              = np.empty((count, SECTIONS + 1, STATES), dtype=np.int64)
    beta[:, SECTIONS] = boundary_metrics(count, boundary)
    for section in reversed(range(SECTIONS)):
        current  = beta[:, section + 1]
        crossed  = (current[:, flips[section]] - branch[:, section, None]) & METRIC_MASK
        beta[:, section] = modulo_max(current, crossed)

    # extrinsic units
    before     = alpha[:, :SECTIONS]
    after      = beta[:, 1:]
    after_flip = np.take_along_axis(after, np.broadcast_to(flips, after.shape), axis=2)
    best_zero  = tree_max((before + after) & METRIC_MASK)
    best_one   = tree_max((before + after_flip) & METRIC_MASK)
    difference = (best_zero - best_one) & METRIC_MASK
    difference = np.where(difference >= METRIC_SIGN, difference - 64, difference)

    decision = (messages + difference < 0).astype(np.int64)
    return TileResult(difference, scale_extrinsic(difference), decision)


# -----------------------------------------------------------------------------
# Exact model (unbounded metrics)
# -----------------------------------------------------------------------------

def decode_exact(messages):
    messages = [int(value) for value in messages]
    illegal  = float("-inf")
    start    = [0] + [illegal] * (STATES - 1)

    alpha = [start]
    for section in range(SECTIONS):
        previous = alpha[-1]
        column   = COLUMNS[section]
        alpha.append([max(previous[state], previous[state ^ column] - messages[section])
                      for state in range(STATES)])

    beta = [None] * SECTIONS + [start]
    for section in reversed(range(SECTIONS)):
        following = beta[section + 1]
        column    = COLUMNS[section]
        beta[section] = [max(following[state], following[state ^ column] - messages[section])
                         for state in range(STATES)]

    differences = []
    for section in range(SECTIONS):
        column    = COLUMNS[section]
        best_zero = max(alpha[section][state] + beta[section + 1][state] for state in range(STATES))
        best_one  = max(alpha[section][state] + beta[section + 1][state ^ column] for state in range(STATES))
        differences.append(int(best_zero - best_one))

    difference = np.array(differences, dtype=np.int64)
    decision   = (np.array(messages) + difference < 0).astype(np.int64)
    return TileResult(difference, scale_extrinsic(difference), decision)
