#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py  Hand-off folder: copies, GDS read-back, manifest
# -----------------------------------------------------------------------------
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
from check import CheckError

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
LEVELS = ("cre_slice", "cre_top")

# Stage whose run wrote each source: the slice's final database comes from its
# ECO stage, which runs the final steps again.
STAGES = {"slice views": "slice-views", "slice database": "slice-eco-stage", "top database": "top-finish"}


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------
def plan(arguments):
    """One entry a hand-off file: its level, kind, how it is made and from what."""
    views = arguments.slice_views
    slice_odb = os.path.join(arguments.slice_results, "6_final.odb")
    top_odb = os.path.join(arguments.top_results, "6_final.odb")
    entries = []

    def add(level, kind, name, source, origin, database=None):
        entries.append({"level": level, "kind": kind, "name": name, "source": source,
                        "origin": origin, "database": database})

    add("cre_slice", "gds", "cre_slice.gds", os.path.join(views, "cre_slice.gds"), "slice views")
    add("cre_slice", "lef", "cre_slice.lef", os.path.join(views, "cre_slice.lef"), "slice views")
    for corner in CORNERS:
        add("cre_slice", "liberty", f"cre_slice_{corner}.lib", os.path.join(views, f"cre_slice_{corner}.lib"),
            "slice views")
    add("cre_slice", "verilog", "cre_slice.v", os.path.join(views, "cre_slice.v"), "slice views")
    add("cre_slice", "verilog_pg", "cre_slice_pg.v", None, "slice database", slice_odb)
    for corner in CORNERS:
        add("cre_slice", "spef", f"cre_slice_{corner}.spef", os.path.join(views, f"cre_slice_{corner}.spef"),
            "slice views")

    add("cre_top", "gds", "cre_top.gds", os.path.join(arguments.top_results, "6_final.gds"), "top database")
    add("cre_top", "lef", "cre_top.lef", None, "top database", top_odb)
    for corner in CORNERS:
        add("cre_top", "liberty", f"cre_top_{corner}.lib", None, "top database", top_odb)
    add("cre_top", "verilog", "cre_top.v", None, "top database", top_odb)
    add("cre_top", "verilog_pg", "cre_top_pg.v", None, "top database", top_odb)
    for corner in CORNERS:
        add("cre_top", "spef", f"cre_top_{corner}.spef", None, "top database", top_odb)

    for level in LEVELS:
        for mode in MODES:
            name = f"{level}_{mode}.sdc"
            add(level, "sdc", name, os.path.join(arguments.constraints, name), "constraints")
    return entries


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# -----------------------------------------------------------------------------
# Copies
# -----------------------------------------------------------------------------
def collect(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    copied = 0
    for entry in plan(arguments):
        if entry["source"] is None:
            continue
        check.require_file(entry["source"], entry["kind"])
        shutil.copyfile(entry["source"], os.path.join(arguments.out, entry["name"]))
        copied += 1
    check.figure("handoff_copied", copied, "files")
    return []


def model_sdc(arguments):
    """The flow constraints without input drivers, for write_timing_model."""
    check.require_file(arguments.sdc, "constraints")
    kept = []
    removed = 0
    with open(arguments.sdc) as handle:
        for line in handle:
            if re.match(r"\s*set_driving_cell\s", line):
                if line.rstrip().endswith("\\"):
                    raise CheckError(f"continued set_driving_cell line in {arguments.sdc}")
                removed += 1
                continue
            kept.append(line)
    if not removed:
        raise CheckError(f"no set_driving_cell line in {arguments.sdc}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.writelines(kept)
    check.figure("handoff_drivers_removed", removed, "lines")
    return []


# -----------------------------------------------------------------------------
# GDS read-back
# -----------------------------------------------------------------------------
def lef_size(path):
    check.require_file(path, "LEF abstract")
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    if not size:
        raise CheckError(f"no SIZE in {path}")
    x, y = (float(value) for value in origin.groups()) if origin else (0.0, 0.0)
    return tuple(round(value, 4) + 0.0 for value in (-x, -y, float(size.group(1)) - x, float(size.group(2)) - y))


def gds(arguments):
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError("the klayout module is missing: run with $PYTHON_EXE")
    failures = []
    results = {}
    for level in LEVELS:
        path = os.path.join(arguments.out, f"{level}.gds")
        check.require_file(path, "GDS")
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        top = layout.cell(level)
        layers = sum(1 for index in layout.layer_indexes() if top and not top.bbox(index).empty())
        box = top.dbbox() if top else None
        expected = lef_size(os.path.join(arguments.out, f"{level}.lef"))
        found = tuple(round(value, 4) + 0.0 for value in (box.left, box.bottom, box.right, box.top)) if box else None
        grid = layout.dbu
        problems = []
        if tops != [level]:
            problems.append(f"top cells {tops}, expected [{level}]")
        if not layers:
            problems.append("no layer with shapes")
        if found is None or any(abs(a - b) > grid / 2 for a, b in zip(found, expected)):
            problems.append(f"bounding box {found} against the LEF's {expected}")
        detail = f"top cell {' '.join(tops)}, {layers} layers, box {found} um, LEF {expected} um"
        print(f"READBACK {level}.gds {'fail' if problems else 'pass'} {detail}", flush=True)
        results[f"{level}.gds"] = {"pass": not problems, "detail": detail}
        failures += [f"{level}.gds: {problem}" for problem in problems]
    write_json(os.path.join(arguments.work, "readback_gds.json"), results)
    return failures


# -----------------------------------------------------------------------------
# Read-back verdicts of the OpenROAD sessions
# -----------------------------------------------------------------------------
READBACK = re.compile(r"^READBACK (\S+) (pass|fail) (.*)$")


def verdicts(arguments):
    """Every hand-off file must have one passing read-back line in the logs."""
    results = {}
    failures = []
    for log in arguments.logs:
        check.require_file(log, "read-back log")
        warnings = 0
        with open(log) as handle:
            for line in handle:
                if line.startswith(("[WARNING STA-", "[ERROR")):
                    warnings += 1
                match = READBACK.match(line.strip())
                if not match:
                    continue
                name, verdict, detail = match.groups()
                if name in results:
                    failures.append(f"{name} read back twice")
                results[name] = {"pass": verdict == "pass", "detail": detail}
        if warnings:
            failures.append(f"{warnings} timer warnings or errors in {log}")
    gds_results = os.path.join(arguments.work, "readback_gds.json")
    check.require_file(gds_results, "GDS read-back")
    with open(gds_results) as handle:
        results.update(json.load(handle))
    for entry in plan(arguments):
        if entry["kind"] == "sdc":
            continue
        result = results.get(entry["name"])
        if result is None:
            failures.append(f"{entry['name']}: not read back")
        elif not result["pass"]:
            failures.append(f"{entry['name']}: {result['detail']}")
    write_json(os.path.join(arguments.work, "readback.json"), results)
    check.figure("handoff_read_back", sum(result["pass"] for result in results.values()), "files passed")
    return failures


# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------
def stamp(arguments, origin):
    folder = arguments.top_stamps if origin == "top database" else arguments.slice_stamps
    path = os.path.join(folder, STAGES[origin] + ".json")
    check.require_file(path, "stage stamp")
    with open(path) as handle:
        found = json.load(handle)
    return {key: found.get(key) for key in ("name", "commit", "ended")}


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("git rev-parse failed: not a checkout")
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "constraints"], capture_output=True, text=True)
    return result.stdout.strip() + (" with changes" if dirty.stdout.strip() else "")


