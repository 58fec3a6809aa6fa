# -----------------------------------------------------------------------------
# test_engine.py  Job table, row mapping and result beats
# -----------------------------------------------------------------------------

import random
import struct
import unittest

from model.engine import ROWS, Engine, Header, OpenCode, Outcome, State
from model.fp import FP32, join_lanes, lane


def fp64_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


class RandomJobs(unittest.TestCase):
    """Integer contributions sum exactly, so every result word is known."""

    def test_interleaved_jobs(self):
        generator = random.Random(9)
        for _ in range(20):
            engine = Engine()
            jobs = {}
            free = list(range(ROWS))
            for job in generator.sample(range(32), 6):
                fp64 = generator.random() < 0.5
                count = generator.randint(1, 12)
                start = generator.choice([row for row in free if row + count <= ROWS
                                          and all(r in free for r in range(row, row + count))] or [None])
                if start is None:
                    continue
                expected = generator.randint(1, 30)
                self.assertEqual(engine.open(job, fp64, start, count, expected), OpenCode.ACCEPTED)
                free = [row for row in free if not start <= row < start + count]
                lanes = 2 * 8 if not fp64 else 8
                jobs[job] = dict(fp64=fp64, count=count, expected=expected, left=expected,
                                 sums=[[0] * lanes for _ in range(count)], error=False)

            finished = []
            while any(entry["left"] for entry in jobs.values()):
                job = generator.choice([j for j, entry in jobs.items() if entry["left"]])
                entry = jobs[job]
                per_beat = 8 if entry["fp64"] else 16
                row = generator.randrange(entry["count"])
                offset = row * per_beat
                malformed = generator.random() < 0.05
                if malformed:
                    offset += 1
                enable = generator.getrandbits(8)
                values = [generator.randint(-1000, 1000) for _ in range(16)]
                if entry["fp64"]:
                    words = [fp64_bits(float(values[i])) for i in range(8)]
                else:
                    words = [join_lanes(fp32_bits(values[2 * i]), fp32_bits(values[2 * i + 1]))
                             for i in range(8)]

                result = engine.beat(Header(job, entry["fp64"], 0, enable, offset).encode(), words)
                entry["left"] -= 1
                if malformed:
                    self.assertEqual(result.outcome, Outcome.DROPPED_ERROR)
                    entry["error"] = True
                else:
                    self.assertEqual((result.outcome, result.sent), (Outcome.RECEIVED, enable))
                    for index in range(8):
                        if enable >> index & 1:
                            if entry["fp64"]:
                                entry["sums"][row][index] += values[index]
                            else:
                                entry["sums"][row][2 * index] += values[2 * index]
                                entry["sums"][row][2 * index + 1] += values[2 * index + 1]
                if not entry["left"]:
                    finished.append(job)
                    self.assertEqual(engine.jobs[job].state, State.FINISHED)

            beats = engine.drain_all()
            for job in finished:
                entry = jobs[job]
                for row in range(entry["count"]):
                    high, low = beats[0], beats[1]
                    beats = beats[2:]
                    last = row == entry["count"] - 1
                    self.assertEqual((high.job, high.row, high.half, high.last), (job, row, 0, False))
                    self.assertEqual((low.job, low.row, low.half, low.last), (job, row, 1, last))
                    self.assertEqual(high.error, entry["error"])
                    self.assertEqual(low.words, (0,) * 8)
                    for index, word in enumerate(high.words):
                        if entry["fp64"]:
                            self.assertEqual(word, fp64_bits(float(entry["sums"][row][index])))
                        else:
                            got = [fp32_value(lane(word, k, FP32)) for k in (0, 1)]
                            self.assertEqual(got, entry["sums"][row][2 * index:2 * index + 2])
            self.assertEqual(beats, [])
            self.assertTrue(all(all(pair == (0, 0) for pair in rows) for rows in engine.rows))


class RegisterViews(unittest.TestCase):

    def test_header_fields(self):
        header = Header(job=17, fp64=True, reserved=2, enable=0xA5, offset=0x1238)
        self.assertEqual(header.encode(), 0x1238A5B1)
        self.assertEqual(Header.decode(0x1238A5B1), header)

    def test_open_from_registers(self):
        engine = Engine()
        code = engine.open_registers(job_base=0x0010_0020, job_expect=0xFFFF_0003, job_open=0xFFFF_FF2A)
        self.assertEqual(code, OpenCode.ACCEPTED)
        self.assertEqual(engine.open_result_register(), 0x8000_0A00)
        self.assertEqual(engine.job_status_register(10), 0x0010_2005)
        self.assertEqual(engine.job_count_register(10), 0x0003_0000)

    def test_full_range_open(self):
        engine = Engine()
        self.assertEqual(engine.open(31, False, 0, 256, 0xFFFF), OpenCode.ACCEPTED)
        self.assertEqual(engine.job_status_register(31), 0x0100_0001)
        self.assertEqual(engine.open(30, False, 255, 1, 1), OpenCode.OVERLAP)

    def test_dropped_wraps(self):
        engine = Engine(dropped=0xFFFF_FFFF)
        engine.beat(0, [0] * 8)
        self.assertEqual(engine.dropped, 0)

    def test_open_result_before_any_open(self):
        self.assertEqual(Engine().open_result_register(), 0)


if __name__ == "__main__":
    unittest.main()
