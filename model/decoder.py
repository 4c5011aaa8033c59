# =============================================================================
# decoder.py : frame decoder, syndrome check and stream packing
# =============================================================================

import numpy as np

import tile
from sections import GROUPS, LANES, SECTIONS, VARIABLES

TILES              = LANES
DEFAULT_ITERATIONS = 4
MAX_ITERATIONS     = 8
DECISION_BEATS     = VARIABLES // 4
LLR_BEATS          = VARIABLES


def group_arrays(table):
    arrays = []
    for group in range(GROUPS):
        entries = sorted((e for e in table if e.group == group), key=lambda e: e.section)
        variable = np.array([e.variable for e in entries])
        rotation = np.array([e.rotation for e in entries])
        lanes    = (np.arange(TILES)[None, :] + rotation[:, None]) % LANES
        arrays.append({
            "variable": variable[:, None],
            "lanes":    lanes,
            "half":     np.array([e.half for e in entries])[:, None],
            "zero":     np.array([e.zero for e in entries], dtype=bool),
            "decision": np.array([e.decision for e in entries], dtype=bool),
        })
    return arrays


# -----------------------------------------------------------------------------
# Frame decoder
# -----------------------------------------------------------------------------

def decode_frames(llr, table, iterations=DEFAULT_ITERATIONS, store=None):
    """Decode frames of raw 4-bit LLRs, shape (frames, 384, 8); returns decisions.

    The extrinsic store may be given the previous frame's contents, which the
    zero flags must hide.
    """
    if not 1 <= iterations <= MAX_ITERATIONS:
        raise ValueError(f"iteration count {iterations} out of range")
    llr      = np.asarray(llr, dtype=np.int64)
    frames   = llr.shape[0]
    channel  = np.maximum(llr, -tile.MESSAGE_MAX)
    if store is None:
        store = np.zeros((frames, VARIABLES, 2, LANES), dtype=np.int64)
    else:
        store = np.array(store, dtype=np.int64)
    decision = np.zeros((frames, VARIABLES, LANES), dtype=np.int64)
    groups   = group_arrays(table)

    for iteration in range(iterations):
        for arrays in groups:
            variable = arrays["variable"]
            lanes    = arrays["lanes"]
            half     = arrays["half"]

            # feeders
            partner = store[:, variable, 1 - half, lanes]
            if iteration == 0:
                partner[:, arrays["zero"]] = 0
            messages = tile.saturate(channel[:, variable, lanes] + partner)

            # tiles, one constraint each
            batch  = messages.transpose(0, 2, 1).reshape(frames * TILES, SECTIONS)
            result = tile.decode_modulo(batch)
            extrinsic = result.extrinsic.reshape(frames, TILES, SECTIONS).transpose(0, 2, 1)
            decided   = result.decision.reshape(frames, TILES, SECTIONS).transpose(0, 2, 1)

            # write-back
            store[:, variable, half, lanes] = extrinsic
            if iteration == iterations - 1:
                chosen = arrays["decision"]
                decision[:, variable[chosen], lanes[chosen]] = decided[:, chosen]
    return decision


# -----------------------------------------------------------------------------
# Syndrome check
# -----------------------------------------------------------------------------

def syndromes(words, table):
    words    = np.asarray(words, dtype=np.int64)
    frames   = words.shape[0]
    syndrome = np.zeros((frames, GROUPS, TILES), dtype=np.int64)
    for entry in table:
        lanes = (np.arange(TILES) + entry.rotation) % LANES
        syndrome[:, entry.group] ^= words[:, entry.variable, lanes] * tile.COLUMNS[entry.section]
    return syndrome.reshape(frames, GROUPS * TILES)


def failing_constraints(words, table):
    return np.count_nonzero(syndromes(words, table), axis=1)


# -----------------------------------------------------------------------------
# Streams
# -----------------------------------------------------------------------------

def llr_beats(llr):
    nibbles = np.asarray(llr, dtype=np.int64) & 0xF
    return (nibbles << (4 * np.arange(LANES))).sum(axis=-1)


def decision_beats(decision):
    bits  = np.asarray(decision, dtype=np.int64).reshape(DECISION_BEATS, 4, LANES)
    shift = 8 * np.arange(4)[:, None] + np.arange(LANES)[None, :]
    return (bits << shift).sum(axis=(1, 2))
