# -----------------------------------------------------------------------------
# test_cases.py  Directed cases from tests/cases
# -----------------------------------------------------------------------------

import unittest

from model.adder import renormalize_word, update_word
from model.cases import CASE_DIRECTORY, load, parse_word, run_scenario


def words_of(fp64, case, *keys):
    return [parse_word(fp64, case[key]) for key in keys]


class DirectedUpdates(unittest.TestCase):

    def check_file(self, name):
        cases = load(name)
        fp64 = cases["format"] == "fp64"
        for case in cases["cases"]:
            with self.subTest(case["name"]):
                high, low, addend = words_of(fp64, case, "high", "low", "addend")
                wanted = tuple(words_of(fp64, case, "sum_high", "sum_low"))
                got = update_word(fp64, high, low, addend)
                self.assertEqual([f"{w:016x}" for w in got], [f"{w:016x}" for w in wanted])

    def test_fp64(self):
        self.check_file("fp64_update.json")

    def test_fp32(self):
        self.check_file("fp32_update.json")


class DirectedRenormalize(unittest.TestCase):

    def test_cases(self):
        for case in load("renormalize.json")["cases"]:
            with self.subTest(case["name"]):
                fp64 = case["format"] == "fp64"
                high, low = words_of(fp64, case, "high", "low")
                wanted = tuple(words_of(fp64, case, "sum_high", "sum_low"))
                got = renormalize_word(fp64, high, low)
                self.assertEqual([f"{w:016x}" for w in got], [f"{w:016x}" for w in wanted])


class JobScenarios(unittest.TestCase):

    def test_scenarios(self):
        paths = sorted((CASE_DIRECTORY / "jobs").glob("*.json"))
        self.assertTrue(paths)
        for path in paths:
            with self.subTest(path.stem):
                self.assertEqual(run_scenario(load(f"jobs/{path.name}")), [])


if __name__ == "__main__":
    unittest.main()
