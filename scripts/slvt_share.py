#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slvt_share.py  SLVT share of a level's standard cells
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import layout
import netlist
from check import CheckError

LIMIT_PERCENT = 35.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


def masters_of_netlist(path):
    counts = {}
    for module in netlist.read([path]).values():
        for master, _ in module.instances.values():
            if CELL.match(master) and not master.startswith(layout.PHYSICAL):
                counts[master] = counts.get(master, 0) + 1
    return counts


def masters_of_database(path, log):
    facts = layout.read(path, log)
    return {name: count for name, (kind, count, _) in facts.masters.items()
            if layout.standard_cell(name, kind)}


def body(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.source.endswith(".odb"):
        counts = masters_of_database(arguments.source, os.path.join(arguments.out, f"{arguments.name}_facts.log"))
    else:
        check.require_file(arguments.source, "netlist")
        counts = masters_of_netlist(arguments.source)
    total = sum(counts.values())
    if total == 0:
        raise CheckError(f"no standard cell in {arguments.source}")
    unknown = [name for name in counts if not CELL.match(name)]
    if unknown:
        raise CheckError(f"masters of no known threshold voltage: {' '.join(sorted(unknown)[:5])}")
    flavours = {}
    for name, count in counts.items():
        flavour = CELL.match(name).group(1)
        flavours[flavour] = flavours.get(flavour, 0) + count
    share = 100.0 * flavours.get("SL", 0) / total
    print(f"{arguments.name}: {total} standard cells (taps, fill and decap left out), "
          + ", ".join(f"{flavour}VT {flavours.get(flavour, 0)}" for flavour in ("L", "R", "SL")))
    check.figure(f"{arguments.name}_standard_cells", total)
    check.figure(f"{arguments.name}_slvt_cells", flavours.get("SL", 0))
    check.figure(f"{arguments.name}_slvt_share_pct", f"{share:.2f}", "%", f"{LIMIT_PERCENT:.0f}%")
    if share > LIMIT_PERCENT:
        return [f"{arguments.name}: SLVT share {share:.2f}% over {LIMIT_PERCENT:.0f}%"]
    return []


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a level")
    parser.add_argument("source", help="the level's database (.odb) or netlist (.v)")
    parser.add_argument("--name", required=True, help="level name for the figures")
    parser.add_argument("--out", default="build/scripts/slvt")
    arguments = parser.parse_args()
    check.main("SLVT SHARE", lambda: body(arguments))


if __name__ == "__main__":
    main()
