import unittest
from decimal import Decimal

import dpd
from dfu_arith import OP_ADD, OP_MUL, OP_CMP, OP_LOAD, OP_CONFIG, FLAG_OVERFLOW, FLAG_INEXACT
from dfu_model import (Completion, Config, ModelError, Packet, UnitModel, STATUS_DONE,
                       STATUS_TRAPPED, STATUS_UNCORRECTABLE, STATUS_HARD_ERROR,
                       TARGET_QUEUE, TARGET_COMPLETION)


def word(text):
    return dpd.encode64(Decimal(text))


class Unit(unittest.TestCase):
    def setUp(self):
        self.unit = UnitModel()
        self.tag = 0

    def send(self, op, dst=0, srca=0, srcb=0, mem=0, bmem=0, rov=0, rmode=0):
        self.tag += 1
        return self.unit.issue(Packet(op=op, dst=dst, srca=srca, srcb=srcb, bmem=bmem, rov=rov,
                                      rmode=rmode, tag=self.tag, mem=mem))

    def load(self, dst, text):
        return self.send(OP_LOAD, dst=dst, mem=word(text))

    def config(self, **fields):
        return self.send(OP_CONFIG, mem=Config(**fields).word())


class Fields(Unit):
    def test_packet_and_completion_layout(self):
        packet = Packet(op=2, dst=3, srca=4, srcb=5, bmem=1, rov=1, rmode=6, tag=0xBEEF,
                        mem=0x0123456789ABCDEF, reserved=0x7FF)
        self.assertEqual(packet.word(), 0x0123456789ABCDEF_FFF7DDFB_5432)
        self.assertEqual(Packet.from_word(packet.word()), packet)
        completion = Completion(result=0x1122334455667788, tag=0xCAFE, cc=2, flags=0b1001, status=3)
        self.assertEqual(completion.word(), 0xE6CAFE1122334455667788)

    def test_config_word(self):
        config = Config(rmode=7, trap=0xF, limit=15, gate_a=1, gate_b=1, gate_ldb=1, resume=1,
                        cbit=127, ccount=15, mtarget=3, mbit0=127, mbit1=127, mdouble=1)
        self.assertEqual(config.word(), (1 << 44) - 1 - (1 << 14))
        self.assertEqual(Config.from_word(config.word() | 0xFFFFF << 44), config)
        self.assertEqual(Config().limit, 3)

    def test_config_returns_low_bits(self):
        raw = 0xFFFFF << 44 | 1 << 14 | Config(rmode=2).word()
        completion = self.send(OP_CONFIG, mem=raw)
        self.assertEqual(completion.result, raw & ((1 << 44) - 1))
        self.assertEqual(self.unit.config.rmode, 2)


class Registers(Unit):
    def test_unwritten_fpr_is_refused(self):
        self.load(1, "1")
        with self.assertRaises(ModelError):
            self.send(OP_ADD, dst=2, srca=1, srcb=2)
        self.send(OP_ADD, dst=2, srca=1, bmem=1, mem=word("2"))
        self.assertEqual(self.unit.fprs[2], word("3"))

    def test_reset_forgets_everything(self):
        self.load(1, "1")
        self.config(rmode=3, limit=9)
        self.unit.reset()
        self.assertEqual(self.unit.config, Config())
        with self.assertRaises(ModelError):
            self.send(OP_CMP, srca=1, srcb=1)

    def test_default_and_override_rounding(self):
        self.load(1, "1000000000000000")
        self.config(rmode=2)
        self.assertEqual(self.send(OP_ADD, dst=2, srca=1, bmem=1, mem=word("1E-5")).result,
                         word("1000000000000001"))
        self.assertEqual(self.send(OP_ADD, dst=2, srca=1, bmem=1, mem=word("1E-5"), rov=1,
                                   rmode=4).result, word("1000000000000000"))


class Traps(Unit):
    def test_trap_discard_and_resume(self):
        self.load(1, "9000000000000000E+369")
        self.load(2, "5")
        self.config(trap=FLAG_OVERFLOW)
        trapped = self.send(OP_ADD, dst=1, srca=1, srcb=1)
        self.assertEqual((trapped.status, trapped.flags), (STATUS_TRAPPED, FLAG_OVERFLOW | FLAG_INEXACT))
        self.assertEqual(trapped.result, 0x7800000000000000)
        self.assertEqual(self.unit.fprs[1], word("9000000000000000E+369"))
        for completion in (self.send(OP_ADD, dst=3, srca=1, srcb=1), self.load(4, "1"),
                           self.config(rmode=1), self.send(9)):
            self.assertEqual((completion.status, completion.result, completion.flags),
                             (STATUS_TRAPPED, 0, 0))
        self.assertIsNone(self.unit.fprs[3])
        self.assertIsNone(self.unit.fprs[4])
        self.assertEqual(self.unit.config.rmode, 0)
        resumed = self.config(resume=1)
        self.assertEqual(resumed.status, STATUS_DONE)
        self.assertEqual(self.send(OP_ADD, dst=3, srca=2, srcb=2).result, word("10"))

    def test_unraised_trap_does_not_trap(self):
        self.load(1, "1")
        self.config(trap=FLAG_INEXACT)
        self.assertEqual(self.send(OP_ADD, dst=2, srca=1, srcb=1).status, STATUS_DONE)