def manifest(arguments):
    readback = os.path.join(arguments.work, "readback.json")
    check.require_file(readback, "read-back verdicts")
    with open(readback) as handle:
        readback = json.load(handle)

    failures = []
    digests = {}
    files = []
    runs = {"cre_slice": arguments.slice_run, "cre_top": arguments.top_run}
    for entry in plan(arguments):
        path = os.path.join(arguments.out, entry["name"])
        check.require_file(path, entry["kind"])
        digest = sha256(path)
        record = {"name": entry["name"], "level": entry["level"], "kind": entry["kind"],
                  "bytes": os.path.getsize(path), "sha256": digest}

        # Copies must equal their source, and the slice views those the top was
        # built with.
        if entry["source"]:
            record["copied_from"] = os.path.abspath(entry["source"])
            if sha256(entry["source"]) != digest:
                failures.append(f"{entry['name']} differs from {entry['source']}")
        if entry["origin"] == "slice views":
            built = os.path.join(arguments.built_with, entry["name"])
            check.require_file(built, "slice view the top was built with")
            record["top_built_with"] = os.path.abspath(built)
            if sha256(built) != digest:
                failures.append(f"{entry['name']} differs from the view the top was built with, {built}")
        if entry["database"]:
            record["written_from"] = os.path.abspath(entry["database"])
            if entry["database"] not in digests:
                check.require_file(entry["database"], "database")
                digests[entry["database"]] = sha256(entry["database"])
            record["database_sha256"] = digests[entry["database"]]
        if entry["origin"] == "constraints":
            record["commit"] = commit()
        else:
            record["stage"] = stamp(arguments, entry["origin"])
            if runs[entry["level"]]:
                record["run"] = runs[entry["level"]]
        result = readback.get(entry["name"])
        record["read_back"] = result["detail"] if result else "not read back (constraints are copied as committed)"
        files.append(record)

    # The slice's GDS view is the GDS of its final database, which the top merged.
    final_gds = os.path.join(arguments.slice_results, "6_final.gds")
    check.require_file(final_gds, "slice final GDS")
    slice_gds = next(record for record in files if record["name"] == "cre_slice.gds")
    if sha256(final_gds) != slice_gds["sha256"]:
        failures.append(f"cre_slice.gds differs from the slice's final GDS {final_gds}")

    # A folder that fails its checks is left without a manifest.
    target = os.path.join(arguments.out, "manifest.json")
    if os.path.exists(target):
        os.remove(target)
    if failures:
        return failures
    document = {"written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
                "writer": "scripts/handoff.py", "files": files}
    write_json(target, document)
    check.figure("handoff_files", len(files))
    check.figure("handoff_bytes", sum(record["bytes"] for record in files))
    return failures


