#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_gate.py  Global route judged before the detailed route starts
# -----------------------------------------------------------------------------
import argparse
import os
import re

import check

CORNERS = ("slow", "fast")


def summary(folder, corner):
    path = os.path.join(folder, f"summary_{corner}.txt")
    check.require_file(path, f"route facts at {corner}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"(setup wns|setup tns|hold wns) (-?[\d.]+) ps$", line.strip()) or \
                re.match(r"(setup violating endpoints|hold violating endpoints) (\d+)$", line.strip())
            if found:
                figures[found.group(1)] = float(found.group(2))
            elif not line.startswith("database "):
                raise check.CheckError(f"unparsed line in {path}: {line.strip()}")
    for key in ("setup wns", "hold wns", "setup violating endpoints", "hold violating endpoints"):
        if key not in figures:
            raise check.CheckError(f"{path} gives no {key}")
    return figures


def electrical(folder, corner):
    """Pins over the slew, capacitance or fanout limit, from report_check_types."""
    path = os.path.join(folder, f"electrical_{corner}.rpt")
    if not os.path.isfile(path):
        raise check.CheckError(f"electrical report missing: {path}")
    with open(path) as handle:
        return sum("VIOLATED" in line for line in handle)


def overflow(log):
    check.require_file(log, "global route log")
    total = None
    with open(log) as handle:
        for line in handle:
            found = re.match(r"Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
            if found:
                total = int(found.group(1))
    if total is None:
        raise check.CheckError(f"no congestion report in {log}")
    return total


def body():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True, help="folder with route_facts.tcl's reports of both corners")
    parser.add_argument("--route-log", required=True, help="the global route's log")
    parser.add_argument("--congestion", nargs="*", default=[],
                        help="congestion reports of the incremental routes, written only where they overflow")
    parser.add_argument("--setup-margin", type=float, default=20.0, help="ps of setup miss allowed at slow")
    args = parser.parse_args()

    failures = []
    total = overflow(args.route_log)
    check.figure("global_route_overflow", total)
    if total:
        failures.append(f"global route overflow {total}")
    for report in args.congestion:
        if os.path.isfile(report) and os.path.getsize(report):
            failures.append(f"an incremental route overflowed: {report}")
    for corner in CORNERS:
        figures = summary(os.path.join(args.facts, corner), corner)
        violations = electrical(os.path.join(args.facts, corner), corner)
        check.figure(f"setup_wns_{corner}", figures["setup wns"], "ps")
        check.figure(f"hold_wns_{corner}", figures["hold wns"], "ps")
        check.figure(f"electrical_violations_{corner}", violations)
        if figures["setup wns"] < -args.setup_margin:
            failures.append(f"setup {figures['setup wns']:.1f} ps at {corner}, "
                            f"more than {args.setup_margin:.0f} ps short")
        if figures["hold violating endpoints"] or figures["hold wns"] < 0:
            failures.append(f"hold {figures['hold wns']:.1f} ps at {corner} "
                            f"({figures['hold violating endpoints']:.0f} endpoints)")
        if violations:
            failures.append(f"{violations} slew, capacitance or fanout violations at {corner}")
    return failures


if __name__ == "__main__":
    check.main("ROUTE GATE", body)
