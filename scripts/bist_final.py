#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bist_final.py  Memory BIST on the final netlists
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
from check import CheckError

PERIOD_NS = 1.066667
BENCH_TOP = "cre_top_tb"
MACRO_NAMES = ("high", "low")

# Planted faults: slice, bank, word, row, bit, stuck value. They cover
# different slices, both banks and both words of a bank.
FAULTS = (
    (0, 1, "high", 77, 5, 1),
    (3, 0, "low", 0, 63, 0),
    (6, 1, "low", 127, 31, 1),
    (7, 0, "high", 42, 0, 0),
)
SOURCES = ("register", "tap")

# Runs a command and prints the peak memory of its largest process
PEAK_MEMORY = ("import resource, subprocess, sys; status = subprocess.run(sys.argv[1:]).returncode; "
               "print('PEAK KB', resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss, flush=True); "
               "sys.exit(status)")
RESULT = re.compile(r"^MBIST RESULT source=(\w+) planted=([0-9a-fA-F]{8}) BIST_FAIL=([0-9a-fA-Fx]{8}) "
                    r"MBIST_STATUS=([0-9a-fA-Fx]{9})\s*$")


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
class Run:
    def __init__(self, level, source, fault, seed):
        self.level = level
        self.source = source
        self.fault = fault
        self.seed = seed

    @property
    def name(self):
        if self.fault is None:
            return f"{self.level}-{self.source}-clean"
        slice_index, bank, word = self.fault[:3]
        return f"{self.level}-{self.source}-s{slice_index}b{bank}{word}"

    @property
    def expected_map(self):
        if self.fault is None:
            return 0
        slice_index, bank, word = self.fault[:3]
        return 1 << (4 * slice_index + 2 * bank + MACRO_NAMES.index(word))

    def plusargs(self):
        arguments = [f"+test=mbist_{self.source}", f"+seed={self.seed}"]
        if self.fault is not None:
            slice_index, bank, word, row, position, value = self.fault
            arguments.append(f"+cre_macro_fault={row},{position},{value},"
                             f"g_slice[{slice_index}].u_slice.bank{bank}.{word}_macro")
        return arguments + [f"+period_ns={PERIOD_NS}"]

    def describe(self):
        if self.fault is None:
            return "no fault"
        slice_index, bank, word, row, position, value = self.fault
        return f"slice {slice_index} bank {bank} {word}, row {row} bit {position} stuck at {value}"


def plan(level):
    runs = []
    for fault in (None,) + FAULTS:
        for source in SOURCES:
            runs.append(Run(level, source, fault, 20 + len(runs)))
    return runs


