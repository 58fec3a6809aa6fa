# -----------------------------------------------------------------------------
# engine.py  Job table, ingress and drain at transaction level
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field
from enum import IntEnum

from model.adder import ZERO_PAIR, renormalize_word, update_word

NUM_SLICES = 8
ROWS = 256
JOBS = 32
WORD_MASK = (1 << 64) - 1


class State(IntEnum):
    IDLE = 0
    OPEN = 1
    FINISHED = 2
    DRAINING = 3


class OpenCode(IntEnum):
    ACCEPTED = 0
    OVERLAP = 1
    BUSY = 2
    BAD_PARAMETERS = 3


class Outcome(IntEnum):
    RECEIVED = 0
    DROPPED_NOT_OPEN = 1
    DROPPED_ERROR = 2


@dataclass
class Job:
    state: State = State.IDLE
    fp64: bool = False
    base: int = 0
    count: int = 0
    expected: int = 0
    received: int = 0
    error: bool = False
    done: bool = False

    def holds_rows(self):
        return self.state != State.IDLE


@dataclass(frozen=True)
class Header:
    job: int
    fp64: bool
    reserved: int
    enable: int
    offset: int

    @classmethod
    def decode(cls, value):
        return cls(job=value & 0x1F,
                   fp64=bool((value >> 5) & 1),
                   reserved=(value >> 6) & 0x3,
                   enable=(value >> 8) & 0xFF,
                   offset=(value >> 16) & 0xFFFF)

    def encode(self):
        return (self.job
                | int(self.fp64) << 5
                | self.reserved << 6
                | self.enable << 8
                | self.offset << 16)


@dataclass(frozen=True)
class BeatResult:
    outcome: Outcome
    sent: int  # word enable of the words that reach a slice queue


@dataclass(frozen=True)
class ResultBeat:
    job: int
    fp64: bool
    half: int
    error: bool
    row: int
    last: bool
    words: tuple

    @property
    def header(self):
        return (self.job
                | int(self.fp64) << 5
                | self.half << 6
                | int(self.error) << 7
                | self.row << 8
                | int(self.last) << 16)

    @property
    def payload(self):
        return sum(word << (64 * index) for index, word in enumerate(self.words))


def split_payload(payload):
    return [(payload >> (64 * index)) & WORD_MASK for index in range(NUM_SLICES)]


@dataclass
class Engine:
    jobs: list = field(default_factory=lambda: [Job() for _ in range(JOBS)])
    rows: list = field(default_factory=lambda: [[ZERO_PAIR] * ROWS for _ in range(NUM_SLICES)])
    dropped: int = 0
    open_result: tuple = None
    drain_queue: list = field(default_factory=list)
    results: list = field(default_factory=list)

    # -------------------------------------------------------------------------
    # Open command
    # -------------------------------------------------------------------------

    def open(self, job, fp64, base, count, expected):
        entry = self.jobs[job]
        if entry.holds_rows():
            code = OpenCode.BUSY
        elif count == 0 or base + count > ROWS or expected == 0:
            code = OpenCode.BAD_PARAMETERS
        elif any(other.holds_rows()
                 and base < other.base + other.count
                 and other.base < base + count
                 for other in self.jobs):
            code = OpenCode.OVERLAP
        else:
            code = OpenCode.ACCEPTED
            self.jobs[job] = Job(state=State.OPEN, fp64=bool(fp64), base=base,
                                 count=count, expected=expected)
        self.open_result = (code, job)
        return code

    def open_registers(self, job_base, job_expect, job_open):
        """Open from the JOB_BASE, JOB_EXPECT and JOB_OPEN register values."""
        return self.open(job=job_open & 0x1F,
                         fp64=bool((job_open >> 8) & 1),
                         base=job_base & 0xFF,
                         count=(job_base >> 16) & 0x1FF,
                         expected=job_expect & 0xFFFF)

    # -------------------------------------------------------------------------
    # Contribution beat
    # -------------------------------------------------------------------------

    def beat(self, header, payload):
        fields = Header.decode(header)
        words = split_payload(payload) if isinstance(payload, int) else list(payload)
        entry = self.jobs[fields.job]

        if entry.state != State.OPEN:
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            return BeatResult(Outcome.DROPPED_NOT_OPEN, 0)

        per_beat = 8 if entry.fp64 else 16
        row = fields.offset // per_beat
        malformed = (fields.fp64 != entry.fp64
                     or fields.reserved != 0
                     or fields.offset % per_beat != 0
                     or row >= entry.count)
        if malformed:
            self.dropped = (self.dropped + 1) & 0xFFFFFFFF
            entry.error = True
            self._receive(fields.job)
            return BeatResult(Outcome.DROPPED_ERROR, 0)

        for index in range(NUM_SLICES):
            if fields.enable >> index & 1:
                address = entry.base + row
                high, low = self.rows[index][address]
                self.rows[index][address] = update_word(entry.fp64, high, low, words[index])
        self._receive(fields.job)
        return BeatResult(Outcome.RECEIVED, fields.enable)

    def _receive(self, job):
        entry = self.jobs[job]
        entry.received += 1
        if entry.received == entry.expected:
            entry.state = State.FINISHED
            self.drain_queue.append(job)

    # -------------------------------------------------------------------------
    # Drain
    # -------------------------------------------------------------------------

    # Rows of a finished job can't change before its drain, because its own
    # beats are dropped and no open may overlap it, so draining here in one
    # step gives the same beats as the hardware's row-by-row drain.
    def drain(self):
        """Drain the oldest finished job and return its result beats."""
        if not self.drain_queue:
            return []
        job = self.drain_queue.pop(0)
        entry = self.jobs[job]
        entry.state = State.DRAINING

        beats = []
        for row in range(entry.count):
            pairs = []
            for index in range(NUM_SLICES):
                high, low = self.rows[index][entry.base + row]
                pairs.append(renormalize_word(entry.fp64, high, low))
                self.rows[index][entry.base + row] = ZERO_PAIR
            last = row == entry.count - 1
            for half in (0, 1):
                beats.append(ResultBeat(job=job, fp64=entry.fp64, half=half,
                                        error=entry.error, row=row,
                                        last=last and half == 1,
                                        words=tuple(pair[half] for pair in pairs)))

        entry.state = State.IDLE
        entry.done = True
        self.results.extend(beats)
        return beats

    def drain_all(self):
        beats = []
        while self.drain_queue:
            beats.extend(self.drain())
        return beats

    # -------------------------------------------------------------------------
    # Register views
    # -------------------------------------------------------------------------

    def clear_done(self, mask):
        for job in range(JOBS):
            if mask >> job & 1:
                self.jobs[job].done = False

    def done_register(self):
        return sum(int(entry.done) << job for job, entry in enumerate(self.jobs))

    def error_register(self):
        return sum(int(entry.error) << job for job, entry in enumerate(self.jobs))

    def open_result_register(self):
        if self.open_result is None:
            return 0
        code, job = self.open_result
        return 1 << 31 | job << 8 | int(code)

    def job_status_register(self, job):
        entry = self.jobs[job]
        return (int(entry.state)
                | int(entry.fp64) << 2
                | int(entry.error) << 3
                | int(entry.done) << 4
                | entry.base << 8
                | entry.count << 16)

    def job_count_register(self, job):
        entry = self.jobs[job]
        return entry.received | entry.expected << 16
