from dataclasses import dataclass, field

import dfu_arith
from dfu_arith import OP_ADD, OP_SUB, OP_MUL, OP_CMP, OP_LOAD, OP_CONFIG, ARITHMETIC_OPS

# COMPLETION STATUS
STATUS_DONE = 0
STATUS_TRAPPED = 1
STATUS_UNCORRECTABLE = 2
STATUS_HARD_ERROR = 3

# MEMORY INJECTION TARGETS
TARGET_NONE = 0
TARGET_QUEUE = 1
TARGET_COMPLETION = 2

QUEUE_CODEWORD_BITS = 120
COMPLETION_CODEWORD_BITS = 96
CHECKED_WORD_BITS = 71
PERMANENT_COUNT = 15

PACKET_MASK = (1 << 112) - 1
COMPLETION_MASK = (1 << 88) - 1


class ModelError(Exception):
    """A packet stream that the unit's rules do not allow, such as a read of an unwritten FPR."""


def _field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


@dataclass
class Packet:
    op: int
    dst: int = 0
    srca: int = 0
    srcb: int = 0
    bmem: int = 0
    rov: int = 0
    rmode: int = 0
    tag: int = 0
    mem: int = 0
    reserved: int = 0

    def word(self):
        return (self.op | self.dst << 4 | self.srca << 8 | self.srcb << 12 | self.bmem << 16
                | self.rov << 17 | self.rmode << 18 | self.tag << 21 | self.reserved << 37
                | self.mem << 48)

    @classmethod
    def from_word(cls, word):
        return cls(op=_field(word, 0, 4), dst=_field(word, 4, 4), srca=_field(word, 8, 4),
                   srcb=_field(word, 12, 4), bmem=_field(word, 16, 1), rov=_field(word, 17, 1),
                   rmode=_field(word, 18, 3), tag=_field(word, 21, 16),
                   reserved=_field(word, 37, 11), mem=_field(word, 48, 64))

    def reads(self):
        """FPR numbers that the packet reads."""
        if self.op not in ARITHMETIC_OPS:
            return []
        return [self.srca] if self.bmem else [self.srca, self.srcb]

    def writes(self):
        return self.op in (OP_ADD, OP_SUB, OP_MUL, OP_LOAD)


@dataclass
class Completion:
    result: int = 0
    tag: int = 0
    cc: int = 0
    flags: int = 0
    status: int = STATUS_DONE

    def word(self):
        return self.result | self.tag << 64 | self.cc << 80 | self.flags << 82 | self.status << 86

    @classmethod
    def from_word(cls, word):
        return cls(result=_field(word, 0, 64), tag=_field(word, 64, 16), cc=_field(word, 80, 2),
                   flags=_field(word, 82, 4), status=_field(word, 86, 2))


@dataclass
class Config:
    rmode: int = 0
    trap: int = 0       # {invalid, overflow, underflow, inexact}, as the flags
    limit: int = 3
    gate_a: int = 0
    gate_b: int = 0
    gate_ldb: int = 0
    resume: int = 0
    cbit: int = 0
    ccount: int = 0
    mtarget: int = TARGET_NONE
    mbit0: int = 0
    mbit1: int = 0
    mdouble: int = 0

    def word(self):
        return (self.rmode | self.trap << 3 | self.limit << 7 | self.gate_a << 11
                | self.gate_b << 12 | self.gate_ldb << 13 | self.resume << 15 | self.cbit << 16
                | self.ccount << 23 | self.mtarget << 27 | self.mbit0 << 29 | self.mbit1 << 36
                | self.mdouble << 43)

    @classmethod
    def from_word(cls, word):
        return cls(rmode=_field(word, 0, 3), trap=_field(word, 3, 4), limit=_field(word, 7, 4),
                   gate_a=_field(word, 11, 1), gate_b=_field(word, 12, 1),
                   gate_ldb=_field(word, 13, 1), resume=_field(word, 15, 1),
                   cbit=_field(word, 16, 7), ccount=_field(word, 23, 4),
                   mtarget=_field(word, 27, 2), mbit0=_field(word, 29, 7),
                   mbit1=_field(word, 36, 7), mdouble=_field(word, 43, 1))

    def flip_mask(self, width):
        """Bits that memory injection inverts in a codeword of this width."""
        if self.mdouble and self.mbit0 == self.mbit1 and self.mbit0 < width:
            raise ModelError("memory injection inverts one bit twice")
        mask = 0
        if self.mbit0 < width:
            mask ^= 1 << self.mbit0
        if self.mdouble and self.mbit1 < width:
            mask ^= 1 << self.mbit1
        return mask