class Retry(Unit):
    def setUp(self):
        super().setUp()
        self.load(1, "2")

    def test_transient_fault(self):
        self.config(cbit=3, ccount=2)
        self.load(2, "3")
        completion = self.send(OP_MUL, dst=3, srca=1, srcb=2)
        self.assertEqual((completion.status, completion.result), (STATUS_DONE, word("6")))
        self.assertEqual(self.unit.totals.retries, 2)
        self.send(OP_ADD, dst=3, srca=1, srcb=2)
        self.assertEqual(self.unit.totals.retries, 2)

    def test_fault_past_the_limit(self):
        self.config(limit=1, cbit=70, ccount=2)
        completion = self.send(OP_CMP, srca=1, srcb=1)
        self.assertEqual((completion.status, completion.cc), (STATUS_HARD_ERROR, 0))
        self.assertEqual((self.unit.totals.retries, self.unit.totals.hard_error), (1, True))
        self.assertIsNone(self.load(2, "1"))

    def test_permanent_fault_and_unused_bit(self):
        self.config(cbit=71, ccount=15)
        self.assertEqual(self.send(OP_ADD, dst=2, srca=1, srcb=1).status, STATUS_DONE)
        self.config(limit=15, cbit=0, ccount=15)
        self.assertEqual(self.send(OP_ADD, dst=2, srca=1, srcb=1).status, STATUS_HARD_ERROR)
        self.assertEqual(self.unit.totals.retries, 15)

    def test_limit_zero(self):
        self.config(limit=0, cbit=1, ccount=1)
        self.assertEqual(self.send(OP_ADD, dst=2, srca=1, srcb=1).status, STATUS_HARD_ERROR)
        self.assertEqual(self.unit.totals.retries, 0)


class MemoryInjection(Unit):
    def test_queue_single_and_double(self):
        self.config(mtarget=TARGET_QUEUE, mbit0=5)
        self.assertEqual(self.load(1, "7").result, word("7"))
        self.assertEqual(self.unit.totals.corrected, 1)
        self.config(mtarget=TARGET_QUEUE, mbit0=21, mbit1=119, mdouble=1)
        completion = self.load(2, "7")
        self.assertEqual(completion, Completion(tag=self.tag ^ 1, status=STATUS_HARD_ERROR))
        self.assertTrue(self.unit.totals.hard_error)

    def test_completion_single_and_double(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=90)
        self.assertEqual(self.load(1, "7").result, word("7"))
        self.assertEqual(self.unit.totals.corrected, 1)
        self.config(mtarget=TARGET_COMPLETION, mbit0=0, mbit1=87, mdouble=1)
        completion = self.load(2, "7")
        self.assertEqual((completion.status, completion.result), (STATUS_UNCORRECTABLE, word("7") ^ 1))
        self.assertEqual(self.load(3, "7").status, STATUS_DONE)

    def test_bits_past_the_end(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=96, mbit1=95, mdouble=1)
        self.load(1, "7")
        self.config(mtarget=TARGET_QUEUE, mbit0=120)
        self.load(1, "7")
        self.assertEqual(self.unit.totals.corrected, 1)

    def test_one_bit_named_twice_is_refused(self):
        with self.assertRaises(ModelError):
            Config(mtarget=TARGET_QUEUE, mbit0=9, mbit1=9, mdouble=1).flip_mask(120)


