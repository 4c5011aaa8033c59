# =============================================================================
# test_model.py : tile and frame model tests
# =============================================================================

import unittest

import numpy as np

import channel
import decoder
import make_vectors
import sections
import tile

TEST_SEED = 7_919
WORDS     = make_vectors.local_codewords()


def exhaustive_difference(messages):
    words    = WORDS
    messages = np.atleast_2d(np.asarray(messages, dtype=np.int64))
    metric   = -(messages @ words.T)
    difference = np.empty_like(messages)
    for section in range(tile.SECTIONS):
        own  = words[:, section].astype(bool)
        zero = metric[:, ~own].max(axis=1)
        one  = (metric[:, own] + messages[:, section, None]).max(axis=1)
        difference[:, section] = zero - one
    return difference


def adversarial_messages():
    rng   = np.random.default_rng(TEST_SEED + 1)
    cases = np.array(make_vectors.corner_messages(), dtype=np.int64)
    negative = rng.integers(-7, 1, size=(500, tile.SECTIONS))
    extremes = rng.choice([-7, 7], size=(500, tile.SECTIONS))
    return np.concatenate([cases, negative, extremes])


# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

class TileTest(unittest.TestCase):

    def setUp(self):
        rng = np.random.default_rng(TEST_SEED)
        self.random = np.concatenate([
            rng.integers(-7, 8, size=(6000, tile.SECTIONS)),
            rng.integers(-2, 3, size=(2000, tile.SECTIONS)),
        ])
        self.adversarial = adversarial_messages()

    def test_local_code(self):
        words = WORDS
        self.assertEqual(words.shape, (256, tile.SECTIONS))
        self.assertEqual(int(words.sum(axis=1)[1:].min()), 3)

    def test_modulo_matches_exact(self):
        for messages in (self.adversarial, self.random[:3000]):
            modulo = tile.decode_modulo(messages)
            for index, row in enumerate(messages):
                exact = tile.decode_exact(row)
                self.assertTrue(np.array_equal(modulo.difference[index], exact.difference), row)
                self.assertTrue(np.array_equal(modulo.extrinsic[index], exact.extrinsic), row)
                self.assertTrue(np.array_equal(modulo.decision[index], exact.decision), row)

    def test_matches_exhaustive(self):
        for messages in (self.adversarial, self.random):
            modulo = tile.decode_modulo(messages)
            self.assertTrue(np.array_equal(modulo.difference, exhaustive_difference(messages)))
        for row in self.adversarial[:400]:
            self.assertTrue(np.array_equal(tile.decode_exact(row).difference,
                                           exhaustive_difference(row)[0]))

    def test_decisions_form_local_codeword(self):
        # Holds wherever no section ties at zero.
        result = tile.decode_modulo(self.random)
        clear  = np.all(self.random + result.difference != 0, axis=1)
        syndrome = np.bitwise_xor.reduce(result.decision * np.array(tile.COLUMNS), axis=1)
        self.assertGreater(int(clear.sum()), 1000)
        self.assertFalse(np.any(syndrome[clear]))

    def test_scaling(self):
        difference = np.arange(-32, 32)
        expected   = [int(np.sign(d)) * min(3 * abs(int(d)) // 4, 7) for d in difference]
        self.assertEqual(tile.scale_extrinsic(difference).tolist(), expected)

    def test_boundary_hazard(self):
        strong = [7] * tile.SECTIONS
        exact  = tile.decode_exact(strong)
        good   = tile.decode_modulo(strong, boundary=-15)
        wide   = tile.decode_modulo(strong, boundary=-24)
        self.assertTrue(np.array_equal(good.extrinsic[0], exact.extrinsic))
        self.assertFalse(np.array_equal(wide.extrinsic[0], exact.extrinsic))

    def test_wide_boundary_fails_elsewhere(self):
        wide  = tile.decode_modulo(self.adversarial, boundary=-24)
        exact = exhaustive_difference(self.adversarial)
        self.assertTrue(np.any(wide.difference != exact))


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

class FrameTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.table  = sections.generate()
        cls.matrix = channel.parity_check_matrix(cls.table)
        cls.basis  = channel.generator_basis(cls.matrix)
        cls.rng    = np.random.default_rng(TEST_SEED + 2)
        cls.words  = channel.random_codewords(cls.basis, 3, cls.rng)

    def test_codewords(self):
        self.assertEqual(self.basis.shape[0], channel.CODE_BITS - int(self.matrix.shape[0]))
        self.assertTrue(self.words.any(axis=(1, 2)).all())
        flat = self.words.reshape(len(self.words), -1)
        self.assertFalse(np.any((self.matrix.astype(np.int64) @ flat.T) & 1))
        self.assertEqual(decoder.failing_constraints(self.words, self.table).tolist(), [0, 0, 0])

    def test_single_flip_fails_two_constraints(self):
        word = self.words[:1].copy()
        word[0, 100, 3] ^= 1
        self.assertEqual(int(decoder.failing_constraints(word, self.table)[0]), 2)

    def test_noiseless_frames(self):
        llr = np.where(self.words == 0, 7, -8)
        decision = decoder.decode_frames(llr, self.table, 1)
        self.assertTrue(np.array_equal(decision, self.words))

    def test_frames_independent(self):
        llr   = channel.transmit(self.words, 3.0, 1.0, 1 / 3, self.rng)
        stale = self.rng.integers(-7, 8, size=(len(llr), sections.VARIABLES, 2, sections.LANES))
        clean = decoder.decode_frames(llr, self.table, 2)
        dirty = decoder.decode_frames(llr, self.table, 2, store=stale)
        self.assertTrue(np.array_equal(clean, dirty))

    def test_iterations_help(self):
        llr    = channel.transmit(self.words, 3.0, 1.0, 1 / 3, self.rng)
        errors = [int((decoder.decode_frames(llr, self.table, n) != self.words).sum()) for n in (1, 4)]
        self.assertGreater(errors[0], 10 * max(errors[1], 1))

    def test_stream_packing(self):
        llr = np.zeros((sections.VARIABLES, sections.LANES), dtype=np.int64)
        llr[5] = [-8, -7, -1, 0, 1, 7, 3, -2]
        self.assertEqual(int(decoder.llr_beats(llr)[5]), 0xE3710F98)
        decision = np.zeros((sections.VARIABLES, sections.LANES), dtype=np.int64)
        decision[6, 2] = 1
        decision[7, 7] = 1
        beats = decoder.decision_beats(decision)
        self.assertEqual(int(beats[1]), 1 << 18 | 1 << 31)
        self.assertEqual(int(beats.sum()), 1 << 18 | 1 << 31)


if __name__ == "__main__":
    unittest.main()