@dataclass
class Totals:
    retries: int = 0
    corrected: int = 0
    hard_error: bool = False


@dataclass
class UnitModel:
    config: Config = field(default_factory=Config)
    fprs: list = field(default_factory=lambda: [None] * 16)
    totals: Totals = field(default_factory=Totals)
    discarding: bool = False
    compare_count: int = 0
    armed: Config = None

    def reset(self):
        self.config = Config()
        self.fprs = [None] * 16
        self.totals = Totals()
        self.discarding = False
        self.compare_count = 0
        self.armed = None

    def _read(self, number):
        value = self.fprs[number]
        if value is None:
            raise ModelError(f"packet reads F{number}, which nothing wrote since reset")
        return value

    def _arm(self, target):
        if self.armed is not None and self.armed.mtarget == target:
            armed = self.armed
            self.armed = None
            return armed
        return None

    def issue(self, packet):
        """Accept one packet. Return its Completion, or None once the unit has stopped."""
        if self.totals.hard_error:
            return None

        # ISSUE QUEUE WRITE
        # Each packet counts as written after every older packet has committed.
        # A queue injection then strikes the next packet, a CONFIG included, and
        # is never still armed when a later CONFIG commits. Case files hold to
        # this with a W after the arming CONFIG.
        queue_fault = self._arm(TARGET_QUEUE)
        if queue_fault is not None:
            mask = queue_fault.flip_mask(QUEUE_CODEWORD_BITS)
            errors = bin(mask).count("1")
            if errors == 1:
                self.totals.corrected += 1
            elif errors == 2:
                if self.discarding:
                    raise ModelError("queue double-bit error on a packet that would be discarded")
                read = Packet.from_word((packet.word() ^ mask) & PACKET_MASK)
                return self._complete(Completion(tag=read.tag, status=STATUS_HARD_ERROR), stop=True)

        # DISCARD AFTER A TRAP
        resumes = packet.op == OP_CONFIG and Config.from_word(packet.mem).resume
        if self.discarding and not resumes:
            return self._complete(Completion(tag=packet.tag, status=STATUS_TRAPPED))

        # EXECUTE
        operand_a = self._read(packet.srca) if packet.op in ARITHMETIC_OPS else 0
        if packet.bmem or packet.op in (OP_LOAD, OP_CONFIG):
            operand_b = packet.mem
        elif packet.op in ARITHMETIC_OPS:
            operand_b = self._read(packet.srcb)
        else:
            operand_b = 0
        rmode = packet.rmode if packet.rov else self.config.rmode
        result, cc, flags = dfu_arith.execute(packet.op, operand_a, operand_b, rmode)
        completion = Completion(result=result, tag=packet.tag, cc=cc, flags=flags)

        # CHECK AND RETRY
        if packet.op in ARITHMETIC_OPS:
            retries = 0
            while self._corrupt_check():
                if retries == self.config.limit:
                    completion.status = STATUS_HARD_ERROR
                    return self._complete(completion, stop=True)
                retries += 1
                self.totals.retries += 1

        # COMMIT
        if flags & self.config.trap:
            completion.status = STATUS_TRAPPED
            self.discarding = True
        elif packet.writes():
            self.fprs[packet.dst] = result
        if packet.op == OP_CONFIG:
            # Write the word before taking the new settings. A completion buffer
            # injection armed by an earlier CONFIG strikes this CONFIG's own word.
            written = self._complete(completion)
            self.config = Config.from_word(packet.mem)
            self.compare_count = self.config.ccount
            self.armed = self.config if self.config.mtarget in (TARGET_QUEUE, TARGET_COMPLETION) else None
            self.discarding = False
            return written
        return self._complete(completion)

    def _corrupt_check(self):
        """One check of an ADD, SUB, MUL or CMP. True when copy B's word is corrupted."""
        if self.compare_count == 0:
            return False
        if self.compare_count != PERMANENT_COUNT:
            self.compare_count -= 1
        return self.config.cbit < CHECKED_WORD_BITS

    def _complete(self, completion, stop=False):
        if stop:
            self.totals.hard_error = True
        fault = self._arm(TARGET_COMPLETION)
        if fault is None:
            return completion
        mask = fault.flip_mask(COMPLETION_CODEWORD_BITS)
        errors = bin(mask).count("1")
        if errors == 1:
            self.totals.corrected += 1
        elif errors == 2:
            read = Completion.from_word((completion.word() ^ mask) & COMPLETION_MASK)
            read.status = STATUS_UNCORRECTABLE
            return read
        return completion
