#!/usr/bin/env python3
import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import bvh_model as model

CASES = os.path.join(ROOT, "tests", "cases")


def load(name, parity=True):
    lines = model.read_mem(os.path.join(CASES, name + ".mem"))
    stored = model.read_mem(os.path.join(CASES, name + ".exp"))
    return model.Build(lines, stored[0] & 0xFFF, parity), lines, stored


class ParityWords(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.build, _, _ = load("random_2048_a")

    def test_clean_words_pass(self):
        self.assertEqual(len(self.build.node_words), 2047)
        for index, word in self.build.node_words.items():
            self.assertEqual(model.parity_failures(word), 0, "node %d" % index)
            self.assertEqual(word >> model.CHECKED_BITS, 0, "node %d" % index)

    def test_first_arrival_words_pass(self):
        checked = 0
        for index in range(0, 2047, 7):
            for word, defined in self.build.first_arrival_words(index):
                if defined == (1 << model.WORD_BITS) - 1:
                    self.assertEqual(model.parity_failures(word), 0, "node %d" % index)
                    checked += 1
                else:
                    self.assertEqual(model.parity_failures(word) & 0x7, 0, "node %d" % index)
        self.assertGreater(checked, 100)

    def test_single_flip_fails_its_field(self):
        for index in (0, 10, 1023, 2046):
            word = self.build.node_words[index]
            for bit in range(model.WORD_BITS):
                failures = model.parity_failures(model.flip_word(word, [bit]))
                field = model.field_of(bit)
                if field is None:
                    self.assertEqual(failures, 0, "bit %d" % bit)
                else:
                    self.assertEqual(failures, 1 << field, "node %d bit %d" % (index, bit))

    def test_double_flip_in_one_field_passes(self):
        word = self.build.node_words[10]
        for first, second in ((3, 7), (0, 24), (25, 49), (80, 103), (24, 100)):
            self.assertEqual(model.parity_failures(model.flip_word(word, [first, second])), 0)
        self.assertEqual(model.parity_failures(model.flip_word(word, [3, 30])), 0x3)

    def test_zero_and_ones_fail(self):
        self.assertEqual(model.parity_failures(0), 0xF)
        self.assertEqual(model.parity_failures((1 << model.CHECKED_BITS) - 1), 0xF)


class FlipReports(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.build, cls.lines, cls.stored = load("pairs_16")

    def test_parity_bit_leaves_result(self):
        flip = self.build.flip(10, [101])
        self.assertTrue(flip.detected)
        self.assertEqual(flip.result, "unchanged")
        words = self.build.expected_words(len(self.lines), flip.detected)
        self.assertEqual(words[0], self.stored[0] | (1 << 24))
        self.assertEqual(words[1:], self.stored[1:])

    def test_data_bit_is_detected(self):
        flip = self.build.flip(3, [40])
        self.assertTrue(flip.detected)
        self.assertEqual(flip.failures, 0x2)
        self.assertEqual(flip.result, "not defined")

    def test_undetected_cases(self):
        self.assertFalse(self.build.flip(3, [3, 7]).detected)
        self.assertFalse(self.build.flip(3, [110]).detected)
        self.assertFalse(self.build.flip(15, [3]).detected)
        self.assertIsNone(self.build.flip(15, [3]).read)

    def test_refit_flip_depends_on_the_read(self):
        flip = self.build.flip(3, [100], "refit")
        self.assertFalse(flip.certain)
        self.assertEqual(flip.failures, 0x1)
        self.assertEqual(flip.result, "unchanged")

    def test_one_box_has_no_node_words(self):
        build, _, _ = load("small_1")
        self.assertEqual(build.node_words, {})
        self.assertFalse(build.flip(0, [0]).detected)


class OptionOff(unittest.TestCase):

    def test_expected_images_unchanged(self):
        for name in ("pairs_16", "nonfinite_64", "small_5"):
            for parity in (False, True):
                build, lines, stored = load(name, parity)
                self.assertEqual(build.expected_words(len(lines)), stored, name)


if __name__ == "__main__":
    unittest.main()
