#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# four_state.py  Unknown control outputs after reset, in Icarus
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import probe_log
from check import CheckError

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "probe_tb.sv")
PHASES = ("power_on", "alone", "together")


def rvt_copy(path, out):
    """The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
    behave alike, so a run-time copy of the netlist names the RVT models."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    target = os.path.join(out, os.path.basename(path) + ".rvt.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def simulate(arguments):
    """Compiles the RTL, or the top's netlist with the slice's netlist or RTL,
    with the probe bench in Icarus."""
    if arguments.netlist:
        for path in arguments.netlist:
            check.require_file(path, "netlist")
        slice_files = check.design_files(arguments.slice_design)
        if len(arguments.netlist) > 1:
            slice_files = [path for path in slice_files if path.endswith(("cre_pkg.sv", "fakeregfile_128x64.sv"))]
        sources = slice_files + [rvt_copy(path, arguments.out) for path in arguments.netlist]
        sources += check.kit_models() + check.kit_models("empty.v")
        defines = ["-DNETLIST"]
    else:
        sources = check.design_files(arguments.design) + check.kit_models("*SEQ*.v")
        defines = []
    for path in sources + [BENCH]:
        check.require_file(path, "source")

    image = os.path.join(arguments.out, "probe.vvp")
    check.run(["iverilog", "-g2012", "-gsupported-assertions", "-o", image, "-s", "probe_tb"]
              + defines + sources + [BENCH],
              os.path.join(arguments.out, "compile.log"), arguments.timeout)
    return check.run(["vvp", "-n", image], os.path.join(arguments.out, "simulation.log"),
                     arguments.timeout)


def body(arguments):
    records = probe_log.records(arguments, simulate)

    checked = {line["phase"]: int(line["cycles"]) for line in records.get("CHECKED", [])}
    failures = []
    for phase in PHASES:
        if checked.get(phase, 0) == 0:
            raise CheckError(f"phase {phase} checked no cycle")
        unknown = [line for line in records.get("UNKNOWN", []) if line["phase"] == phase]
        check.figure(f"four_state_{phase}_unknown_outputs", len(unknown), f"of 9, {checked[phase]} cycles")
        for line in unknown:
            failures.append(f"after the resets {phase}: {line['output']} unknown in {line['cycles']} "
                            f"of {checked[phase]} cycles, first at edge {line['first_edge']}")
    for line in records.get("READY", []):
        if line["ctb_ready"] != "1":
            failures.append(f"ctb_ready not high after the resets {line['phase']} ({line['ctb_ready']})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of cre_top in Icarus")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", nargs="+", help="the top's netlist in place of its RTL, "
                        "then the slice's (else the slice RTL)")
    parser.add_argument("--slice-design", default="designs/cre_slice.json",
                        help="the slice RTL that goes with the top's netlist alone")
    parser.add_argument("--out", default="build/scripts/four_state")
    parser.add_argument("--log", help="judge this simulation output instead of running")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    check.main("FOUR STATE", lambda: body(arguments))


if __name__ == "__main__":
    main()