# -----------------------------------------------------------------------------
# Judgement of one log
# -----------------------------------------------------------------------------
def judge(run, text):
    """Returns the misses of one run's output; an unparsed result is one.
    Verilator's closing report (lines that start with a dash) is left out."""
    lines = [line.rstrip() for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    misses = []
    results = [RESULT.match(line) for line in lines if line.startswith("MBIST RESULT")]
    if not lines or lines[-1] != "BENCH PASS":
        misses.append(f"{run.name}: the last line is not BENCH PASS ({lines[-1] if lines else 'no output'})")
    for line in lines:
        if "BENCH FAIL" in line or line.startswith("ERROR") or line.startswith("%Error") or "Assertion failed" in line:
            misses.append(f"{run.name}: {line[:160]}")
            break
    if len(results) != 1 or results[0] is None:
        misses.append(f"{run.name}: {len(results)} MBIST RESULT lines, or one that cannot be parsed")
        return misses, None
    source, planted, fail_register, status = results[0].groups()
    if "x" in (fail_register + status).lower():
        misses.append(f"{run.name}: unknown bits in BIST_FAIL {fail_register} or MBIST_STATUS {status}")
        return misses, None
    expected = run.expected_map
    seen_register = int(fail_register, 16)
    seen_tap = int(status, 16)
    if source != run.source:
        misses.append(f"{run.name}: the bench ran from {source}")
    if int(planted, 16) != expected:
        misses.append(f"{run.name}: the bench placed the fault at {planted}, expected {expected:08x}")
    if seen_register != expected:
        misses.append(f"{run.name}: BIST_FAIL {seen_register:08x}, expected {expected:08x}")
    if seen_tap != (expected << 2 | 0b10):
        misses.append(f"{run.name}: MBIST_STATUS {seen_tap:09x}, expected {expected << 2 | 0b10:09x}")
    return misses, (seen_register, seen_tap)


def named_macros(fail_map):
    names = []
    for index in range(32):
        if fail_map >> index & 1:
            names.append(f"slice {index // 4} bank {index % 4 // 2} {MACRO_NAMES[index % 2]}")
    return ", ".join(names) or "none"


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
def rvt_copy(path, out):
    """The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
    behave alike, so a run-time copy of the netlist names the RVT models."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    name = re.sub(r"\W", "_", os.path.abspath(path).strip("/"))
    target = os.path.join(out, name + ".rvt.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def sources(arguments, level):
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]["files"]
    netlists = [rvt_copy(arguments.slice_netlist, arguments.out)]
    if level == "top":
        netlists.insert(0, rvt_copy(arguments.top_netlist, arguments.out))
        rtl = []
    else:
        # The top's RTL around the slice's netlist, without the RTL of the
        # modules that the netlist holds
        replaced = set()
        for path in netlists:
            with open(path) as handle:
                replaced.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
        rtl = []
        for path in design["files"]:
            check.require_file(path, "source")
            with open(path) as handle:
                if not replaced & set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M)):
                    rtl.append(path)
    files = rtl + netlists + bench + check.kit_models() + check.kit_models("empty.v")
    for path in files:
        check.require_file(path, "source")
    return files


def compile_slow(objects, prefix, min_bytes=20 * 1024 ** 2):
    """The bench's initial processes come out as one coroutine file of about
    70 MB, which gcc takes over half an hour to optimize. It runs once, so it
    moves to the classes that Verilator compiles without optimization."""
    path = os.path.join(objects, prefix + "_classes.mk")
    check.require_file(path, "Verilator class list")
    with open(path) as handle:
        text = handle.read()
    moved = []
    for name in sorted(os.listdir(objects)):
        stem = name[:-len(".cpp")]
        if name.endswith(".cpp") and os.path.getsize(os.path.join(objects, name)) >= min_bytes \
                and f"  {stem} \\\n" in text:
            text = text.replace(f"  {stem} \\\n", "", 1)
            text = text.replace("VM_CLASSES_SLOW += \\\n", f"VM_CLASSES_SLOW += \\\n  {stem} \\\n", 1)
            moved.append(stem)
    with open(path, "w") as handle:
        handle.write(text)
    return moved


def build(arguments, level, folder):
    """Verilates, then compiles in a second step, so that Verilator's own
    memory is free before the compiler starts. Returns the binary and the
    time and peak memory of each step."""
    objects = os.path.join(folder, "obj")
    figures = {}
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", BENCH_TOP, "--prefix", "Vbench", "-o", "bench", "-Mdir", objects]
    steps = (("verilate", command + sources(arguments, level)),
             ("compile", ["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(arguments.jobs),
                          "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]))
    for step, step_command in steps:
        began = time.monotonic()
        if step == "compile":
            for stem in compile_slow(objects, "Vbench"):
                print(f"compiled without optimization: {stem}.cpp", flush=True)
        log = check.run([sys.executable, "-c", PEAK_MEMORY] + step_command, os.path.join(folder, step + ".log"),
                        arguments.timeout)
        peak = re.findall(r"^PEAK KB (\d+)$", log, flags=re.M)
        if not peak:
            raise CheckError(f"no peak memory line in the {step} log")
        figures[step] = (time.monotonic() - began, int(peak[-1]) / 1024 ** 2)
    binary = os.path.join(objects, "bench")
    check.require_file(binary, "simulation binary")
    return binary, figures


def simulate(binary, run, folder, timeout):
    log = os.path.join(folder, run.name + ".log")
    began = time.monotonic()
    try:
        text = check.run([binary, f"+verilator+seed+{run.seed}"] + run.plusargs(), log, timeout)
    except CheckError as error:
        text = open(log).read() if os.path.exists(log) else ""
        return run, text + f"\n{error}\n", time.monotonic() - began
    return run, text, time.monotonic() - began


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def body(arguments):
    if arguments.judge:
        return judge_logs(arguments.judge)

    check.require_tool("verilator")
    for path in (arguments.top_netlist, arguments.slice_netlist):
        check.require_file(path, "netlist")
    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    for level in arguments.level:
        folder = os.path.join(arguments.out, level)
        os.makedirs(folder, exist_ok=True)
        binary, figures = build(arguments, level, folder)
        for step, (seconds, memory) in figures.items():
            check.figure(f"bist_{level}_{step}_s", f"{seconds:.0f}", "s")
            check.figure(f"bist_{level}_{step}_peak_gib", f"{memory:.1f}", "GiB, largest process")

        runs = plan(level)
        with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
            done = list(pool.map(lambda run: simulate(binary, run, folder, arguments.timeout), runs))
        for run, text, seconds in done:
            misses, seen = judge(run, text)
            verdict = "fail" if misses else "pass"
            named = named_macros(seen[0]) if seen else "not read"
            print(f"RUN {run.name:<32} {verdict}  {seconds:6.0f} s  planted: {run.describe():<40} "
                  f"named: {named}", flush=True)
            failures += misses
        check.figure(f"bist_{level}_runs_passed", sum(1 for run, text, _ in done if not judge(run, text)[0]),
                     f"of {len(done)}")
    return failures


def judge_logs(paths):
    """Judges saved logs, named LEVEL-SOURCE-FAULT.log as the runs write them."""
    failures = []
    known = {run.name: run for level in ("top", "slice") for run in plan(level)}
    for path in paths:
        check.require_file(path, "log")
        name = os.path.basename(path)[:-len(".log")]
        if name not in known:
            raise CheckError(f"log {path} names no planned run")
        with open(path) as handle:
            misses, _ = judge(known[name], handle.read())
        print(f"RUN {name:<32} {'fail' if misses else 'pass'}", flush=True)
        failures += misses
    return failures


def main():
    parser = argparse.ArgumentParser(description="Memory BIST on the final netlists")
    parser.add_argument("--top-netlist", default="build/cre_top/results/6_final.v")
    parser.add_argument("--slice-netlist", default="build/cre_slice/results/6_final.v")
    parser.add_argument("--level", nargs="+", choices=("top", "slice"), default=["top", "slice"],
                        help="top: the top's netlist with the slice's; slice: the top's RTL with the slice's")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/bist_final")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build threads")
    parser.add_argument("--parallel", type=int, default=2, help="simulations at a time")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--judge", nargs="+", help="judge these run logs instead of running")
    arguments = parser.parse_args()
    check.main("BIST FINAL", lambda: body(arguments))


if __name__ == "__main__":
    main()
