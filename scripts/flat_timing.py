#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py  Flat setup and hold of the top with every slice copy
# -----------------------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import spef_join
from check import CheckError

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
RESULT = re.compile(r"^FLAT RESULT setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+)$", flags=re.M)
COUNT = re.compile(r"^FLAT (COPIES|VIEWS|CELLS|UNANNOTATED|PARTIAL) (\d+)$", flags=re.M)


def modes(config):
    """Every [[mode]] of the level's sign-off configuration, with its SDC files."""
    check.require_file(config, "sign-off configuration")
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("mode", [])
    if not entries:
        raise CheckError(f"no [[mode]] in {config}")
    found = {}
    for entry in entries:
        files = entry.get("sdc", [])
        if isinstance(files, str):
            files = [files]
        if not files:
            raise CheckError(f"mode {entry.get('name')} of {config} names no SDC")
        found[entry["name"]] = files
    return found


# -----------------------------------------------------------------------------
# Run-time netlists
# -----------------------------------------------------------------------------
# One session with all eight copies flat took over 8 GB once clocks were
# propagated, so each session links one group of copies flat and the others
# by the block's Liberty view. The flat copies get a module of another name.
def flat_netlists(manifest, out):
    block = manifest["block"]
    flat = f"{block}_flat"
    with open(manifest["netlists"]["top"]) as handle:
        top = handle.read()
    names = re.findall(rf"^\s*{block}\s+(\S+)\s*\(", top, flags=re.M)
    if len(names) != manifest["copies"]:
        raise CheckError(f"{len(names)} instances of {block} in {manifest['netlists']['top']}, "
                         f"{manifest['copies']} expected")
    with open(manifest["netlists"]["block"]) as handle:
        text, renamed = re.subn(rf"^(\s*module\s+){block}\b", rf"\g<1>{flat}", handle.read(), flags=re.M)
    if renamed != 1:
        raise CheckError(f"{renamed} modules {block} in {manifest['netlists']['block']}, 1 expected")

    folder = os.path.join(out, "netlists")
    os.makedirs(folder, exist_ok=True)
    block_path = os.path.join(folder, f"{flat}.v")
    with open(block_path, "w") as handle:
        handle.write(text)
    size = manifest.get("flat_copies", 1)
    groups = []
    for first in range(0, len(names), size):
        group = names[first:first + size]
        text = top
        for name in group:
            text = re.sub(rf"^(\s*){block}(\s+{re.escape(name)}\s)", rf"\g<1>{flat}\g<2>", text, flags=re.M)
        path = os.path.join(folder, f"top_{first}.v")
        with open(path, "w") as handle:
            handle.write(text)
        groups.append((group, path))
    return flat, block_path, groups


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def session(job, arguments):
    """One sta session; returns its counts and slacks in ps."""
    corner, mode, index, group, environment = job
    log = os.path.join(arguments.out, f"flat_{corner}_{mode}_{index}.log")
    began = time.monotonic()
    text = check.run(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", SCRIPT],
                     log, arguments.timeout, env=environment)
    result = RESULT.search(text)
    counts = {key: int(value) for key, value in COUNT.findall(text)}
    if result is None or len(counts) != 5:
        raise CheckError(f"no result, count or annotation line in {log}")
    return {
        "log": log, "group": group, "seconds": time.monotonic() - began,
        "copies": counts["COPIES"], "views": counts["VIEWS"], "cells": counts["CELLS"],
        "unannotated": counts["UNANNOTATED"] + counts["PARTIAL"],
        "setup_wns": float(result.group(1)), "setup_tns": float(result.group(2)),
        "hold_wns": float(result.group(3)), "hold_tns": float(result.group(4)),
    }