class ConfigBehindInjection(Unit):
    def test_buffer_injection_strikes_the_next_config(self):
        first_word = Config(limit=3, mtarget=TARGET_COMPLETION, mbit0=2, mbit1=66, mdouble=1).word()
        second_word = Config(limit=3, mbit0=100).word()
        self.assertEqual((first_word, second_word), (0xC2050000180, 0x00C80000180))
        first = self.unit.issue(Packet(op=OP_CONFIG, tag=0x0100, mem=first_word))
        second = self.unit.issue(Packet(op=OP_CONFIG, tag=0x0200, mem=second_word))
        load = self.unit.issue(Packet(op=OP_LOAD, dst=5, tag=0x0300, mem=0x1111))
        self.assertEqual(first, Completion(result=first_word, tag=0x0100))
        self.assertEqual(second, Completion(result=0xC80000184, tag=0x0204, status=STATUS_UNCORRECTABLE))
        self.assertEqual(load, Completion(result=0x1111, tag=0x0300))
        self.assertEqual(self.unit.config, Config(limit=3, mbit0=100))
        self.assertEqual(self.unit.totals.corrected, 0)

    def test_own_bits_of_an_unarming_config_are_never_inverted(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=100)
        second = self.config(mbit0=7, mbit1=8, mdouble=1)
        self.assertEqual(second, Completion(result=Config(mbit0=7, mbit1=8, mdouble=1).word(), tag=self.tag))
        self.assertEqual(self.load(1, "7"), Completion(result=word("7"), tag=self.tag))
        self.assertEqual(self.unit.totals.corrected, 0)

    def test_single_error_on_the_next_config_is_corrected(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=40)
        self.assertEqual(self.config(mbit0=7).status, STATUS_DONE)
        self.assertEqual(self.unit.totals.corrected, 1)
        self.load(1, "7")
        self.assertEqual(self.unit.totals.corrected, 1)

    def test_arming_config_takes_the_earlier_bits_and_arms_anew(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=2, mbit1=66, mdouble=1)
        second = self.config(mtarget=TARGET_COMPLETION, mbit0=9)
        self.assertEqual((second.status, second.result, second.tag),
                         (STATUS_UNCORRECTABLE, Config(mtarget=TARGET_COMPLETION, mbit0=9).word() ^ 4,
                          self.tag ^ 4))
        self.assertEqual(self.load(1, "7"), Completion(result=word("7"), tag=self.tag))
        self.assertEqual(self.unit.totals.corrected, 1)
        self.load(2, "7")
        self.assertEqual(self.unit.totals.corrected, 1)

    def test_corrected_config_then_its_own_double_error(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=90)
        self.assertEqual(self.config(mtarget=TARGET_COMPLETION, mbit0=1, mbit1=80, mdouble=1).status,
                         STATUS_DONE)
        self.assertEqual(self.unit.totals.corrected, 1)
        load = self.load(1, "7")
        self.assertEqual(load, Completion(result=word("7") ^ 2, tag=self.tag, cc=1,
                                          status=STATUS_UNCORRECTABLE))

    def test_three_arming_configs_in_a_row(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=0)
        self.assertEqual(self.config(mtarget=TARGET_COMPLETION, mbit0=64, mbit1=65, mdouble=1).status,
                         STATUS_DONE)
        third = self.config(mtarget=TARGET_COMPLETION, mbit0=95)
        self.assertEqual((third.status, third.tag), (STATUS_UNCORRECTABLE, self.tag ^ 3))
        self.assertEqual(self.load(1, "7").status, STATUS_DONE)
        self.assertEqual(self.unit.totals.corrected, 2)

    def test_queue_arming_config_behind_a_buffer_injection(self):
        self.config(mtarget=TARGET_COMPLETION, mbit0=2, mbit1=66, mdouble=1)
        self.assertEqual(self.config(mtarget=TARGET_QUEUE, mbit0=3).status, STATUS_UNCORRECTABLE)
        self.assertEqual(self.load(1, "7"), Completion(result=word("7"), tag=self.tag))
        self.assertEqual(self.unit.totals.corrected, 1)

    def test_queue_injection_strikes_the_next_config(self):
        self.config(mtarget=TARGET_QUEUE, mbit0=5)
        second = self.config(rmode=2, mtarget=TARGET_COMPLETION, mbit0=90)
        self.assertEqual(second.status, STATUS_DONE)
        self.assertEqual((self.unit.config.rmode, self.unit.totals.corrected), (2, 1))
        self.load(1, "7")
        self.assertEqual(self.unit.totals.corrected, 2)
        self.config(mtarget=TARGET_QUEUE, mbit0=5)
        self.config()
        self.load(1, "7")
        self.assertEqual(self.unit.totals.corrected, 3)

    def test_queue_double_error_stops_the_next_config(self):
        self.config(mtarget=TARGET_QUEUE, mbit0=21, mbit1=36, mdouble=1)
        completion = self.config(rmode=3)
        self.assertEqual(completion, Completion(tag=self.tag ^ 0x8001, status=STATUS_HARD_ERROR))
        self.assertEqual(self.unit.config.rmode, 0)
        self.assertTrue(self.unit.totals.hard_error)


if __name__ == "__main__":
    unittest.main()
