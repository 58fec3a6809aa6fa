#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_sources.py  Bump table of the layout against the sign-off one
# -----------------------------------------------------------------------------
import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
from check import CheckError


def sources(path):
    check.require_file(path, "power sources")
    with open(path, "rb") as handle:
        table = tomllib.load(handle).get("power", {}).get("sources", {})
    if not table:
        raise CheckError(f"no [power] sources in {path}")
    found = {}
    for net, points in table.items():
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise CheckError(f"unparsed source point of {net} in {path}: {point}")
        found[net] = {(layer, round(x, 3), round(y, 3)) for layer, x, y in points}
    return found


def body(arguments):
    layout = sources(arguments.layout)
    configured = sources(arguments.config)
    failures = []
    for net in sorted(set(layout) | set(configured)):
        built = layout.get(net, set())
        listed = configured.get(net, set())
        check.figure(f"power_sources_{net}", len(built), "points in the layout")
        if built != listed:
            extra = sorted(listed - built)
            absent = sorted(built - listed)
            failures.append(f"{net}: {len(absent)} layout points not configured (first {absent[:1]}), "
                            f"{len(extra)} configured points not in the layout (first {extra[:1]})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares the layout's bump table with the sign-off one")
    parser.add_argument("--layout", required=True, help="table written from the layout")
    parser.add_argument("--config", required=True, help="sign-off configuration")
    arguments = parser.parse_args()
    check.main("POWER SOURCES", lambda: body(arguments))


if __name__ == "__main__":
    main()
