# =============================================================================
# trellis_vectors.py : tile constraints picked for trellis corner coverage
# =============================================================================

import itertools

import numpy as np

import tile

TRELLIS_SEED    = 61_027
POOL_SIZE       = 24_576
POOL_CHUNK      = 4_096
TRELLIS_VECTORS = 256
NEAR            = 3
NEAR_BEST       = 8


# -----------------------------------------------------------------------------
# Candidate messages
# -----------------------------------------------------------------------------

def local_codewords():
    words    = np.array(list(itertools.product((0, 1), repeat=tile.SECTIONS)))[:, ::-1]
    syndrome = np.bitwise_xor.reduce(words * np.array(tile.COLUMNS), axis=1)
    return words[syndrome == 0]


def noisy_codewords(rng, count, largest):
    words     = local_codewords()
    chosen    = words[rng.integers(0, len(words), size=count)]
    magnitude = rng.integers(0, largest + 1, size=(count, tile.SECTIONS))
    flipped   = rng.random((count, tile.SECTIONS)) < rng.choice([0.0, 0.1, 0.25], size=(count, 1))
    sign      = np.where(chosen == 1, -1, 1) * np.where(flipped, -1, 1)
    return sign * magnitude


def candidate_pool(rng):
    share  = POOL_SIZE // 8
    blocks = [
        rng.integers(-7, 8, size=(share, tile.SECTIONS)),
        rng.integers(-3, 4, size=(share, tile.SECTIONS)),
        rng.integers(-7, 1, size=(share, tile.SECTIONS)),
        rng.integers(0, 8, size=(share, tile.SECTIONS)),
        rng.choice([-7, -1, 0, 1, 7], size=(share, tile.SECTIONS)),
        noisy_codewords(rng, share, 7),
        noisy_codewords(rng, share, 2),
        noisy_codewords(rng, POOL_SIZE - 7 * share, 4),
    ]
    return np.concatenate(blocks).astype(np.int64)


# -----------------------------------------------------------------------------
# Trellis internals, bit-exact to the modulo model
# -----------------------------------------------------------------------------

def signed(values):
    values = values & tile.METRIC_MASK
    return np.where(values >= tile.METRIC_SIGN, values - 64, values)


def recursion(messages, columns):
    count   = messages.shape[0]
    branch  = messages & tile.METRIC_MASK
    states  = np.arange(tile.STATES)
    metrics = [tile.boundary_metrics(count, tile.BOUNDARY)]
    margins = []
    for section in columns:
        current   = metrics[-1]
        candidate = (current[:, states ^ tile.COLUMNS[section]] - branch[:, section, None]) & tile.METRIC_MASK
        margins.append(signed(current - candidate))
        metrics.append(tile.modulo_max(current, candidate))
    return np.stack(metrics[1:], axis=1), np.stack(margins, axis=1)


def trellis(messages):
    forward, forward_margin   = recursion(messages, range(tile.SECTIONS))
    backward, backward_margin = recursion(messages, reversed(range(tile.SECTIONS)))
    backward        = backward[:, ::-1]
    backward_margin = backward_margin[:, ::-1]

    count      = messages.shape[0]
    start      = tile.boundary_metrics(count, tile.BOUNDARY)[:, None]
    before     = np.concatenate([start, forward[:, :-1]], axis=1)
    after      = np.concatenate([backward[:, 1:], start], axis=1)
    flips      = np.arange(tile.STATES)[None, :] ^ np.array(tile.COLUMNS)[:, None]
    after_flip = np.take_along_axis(after, np.broadcast_to(flips, after.shape), axis=2)
    sums       = np.stack([(before + after) & tile.METRIC_MASK,
                           (before + after_flip) & tile.METRIC_MASK], axis=2)
    best       = tile.tree_max(sums)
    return {
        "metrics":    np.stack([forward, backward], axis=1),
        "margins":    np.stack([forward_margin, backward_margin], axis=1),
        "pair_gaps":  signed(sums[..., 0::2] - sums[..., 1::2]),
        "tree_gaps":  signed(best[..., None] - sums),
        "difference": signed(best[..., 0] - best[..., 1]),
    }


# -----------------------------------------------------------------------------
# Coverage goals
# -----------------------------------------------------------------------------

def goals(messages):
    inside = trellis(messages)
    count  = messages.shape[0]
    near   = np.arange(-NEAR, NEAR + 1)
    bits   = (inside["metrics"][..., None] >> np.arange(6)) & 1
    parts  = [
        # each metric bit at 0 and at 1, for every recursion, section and state
        np.stack([bits == 0, bits == 1], axis=-1),
        # add-compare-select within NEAR of a tie
        inside["margins"][..., None] == near,
        # first max level within NEAR of a tie
        inside["pair_gaps"][..., None] == near,
        # every path sum within NEAR_BEST of the best of its tree, which
        # brings the sums of states on no codeword path close to winning
        inside["tree_gaps"][..., None] == np.arange(NEAR_BEST + 1),
        # every unscaled extrinsic value
        inside["difference"][..., None] == np.arange(-14, 15),
    ]
    return np.concatenate([part.reshape(count, -1) for part in parts], axis=1)


def coverage_matrix(pool):
    packed = [np.packbits(goals(pool[first:first + POOL_CHUNK]), axis=1)
              for first in range(0, len(pool), POOL_CHUNK)]
    return np.concatenate(packed)


POPCOUNT = np.array([bin(value).count("1") for value in range(256)], dtype=np.int64)


# Lazy greedy cover, in rounds: once every goal that the pool reaches is
# covered, the next round covers them all again.
def select(covered):
    reachable = np.bitwise_or.reduce(covered, axis=0)
    chosen    = []
    taken     = np.zeros(len(covered), dtype=bool)
    while len(chosen) < TRELLIS_VECTORS:
        uncovered = reachable.copy()
        gain      = np.where(taken, -1, POPCOUNT[covered].sum(axis=1))
        while len(chosen) < TRELLIS_VECTORS:
            best = int(np.argmax(gain))
            if gain[best] <= 0:
                break
            fresh = int(POPCOUNT[covered[best] & uncovered].sum())
            if fresh < gain[best]:
                gain[best] = fresh
                continue
            chosen.append(best)
            taken[best] = True
            uncovered  &= ~covered[best]
            gain[best]  = -1
    return chosen, int(POPCOUNT[reachable].sum())


# -----------------------------------------------------------------------------
# Selection
# -----------------------------------------------------------------------------

def pick():
    rng    = np.random.default_rng(TRELLIS_SEED)
    pool   = candidate_pool(rng)
    chosen, reached = select(coverage_matrix(pool))
    messages = pool[chosen]
    if not np.array_equal(trellis(messages)["difference"], tile.decode_modulo(messages).difference):
        raise SystemExit("trellis internals disagree with the modulo model")
    return messages, reached
