#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# latency.py  Port-to-write-back latency measured on the RTL
# -----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import probe_log
from check import CheckError

LIMIT_CYCLES = 16
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "probe_tb.sv")
# The RTL instantiates kit cells: the clock gates and flops (SEQ) and the core
# clock multiplexer, an inverter and an AO22 (INVBUF, AO).
KIT_CELLS = ("*SEQ*.v", "*INVBUF*.v", "*_AO_*.v")


def simulate(arguments):
    """Builds the probe bench with Verilator and returns its output."""
    objects = os.path.join(arguments.out, "obj")
    sources = check.design_files(arguments.design)
    for path in sources + [BENCH]:
        check.require_file(path, "source")
    check.run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "probe_tb",
               "-Mdir", objects] + sources + [BENCH]
              + [path for pattern in KIT_CELLS for path in check.kit_models(pattern)],
              os.path.join(arguments.out, "build.log"), arguments.timeout)
    return check.run([os.path.join(objects, "Vprobe_tb")],
                     os.path.join(arguments.out, "simulation.log"), arguments.timeout)


def body(arguments):
    records = probe_log.records(arguments, simulate)

    plan = records["PLAN"][0]
    beats, isolated, slices = int(plan["beats"]), int(plan["isolated"]), int(plan["slices"])
    measured = {}
    for line in records.get("LATENCY", []):
        key = (int(line["beat"]), int(line["slice"]))
        if key in measured:
            raise CheckError(f"beat {key[0]} was written twice in slice {key[1]}")
        measured[key] = int(line["cycles"])

    failures = []
    missing = [(beat, slice) for beat in range(beats) for slice in range(slices)
               if (beat, slice) not in measured]
    if missing:
        failures.append(f"{len(missing)} of {beats * slices} words never written back, "
                        f"first beat {missing[0][0]} slice {missing[0][1]}")
    if not measured:
        raise CheckError("no write-back was seen")

    alone = [cycles for (beat, _), cycles in measured.items() if beat < isolated]
    burst = [cycles for (beat, _), cycles in measured.items() if beat >= isolated]
    for name, values in (("isolated", alone), ("burst", burst)):
        if not values:
            raise CheckError(f"no {name} beat was written back")
        check.figure(f"latency_{name}_min_cycles", min(values), "cycles")
        check.figure(f"latency_{name}_max_cycles", max(values), "cycles", f"{LIMIT_CYCLES}")
    worst = max(measured.values())
    check.figure("latency_port_to_writeback_cycles", worst, "cycles", f"{LIMIT_CYCLES}")
    if worst > LIMIT_CYCLES:
        worst_key = max(measured, key=measured.get)
        failures.append(f"beat {worst_key[0]} slice {worst_key[1]} took {worst} cycles, "
                        f"limit {LIMIT_CYCLES}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Port-to-write-back latency on the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/scripts/latency")
    parser.add_argument("--log", help="judge this simulation output instead of running")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    check.main("LATENCY", lambda: body(arguments))


if __name__ == "__main__":
    main()
