# -----------------------------------------------------------------------------
# check.py  Shared result lines and tool runs
# -----------------------------------------------------------------------------
import glob
import json
import os
import shutil
import subprocess
import sys


KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_LIBRARIES = "platforms/asap7/lib/NLDM"

# The releases that the platform's settings name; some groups ship two
KIT_RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


class CheckError(Exception):
    pass


def kit_models(pattern="asap7sc7p5t_*.v"):
    """The kit's cell models where they lie, with its empty models of taps and fill."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_MODELS)
    files = sorted(glob.glob(os.path.join(folder, pattern)))
    if not files:
        raise CheckError(f"no kit cell model matches {folder}/{pattern}")
    return files


def kit_libraries(corner, flavours=("RVT", "LVT", "SLVT")):
    """The kit's Liberty of every cell group at a corner (SS, TT or FF)."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), KIT_LIBRARIES)
    files = []
    for flavour in flavours:
        for group, release in KIT_RELEASES.items():
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise CheckError(f"{len(found)} kit libraries for {group} {flavour} {corner} in {folder}")
            files += found
    return files


def design_files(path):
    require_file(path, "design description")
    with open(path) as handle:
        design = json.load(handle)

    # The macro model sits among the bench's files, since it reads a plusarg.
    models = [name for name in design.get("bench", {}).get("files", []) if name.startswith("rtl/")]
    return design["files"] + models


def figure(name, value, unit="", limit=""):
    line = f"FIGURE {name:<32} {value}"
    if unit:
        line += f" {unit}"
    if limit:
        line += f"  (limit {limit})"
    print(line, flush=True)


def require_file(path, what):
    if not os.path.isfile(path):
        raise CheckError(f"{what} missing: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} is empty: {path}")


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"tool not found on PATH: {name}")
    return path


def run(command, log, timeout, cwd=None, env=None):
    """Runs a tool with its output in log; fails on a time-out or an exit code."""
    require_tool(command[0])
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    cwd=cwd, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log})")
    with open(log) as text:
        return text.read()


def main(name, body):
    """Runs body(); any error, crash or failed limit ends in one FAIL line."""
    try:
        failures = body()
    except CheckError as error:
        print(f"{name} FAIL: {error}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"{name} FAIL: crash: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    if failures:
        for failure in failures:
            print(f"miss: {failure}")
        print(f"{name} FAIL: {len(failures)} miss(es)", flush=True)
        sys.exit(1)
    print(f"{name} PASS", flush=True)