def body(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    check.require_file(arguments.manifest, "flat timing manifest")
    with open(arguments.manifest) as handle:
        manifest = json.load(handle)
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    manifest["macro_lib"] = os.path.expandvars(manifest["macro_lib"])
    parasitics = manifest.get("parasitics", "extracted")
    clocks = manifest.get("clocks", "propagated")
    if parasitics not in ("extracted", "estimated", "none") or clocks not in ("propagated", "ideal"):
        raise CheckError(f"parasitics {parasitics} or clocks {clocks} not known")

    # Inputs
    paths = list(manifest["netlists"].values()) + [manifest["macro_lib"]]
    for corner in manifest["corners"]:
        paths.append(manifest["views"][corner])
        if parasitics != "none":
            paths += list(manifest["spef"][corner].values())
    level_modes = modes(manifest["config"])
    paths += [path for files in level_modes.values() for path in files]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing file(s): " + ", ".join(missing))
    check.require_tool("sta")
    flat, block_path, groups = flat_netlists(manifest, arguments.out)

    # Parasitics
    # OpenSTA keeps one network for a net that crosses a flat copy's edge and
    # drops the other level's part, so the block's networks behind its pins
    # are joined to the top's nets here.
    spefs = {}
    folder = os.path.join(arguments.out, "parasitics")
    os.makedirs(folder, exist_ok=True)
    for corner in manifest["corners"]:
        if parasitics == "none":
            spefs[corner] = [{"top": "none", "block": "none"} for _ in groups]
            continue
        top = spef_join.Spef(manifest["spef"][corner]["top"])
        block = spef_join.Spef(manifest["spef"][corner]["block"])
        inner_path = os.path.join(folder, f"{corner}_block_inner.spef")
        spef_join.write_inner(block, inner_path)
        spefs[corner] = []
        for index, (group, _) in enumerate(groups):
            top_path = os.path.join(folder, f"{corner}_top_{index}.spef")
            joined = spef_join.join(top, block, {name.lstrip("\\") for name in group}, top_path)
            if joined == 0:
                raise CheckError(f"no net of {manifest['spef'][corner]['top']} reaches {' '.join(group)}")
            spefs[corner].append({"top": top_path, "block": inner_path})
        check.figure(f"flat_{corner}_joined_nets", joined, "last group")
        del top, block

    # One session for each corner, mode and group of flat copies
    jobs = []
    for corner in manifest["corners"]:
        libraries = check.kit_libraries(KIT_CORNERS[corner]) + [manifest["macro_lib"], manifest["views"][corner]]
        for mode, sdc in level_modes.items():
            for index, (group, top_path) in enumerate(groups):
                spef = spefs[corner][index]
                environment = dict(os.environ, FLAT_TOP=manifest["top"], FLAT_BLOCK=flat,
                                   FLAT_VIEW=manifest["block"], FLAT_LIBS=" ".join(libraries),
                                   FLAT_NETLISTS=f"{top_path} {block_path}", FLAT_SDC=" ".join(sdc),
                                   FLAT_TOP_SPEF=spef["top"], FLAT_BLOCK_SPEF=spef["block"], FLAT_CLOCKS=clocks)
                jobs.append((corner, mode, index, group, environment))
    with concurrent.futures.ThreadPoolExecutor(arguments.parallel) as pool:
        results = list(pool.map(lambda job: session(job, arguments), jobs))

    # Worst of the sessions for each corner and mode
    failures = []
    for (corner, mode, index, group, _), result in zip(jobs, results):
        if result["copies"] != len(group) or result["copies"] + result["views"] != manifest["copies"]:
            raise CheckError(f"{result['copies']} flat copies and {result['views']} views linked in "
                             f"{result['log']}, {len(group)} and {manifest['copies'] - len(group)} expected")
        print(f"{corner} {mode} {' '.join(group)}: setup {result['setup_wns']:.1f} ps "
              f"(TNS {result['setup_tns']:.1f}), hold {result['hold_wns']:.1f} ps (TNS {result['hold_tns']:.1f}), "
              f"{result['unannotated']} drivers without parasitics, {result['seconds']:.0f} s", flush=True)
    for corner in manifest["corners"]:
        for mode in level_modes:
            own = [result for (job_corner, job_mode, *_), result in zip(jobs, results)
                   if (job_corner, job_mode) == (corner, mode)]
            prefix = f"flat_{corner}_{mode}"
            setup = min(result["setup_wns"] for result in own)
            hold = min(result["hold_wns"] for result in own)
            unannotated = max(result["unannotated"] for result in own)
            check.figure(f"{prefix}_setup_wns_ps", f"{setup:.1f}", "ps")
            check.figure(f"{prefix}_setup_tns_ps", f"{min(result['setup_tns'] for result in own):.1f}",
                         "ps, worst session")
            check.figure(f"{prefix}_hold_wns_ps", f"{hold:.1f}", "ps")
            check.figure(f"{prefix}_hold_tns_ps", f"{min(result['hold_tns'] for result in own):.1f}",
                         "ps, worst session")
            check.figure(f"{prefix}_unannotated_drivers", unannotated, "worst session")
            if setup < 0 or hold < 0:
                failures.append(f"{corner} {mode}: setup {setup:.1f} ps, hold {hold:.1f} ps")
            if parasitics != "none" and unannotated > 0:
                failures.append(f"{corner} {mode}: {unannotated} drivers without parasitics")
    check.figure("flat_cells_per_session", max(result["cells"] for result in results))
    check.figure("flat_sessions", len(results))
    check.figure("flat_session_s", f"{max(result['seconds'] for result in results):.0f}", "s, longest")
    if parasitics != "extracted" or clocks != "propagated":
        failures.append(f"parasitics {parasitics}, clocks {clocks}: a development run, not a sign-off figure")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every slice copy")
    parser.add_argument("--manifest", default="scripts/flat_timing.json")
    parser.add_argument("--out", default="build/scripts/flat_timing")
    parser.add_argument("--threads", type=int, default=3, help="threads of each sta session")
    parser.add_argument("--parallel", type=int, default=1, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    check.main("FLAT TIMING", lambda: body(arguments))


if __name__ == "__main__":
    main()
