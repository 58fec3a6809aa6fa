#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py  Flat setup and hold of the top with every slice copy
# -----------------------------------------------------------------------------
import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
from check import CheckError

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
LIBRARY = "platforms/asap7/lib/NLDM"
KIT_CORNERS = {"slow": "SS", "fast": "FF"}

# The releases that the platform's settings name; some groups ship two
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
RESULT = re.compile(r"^FLAT RESULT corner=(\S+) mode=(\S+) setup_wns=(\S+) setup_tns=(\S+) "
                    r"hold_wns=(\S+) hold_tns=(\S+)$")


def libraries(corner, macro_lib):
    """The kit's Liberty of every Vt flavour at the corner, and the macro's."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), LIBRARY)
    kit = KIT_CORNERS[corner]
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, release in RELEASES.items():
            found = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{kit}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise CheckError(f"{len(found)} kit libraries for {group} {flavour} {kit} in {folder}")
            files += found
    return files + [macro_lib]


def body(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    check.require_file(arguments.manifest, "flat timing manifest")
    with open(arguments.manifest) as handle:
        manifest = json.load(handle)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    manifest["macro_lib"] = os.path.expandvars(manifest["macro_lib"])
    missing = [path for path in manifest["netlists"] + [manifest["macro_lib"]]
               + list(manifest["sdc"].values()) if not os.path.isfile(path)]
    if not arguments.no_parasitics:
        for corner in manifest["corners"]:
            missing += [path for path in manifest["spef"][corner].values() if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing file(s): " + ", ".join(missing))
    check.require_tool("sta")

    failures = []
    for corner in manifest["corners"]:
        for mode, sdc in manifest["sdc"].items():
            spef = {"top": "none", "block": "none"} if arguments.no_parasitics else manifest["spef"][corner]
            os.environ.update({
                "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_SDC": sdc,
                "FLAT_TOP": manifest["top"], "FLAT_BLOCK": manifest["block"],
                "FLAT_LIBS": " ".join(libraries(corner, manifest["macro_lib"])),
                "FLAT_NETLISTS": " ".join(manifest["netlists"]),
                "FLAT_TOP_SPEF": spef["top"], "FLAT_BLOCK_SPEF": spef["block"],
            })
            log = os.path.join(arguments.out, f"flat_{corner}_{mode}.log")
            text = check.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], log, arguments.timeout)
            results = [RESULT.match(line) for line in text.splitlines() if line.startswith("FLAT RESULT")]
            if len(results) != 1 or results[0] is None:
                raise CheckError(f"no result line in {log}")
            copies = re.search(r"^FLAT COPIES (\d+)$", text, flags=re.M)
            if copies is None or int(copies.group(1)) != manifest["copies"]:
                raise CheckError(f"{copies.group(1) if copies else 'no'} copies of {manifest['block']} "
                                 f"linked, {manifest['copies']} expected (log {log})")
            setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in results[0].groups()[2:])
            check.figure(f"flat_{corner}_{mode}_setup_wns_ps", f"{setup_wns:.1f}", "ps")
            check.figure(f"flat_{corner}_{mode}_setup_tns_ps", f"{setup_tns:.1f}", "ps")
            check.figure(f"flat_{corner}_{mode}_hold_wns_ps", f"{hold_wns:.1f}", "ps")
            check.figure(f"flat_{corner}_{mode}_hold_tns_ps", f"{hold_tns:.1f}", "ps")
            if setup_wns < 0 or hold_wns < 0:
                failures.append(f"{corner} {mode}: setup {setup_wns:.1f} ps, hold {hold_wns:.1f} ps")
    if arguments.no_parasitics:
        failures.append("no parasitics were read: a development run, not a sign-off figure")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every slice copy")
    parser.add_argument("--manifest", default="scripts/flat_timing.json")
    parser.add_argument("--no-parasitics", action="store_true", help="development run without SPEF")
    parser.add_argument("--out", default="build/scripts/flat_timing")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    check.main("FLAT TIMING", lambda: body(arguments))


if __name__ == "__main__":
    main()
