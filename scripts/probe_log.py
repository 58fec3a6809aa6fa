# -----------------------------------------------------------------------------
# probe_log.py  Reader of the probe bench's output
# -----------------------------------------------------------------------------
import os
import re

import check
from check import CheckError

LINE = re.compile(r"^(PLAN|READY|CHECKED|UNKNOWN|LATENCY|RESULTS|ERROR|PROBE DONE)\b(.*)$")

# Simulator lines that carry no result
NOISE = re.compile(r"^(- |VCD info|.*\$finish called|\s*$)")


def read(text):
    """Returns the bench's records by kind; fails on a line it does not know."""
    records = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = LINE.match(line)
        if match is None:
            if NOISE.match(line):
                continue
            raise CheckError(f"unparsed line {number} of the simulation output: {line.strip()[:120]}")
        fields = dict(re.findall(r"(\w+)=(\S+)", match.group(2)))
        records.setdefault(match.group(1), []).append(fields if fields else match.group(2).strip())
    if "PROBE DONE" not in records:
        raise CheckError("the bench did not reach its end (no PROBE DONE line)")
    if "PLAN" not in records:
        raise CheckError("the bench printed no PLAN line")
    for error in records.get("ERROR", []):
        raise CheckError(f"bench error: {error}")
    return records


def records(arguments, simulate):
    """Reads a saved output given by --log, or runs the simulation."""
    if arguments.log:
        check.require_file(arguments.log, "simulation output")
        with open(arguments.log) as handle:
            return read(handle.read())
    os.makedirs(arguments.out, exist_ok=True)
    return read(simulate(arguments))
