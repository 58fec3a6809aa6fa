# -----------------------------------------------------------------------------
# cases.py  Case file values and job scenarios
# -----------------------------------------------------------------------------

import json
import math
import struct
from pathlib import Path

from model.engine import Engine, Header
from model.fp import FP32, FP64, join_lanes

CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"

NAMED_VALUES = {
    "+0": (0, 0),
    "-0": (FP64.sign_bit, FP32.sign_bit),
    "+inf": (FP64.infinity, FP32.infinity),
    "-inf": (FP64.infinity | FP64.sign_bit, FP32.infinity | FP32.sign_bit),
    "qnan": (FP64.quiet_nan, FP32.quiet_nan),
    "max": (FP64.max_finite, FP32.max_finite),
    "-max": (FP64.max_finite | FP64.sign_bit, FP32.max_finite | FP32.sign_bit),
}


# -----------------------------------------------------------------------------
# Value tokens
# -----------------------------------------------------------------------------

def parse_value(fmt, token):
    """Bits of a named value, a raw 'bits:' pattern, or a number that must be exact."""
    if isinstance(token, (int, float)):
        token = str(token)
    token = token.strip()
    if token in NAMED_VALUES:
        return NAMED_VALUES[token][0 if fmt is FP64 else 1]
    if token.startswith("bits:"):
        return int(token[5:].replace("_", ""), 16)

    number = float.fromhex(token) if "0x" in token.lower() else float(token)
    if math.isinf(number) or math.isnan(number):
        raise ValueError(f"use a named value for {token}")
    if fmt is FP64:
        return struct.unpack("<Q", struct.pack("<d", number))[0]

    bits = struct.unpack("<I", struct.pack("<f", number))[0]
    if struct.unpack("<f", struct.pack("<I", bits))[0] != number:
        raise ValueError(f"{token} is not exact in binary32")
    return bits


def parse_word(fp64, token):
    """A 64-bit word: one FP64 value, or [lane 0, lane 1] for FP32."""
    if fp64 or not isinstance(token, list):
        return parse_value(FP64, token)
    return join_lanes(parse_value(FP32, token[0]), parse_value(FP32, token[1]))


def load(name):
    return json.loads((CASE_DIRECTORY / name).read_text())


# -----------------------------------------------------------------------------
# Job scenarios
# -----------------------------------------------------------------------------

def beat_header(fields):
    if "header" in fields:
        return int(fields["header"], 16)
    return Header(job=fields["job"],
                  fp64=fields["format"] == "fp64",
                  reserved=fields.get("reserved", 0),
                  enable=int(fields.get("enable", "ff"), 16),
                  offset=fields.get("offset", 0)).encode()


def beat_words(fp64, tokens):
    words = [parse_word(fp64, token) for token in tokens]
    return words + [0] * (8 - len(words))


def apply_step(engine, step):
    """Carry out one scenario step and return the open code or beat result."""
    if "open" in step:
        fields = step["open"]
        return engine.open(fields["job"], fields["format"] == "fp64",
                           fields["base"], fields["count"], fields["expect"])
    if "beat" in step:
        fields = step["beat"]
        fp64 = fields.get("format", "fp64") == "fp64"
        return engine.beat(beat_header(fields), beat_words(fp64, fields.get("words", [])))
    if "drain" in step:
        return engine.drain_all()
    if "clear_done" in step:
        return engine.clear_done(int(step["clear_done"], 16))
    return None


def run_scenario(scenario):
    """Run a scenario and return a list of mismatch descriptions."""
    engine = Engine()
    mismatches = []

    def expect(label, actual, wanted):
        if actual != wanted:
            mismatches.append(f"{label}: got {actual!r}, expected {wanted!r}")

    for number, step in enumerate(scenario["steps"]):
        where = f"step {number}"
        outcome = apply_step(engine, step)
        if "code" in step:
            expect(f"{where} open code", int(outcome), step["code"])
        if "outcome" in step:
            expect(f"{where} outcome", outcome.outcome.name.lower(), step["outcome"])
        if "sent" in step:
            expect(f"{where} sent", outcome.sent, int(step["sent"], 16))
        if "check" in step:
            check_registers(engine, step["check"], where, expect)

    wanted_beats = scenario.get("results", [])
    expect("result beat count", len(engine.results), len(wanted_beats))
    for number, (beat, wanted) in enumerate(zip(engine.results, wanted_beats)):
        label = f"result {number}"
        expect(f"{label} header", f"{beat.header:08x}", wanted["header"])
        words = beat_words(beat.fp64, wanted.get("words", []))
        expect(f"{label} words", [f"{w:016x}" for w in beat.words],
               [f"{w:016x}" for w in words])
    return mismatches


def check_registers(engine, check, where, expect):
    if "dropped" in check:
        expect(f"{where} DROPPED", engine.dropped, check["dropped"])
    if "done" in check:
        expect(f"{where} DONE", engine.done_register(), int(check["done"], 16))
    if "error" in check:
        expect(f"{where} ERROR", engine.error_register(), int(check["error"], 16))
    if "open_result" in check:
        expect(f"{where} OPEN_RESULT", f"{engine.open_result_register():08x}",
               check["open_result"])
    for job, fields in check.get("jobs", {}).items():
        entry = engine.jobs[int(job)]
        if "state" in fields:
            expect(f"{where} job {job} state", entry.state.name, fields["state"])
        if "received" in fields:
            expect(f"{where} job {job} received", entry.received, fields["received"])
        if "status" in fields:
            expect(f"{where} JOB_STATUS[{job}]",
                   f"{engine.job_status_register(int(job)):08x}", fields["status"])
        if "count" in fields:
            expect(f"{where} JOB_COUNT[{job}]",
                   f"{engine.job_count_register(int(job)):08x}", fields["count"])
