#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan_figures.py  Slice utilization and channels between slices
# -----------------------------------------------------------------------------
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import layout
from check import CheckError

TARGET_UTILIZATION = 54.0
TOLERANCE_POINTS = 1.0
CHANNEL_LIMIT_UM = 12.0


def facts_of(path, log):
    if path.endswith(".odb"):
        return layout.read(path, log)
    check.require_file(path, "layout facts")
    with open(path) as handle:
        text = handle.read()
    facts = layout.Facts()
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["DIE"]:
            facts.die = [float(value) for value in fields[1:5]]
        elif fields[:1] == ["CORE"]:
            facts.core = [float(value) for value in fields[1:5]]
        elif fields[:1] == ["MASTER"]:
            facts.masters[fields[1]] = (fields[2], int(fields[3]), float(fields[4]))
        elif fields[:1] == ["BLOCK"]:
            facts.blocks.append((fields[1].replace("\\", ""), fields[2], *[float(value) for value in fields[3:7]]))
        elif fields and fields != ["FACTS", "DONE"]:
            raise CheckError(f"unparsed line in {path}: {line}")
    if facts.die is None or facts.core is None or not facts.masters:
        raise CheckError(f"layout facts in {path} incomplete")
    return facts


def utilization(name, facts):
    x0, y0, x1, y1 = facts.core
    core = (x1 - x0) * (y1 - y0)
    cells = sum(count * area for master, (kind, count, area) in facts.masters.items()
                if layout.standard_cell(master, kind))
    taps = sum(count * area for master, (kind, count, area) in facts.masters.items()
               if kind == "CORE_WELLTAP")
    macros = sum(count * area for master, (kind, count, area) in facts.masters.items()
                 if kind.startswith("BLOCK"))
    percent = 100.0 * (cells + macros) / core
    check.figure(f"{name}_core_um", f"{x1 - x0:.2f} x {y1 - y0:.2f}", f"um, aspect {(x1 - x0) / (y1 - y0):.3f}")
    check.figure(f"{name}_utilization_pct", f"{percent:.2f}", "% of the core, cells and macros")
    check.figure(f"{name}_utilization_taps_pct", f"{100.0 * (cells + macros + taps) / core:.2f}", "%, taps too")
    return percent


def channels(facts, master, expected):
    blocks = [block for block in facts.blocks if block[1] == master]
    if len(blocks) != expected:
        raise CheckError(f"{len(blocks)} instances of {master} in the top, {expected} expected")
    widths = []
    for name, _, x0, y0, x1, y1 in blocks:
        east = [other[2] - x1 for other in blocks
                if other[2] >= x1 and min(y1, other[5]) > max(y0, other[3])]
        north = [other[3] - y1 for other in blocks
                 if other[3] >= y1 and min(x1, other[4]) > max(x0, other[2])]
        if east:
            widths.append((min(east), f"east of {name}"))
        if north:
            widths.append((min(north), f"north of {name}"))
    if not widths:
        raise CheckError(f"no two {master} instances face each other")
    for width, where in sorted(widths, key=lambda item: item[1]):
        print(f"channel {where}: {width:.3f} um")
    return widths


def body(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    # Slice utilization at floorplan
    slice_facts = facts_of(arguments.slice, os.path.join(arguments.out, "slice_facts.log"))
    percent = utilization("cre_slice_floorplan", slice_facts)
    if abs(percent - TARGET_UTILIZATION) > TOLERANCE_POINTS:
        failures.append(f"slice utilization {percent:.2f}% at floorplan, target {TARGET_UTILIZATION:.0f}% "
                        f"within {TOLERANCE_POINTS:.0f} point")
    if arguments.slice_latest:
        utilization("cre_slice_latest", facts_of(arguments.slice_latest,
                                                 os.path.join(arguments.out, "slice_latest_facts.log")))

    # Channels in the top
    top_facts = facts_of(arguments.top, os.path.join(arguments.out, "top_facts.log"))
    widths = channels(top_facts, "cre_slice", arguments.slices)
    widest, where = max(widths)
    check.figure("cre_top_channels", len(widths))
    check.figure("cre_top_channel_min_um", f"{min(widths)[0]:.3f}", "um")
    check.figure("cre_top_channel_max_um", f"{widest:.3f}", "um", f"{CHANNEL_LIMIT_UM:.0f} um")
    if widest > CHANNEL_LIMIT_UM:
        failures.append(f"channel {where} is {widest:.3f} um, limit {CHANNEL_LIMIT_UM:.0f} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Slice utilization and channel widths")
    parser.add_argument("--slice", required=True, help="slice floorplan database, or a facts file")
    parser.add_argument("--slice-latest", help="latest slice database, reported only")
    parser.add_argument("--top", required=True, help="top database, or a facts file")
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--out", default="build/scripts/floorplan")
    arguments = parser.parse_args()
    check.main("FLOORPLAN", lambda: body(arguments))


if __name__ == "__main__":
    main()
