import pathlib
import random
import re
import shutil
import subprocess
import tempfile
import unittest

import dpd
import gen_cases
from dfu_model import Packet, UnitModel

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
LINE = re.compile(r"# .*|#|P [0-9a-f]{28}|C [0-9a-f]{22}|G [1-9][0-9]*|W|T [0-9]+ [0-9]+ [01]|R|H")


def format_errors(text):
    """Lines of a case file that break the format, with their numbers."""
    lines = text.splitlines()
    errors = [f"{number}: {line}" for number, line in enumerate(lines, 1) if not LINE.fullmatch(line)]
    if not lines or lines[0] != gen_cases.HEADER:
        errors.append("first line does not name the generator")
    if not lines or not lines[-1].startswith("T "):
        errors.append("last line is not a T line")
    return errors


def replay(text):
    """Run a case file's packets through a fresh model and list where its C and T lines disagree."""
    unit = UnitModel()
    expected = []
    problems = []
    stopped = False
    for number, line in enumerate(text.splitlines(), 1):
        kind, _, argument = line.partition(" ")
        if kind == "P" and not stopped:
            completion = unit.issue(Packet.from_word(int(argument, 16)))
            if completion is not None:
                expected.append(completion.word())
        elif kind == "C":
            if not expected or int(argument, 16) != expected.pop(0):
                problems.append(f"{number}: unexpected completion")
        elif kind == "H":
            stopped = True
        elif kind == "T":
            totals = unit.totals
            if argument != f"{totals.retries} {totals.corrected} {int(totals.hard_error)}":
                problems.append(f"{number}: totals differ")
            if expected:
                problems.append(f"{number}: {len(expected)} completions missing")
            if totals.hard_error != stopped:
                problems.append(f"{number}: hard error and H line disagree")
        elif kind == "R":
            unit.reset()
            stopped = False
    return problems


class Regeneration(unittest.TestCase):
    def test_make_cases_reproduces_the_committed_files(self):
        with tempfile.TemporaryDirectory() as scratch:
            subprocess.run(["make", "-s", "cases", f"CASES_DIR={scratch}"], cwd=ROOT, check=True,
                           stdout=subprocess.DEVNULL)
            generated = {path.name: path.read_text() for path in pathlib.Path(scratch).glob("*.txt")}
        self.assertEqual(len(generated), len(gen_cases.GENERATORS))
        self.assertEqual(gen_cases.differences(CASES, generated), [])

    def test_a_changed_file_is_found(self):
        files = gen_cases.generate()
        with tempfile.TemporaryDirectory() as scratch:
            for name, text in files.items():
                (pathlib.Path(scratch) / name).write_text(text)
            self.assertEqual(gen_cases.differences(scratch, files), [])
            changed = pathlib.Path(scratch) / "directed.txt"
            changed.write_text(files["directed.txt"].replace("C 0", "C 1", 1))
            (pathlib.Path(scratch) / "stray.txt").write_text("T 0 0 0\n")
            (pathlib.Path(scratch) / "idle.txt").unlink()
            self.assertEqual(gen_cases.differences(scratch, files),
                             ["idle.txt", "stray.txt", "directed.txt"])

    def test_generation_is_deterministic(self):
        self.assertEqual(gen_cases.generate(), gen_cases.generate())


class Format(unittest.TestCase):
    def test_committed_files_follow_the_format(self):
        for path in sorted(CASES.glob("*.txt")):
            self.assertEqual(format_errors(path.read_text()), [], path.name)

    def test_committed_files_replay_through_the_model(self):
        for path in sorted(CASES.glob("*.txt")):
            self.assertEqual(replay(path.read_text()), [], path.name)

    def test_replay_finds_a_wrong_completion(self):
        text = gen_cases.generate()["inject.txt"]
        self.assertEqual(replay(text), [])
        lines = text.splitlines()
        index = next(number for number, line in enumerate(lines) if line.startswith("C "))
        lines[index] = "C " + format(int(lines[index][2:], 16) ^ 1 << 70, "022x")
        lines.remove("H")
        self.assertEqual(len(replay("\n".join(lines))), 2)

    def test_bad_lines_are_found(self):
        text = gen_cases.HEADER + "\nP 12\nC 00000000000000000000000\nG 0\nT 1 2\nX\n"
        self.assertEqual(len(format_errors(text)), 6)

    def test_sizes(self):
        for name, text in gen_cases.generate().items():
            packets = sum(1 for line in text.splitlines() if line.startswith("P "))
            self.assertLess(packets, 3000, name)
            self.assertEqual(text.count("\nR\n") + 1, text.count("\nT "), name)


class Operands(unittest.TestCase):
    def test_hamming_columns_skip_the_check_positions(self):
        columns = [gen_cases.hamming_column(index) for index in range(112)]
        self.assertEqual(columns[:6], [3, 5, 6, 7, 9, 10])
        self.assertEqual(columns[-1], 119)
        self.assertEqual(gen_cases.hamming_column(87), 95)
        self.assertFalse([column for column in columns if column & (column - 1) == 0])

    def test_aliasing_pairs_name_the_visible_column(self):
        rng = random.Random(1)
        for data_bits, visible, avoid in ((112, 16, range(16, 37)), (112, 30, range(16, 37)), (88, 70, ())):
            first, second = gen_cases.aliasing_pair(rng, data_bits, visible, avoid)
            syndromes = [gen_cases.hamming_column(bit) if bit < data_bits
                         else (1 << (bit - data_bits)) & 0x7F for bit in (first, second)]
            self.assertEqual(syndromes[0] ^ syndromes[1], gen_cases.hamming_column(visible))
            self.assertNotIn(first, avoid)
            self.assertNotIn(second, avoid)

    def test_product_operands_give_the_digit_count_and_exponent(self):
        rng = random.Random(2)
        for digits in range(2, 33):
            for full in (True, False):
                a, b = (dpd.decode64(word).as_tuple()
                        for word in gen_cases.product_operands(rng, digits, full, -500))
                self.assertEqual(len(a.digits) + len(b.digits), digits)
                product = int("".join(map(str, a.digits))) * int("".join(map(str, b.digits)))
                self.assertEqual(len(str(product)), digits if full else digits - 1)
                self.assertEqual(a.exponent + b.exponent, -500)


if __name__ == "__main__":
    unittest.main()