def write_json(path, data):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hand-off folder of both levels")
    parser.add_argument("step", choices=("collect", "model-sdc", "gds", "verdicts", "manifest"))
    parser.add_argument("--out", required=True, help="hand-off folder, or the SDC written by model-sdc")
    parser.add_argument("--work", default="build/handoff_work", help="logs and read-back results")
    parser.add_argument("--slice-views", default="build/cre_slice/views")
    parser.add_argument("--slice-results", default="build/cre_slice/results")
    parser.add_argument("--top-results", default="build/cre_top/results")
    parser.add_argument("--built-with", default="build/cre_slice/views", help="slice views the top was built with")
    parser.add_argument("--slice-stamps", default="build/stages")
    parser.add_argument("--top-stamps", default="build/stages")
    parser.add_argument("--slice-run", default="", help="run id of the slice build")
    parser.add_argument("--top-run", default="", help="run id of the top build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--sdc", help="flow constraints for model-sdc")
    parser.add_argument("--logs", nargs="*", default=[], help="read-back logs for verdicts")
    arguments = parser.parse_args()
    steps = {"collect": collect, "model-sdc": model_sdc, "gds": gds, "verdicts": verdicts, "manifest": manifest}
    check.main(f"HANDOFF {arguments.step.upper()}", lambda: steps[arguments.step](arguments))


if __name__ == "__main__":
    main()
