import random
import unittest
from decimal import Decimal

import dpd


class Declets(unittest.TestCase):
    def test_round_trip_every_declet(self):
        noncanonical = []
        for declet in range(1024):
            value = dpd.declet_decode(declet)
            canonical = dpd.declet_encode(value)
            self.assertEqual(dpd.declet_decode(canonical), value)
            if canonical != declet:
                noncanonical.append(declet)
        self.assertEqual(len(noncanonical), 24)
        for declet in noncanonical:
            self.assertEqual(declet & 0x06E, 0x06E)
            self.assertNotEqual(declet & 0x300, 0)

    def test_every_value_has_one_canonical_declet(self):
        declets = {dpd.declet_encode(value) for value in range(1000)}
        self.assertEqual(len(declets), 1000)
        self.assertEqual([dpd.declet_decode(dpd.declet_encode(value)) for value in range(1000)],
                         list(range(1000)))

    def test_known_declets(self):
        for value, declet in ((0, 0x000), (5, 0x005), (9, 0x009), (10, 0x010), (99, 0x05F),
                              (250, 0x150), (888, 0x06E), (999, 0x0FF)):
            self.assertEqual(dpd.declet_encode(value), declet)
        for declet in (0x0FF, 0x1FF, 0x2FF, 0x3FF):
            self.assertEqual(dpd.declet_decode(declet), 999)

    def test_out_of_range(self):
        with self.assertRaises(ValueError):
            dpd.declet_encode(1000)


class Words(unittest.TestCase):
    def test_known_words(self):
        for text, word in (("1E+0", 0x2238000000000001), ("2.50", 0x2230000000000150),
                           ("-0", 0xA238000000000000), ("1E-398", 0x0000000000000001),
                           ("9999999999999999E+369", 0x77FCFF3FCFF3FCFF),
                           ("1000000000000000E-398", 0x0400000000000000),
                           ("Infinity", 0x7800000000000000), ("-Infinity", 0xF800000000000000),
                           ("NaN", 0x7C00000000000000), ("sNaN", 0x7E00000000000000)):
            self.assertEqual(dpd.encode64(Decimal(text)), word, text)
            self.assertEqual(dpd.decode64(word).compare_total(Decimal(text)), 0, text)

    def test_random_words_round_trip_canonically(self):
        rng = random.Random(3)
        for _ in range(20000):
            word = rng.getrandbits(64)
            value = dpd.decode64(word)
            canonical = dpd.encode64(value)
            self.assertEqual(dpd.decode64(canonical).compare_total(value), 0)
            self.assertEqual(dpd.encode64(dpd.decode64(canonical)), canonical)

    def test_noncanonical_special_values(self):
        self.assertTrue(dpd.decode64(0x7BFFFFFFFFFFFFFF).is_infinite())
        self.assertEqual(dpd.encode64(dpd.decode64(0xFBFFFFFFFFFFFFFF)), 0xF800000000000000)
        junk_nan = 0x7DFC0000000003FF
        self.assertEqual(dpd.decode64(junk_nan).compare_total(Decimal("NaN999")), 0)
        self.assertEqual(dpd.encode64(dpd.decode64(junk_nan)), 0x7C000000000000FF)
        self.assertTrue(dpd.decode64(0x7E00000000000000 | 0x3FF).is_snan())
        self.assertEqual(dpd.decode64(0x7C03FFFFFFFFFFFF).compare_total(Decimal("NaN999999999999999")), 0)

    def test_largest_coefficient_from_every_leading_digit(self):
        for leading in range(10):
            value = Decimal(f"{leading}999999999999999E-7")
            self.assertEqual(dpd.decode64(dpd.encode64(value)).compare_total(value), 0)

    def test_unrepresentable_values_are_refused(self):
        for text in ("1E+370", "1E-399", "12345678901234567", "NaN1000000000000000"):
            with self.assertRaises(ValueError):
                dpd.encode64(Decimal(text))

    def test_self_test(self):
        dpd.self_test()


if __name__ == "__main__":
    unittest.main()
