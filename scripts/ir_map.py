#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py  Static drop map at 1.25 times peak power
# -----------------------------------------------------------------------------
import argparse
import csv
import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import picture
from check import CheckError

SCALE = 1.25
WIDTH = 640
NOTE = "Rests on estimated SRAM power: 3 mW per macro, an estimate"


def columns(header, path):
    names = [name.strip().lower() for name in header]

    def pick(*words):
        for index, name in enumerate(names):
            if any(word == name or name.startswith(word) for word in words):
                return index
        raise CheckError(f"no column for {words[0]} in {path}: {', '.join(header)}")

    return pick("x", "x location", "x_um"), pick("y", "y location", "y_um"), pick("voltage", "v", "volts")


def read_nodes(path):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        raise CheckError(f"no node in {path}")
    x_column, y_column, v_column = columns(rows[0], path)
    nodes = []
    for number, row in enumerate(rows[1:], 2):
        try:
            nodes.append((float(row[x_column]), float(row[y_column]), float(row[v_column])))
        except (ValueError, IndexError):
            raise CheckError(f"unparsed line {number} of {path}: {','.join(row)[:100]}")
    return nodes


def render(name, net, nodes, ground, path):
    voltages = [node[2] for node in nodes]
    source = min(voltages) if ground else max(voltages)
    drops = [SCALE * abs(voltage - source) for voltage in voltages]
    worst = max(drops)
    x_low, x_high = min(node[0] for node in nodes), max(node[0] for node in nodes)
    y_low, y_high = min(node[1] for node in nodes), max(node[1] for node in nodes)
    span = max(x_high - x_low, 1e-9)
    height = max(1, int(WIDTH * (y_high - y_low) / span))
    top = 70
    caption = f"{name} {net} static drop at {SCALE} x peak power, worst {1000 * worst:.2f} mV"
    image = picture.Picture(max(WIDTH, 12 * max(len(caption), len(NOTE))) + 40, height + top + 60)

    # Nodes, the worst drop of each pixel shown
    cell = {}
    for (x, y, _), drop in zip(nodes, drops):
        column = int((x - x_low) / span * (WIDTH - 1))
        row = int((y_high - y) / max(y_high - y_low, 1e-9) * (height - 1))
        cell[(column, row)] = max(drop, cell.get((column, row), 0.0))
    for (column, row), drop in cell.items():
        image.box(20 + column, top + row, 23 + column, top + row + 3, picture.ramp(drop / worst if worst else 0))

    # Caption, note and scale
    image.text(20, 8, caption)
    image.text(20, 30, NOTE, rgb=(200, 0, 0))
    image.text(20, 48, f"source {source:.4f} V, {len(nodes)} nodes", size=1)
    for step in range(WIDTH // 2):
        image.box(20 + step, top + height + 20, 21 + step, top + height + 34, picture.ramp(step / (WIDTH // 2)))
    image.text(20 + WIDTH // 2 + 10, top + height + 22, f"0 to {1000 * worst:.2f} mV")
    image.save(path)
    return worst, source


def body(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    report = os.path.join(arguments.run, "report.json")
    if not os.path.isdir(arguments.run):
        raise CheckError(f"no sign-off output of {arguments.name} in {arguments.run}: "
                         f"run signoff first (ir writes ir/NET.voltage.csv)")
    check.require_file(report, "sign-off report")
    with open(report) as handle:
        json.load(handle)
    files = sorted(glob.glob(os.path.join(arguments.run, "ir", "*.voltage.csv")))
    if not files:
        raise CheckError(f"no ir/*.voltage.csv under {arguments.run}: the ir check did not write its nodes")

    summary = [f"{arguments.name}: static drop scaled to {SCALE} x peak from {arguments.run}", NOTE]
    for path in files:
        net = os.path.basename(path).split(".")[0]
        ground = net.upper().startswith(("VSS", "GND"))
        nodes = read_nodes(path)
        target = os.path.join(arguments.out, f"{arguments.name}_{net}_ir_{str(SCALE).replace('.', 'p')}x.png")
        worst, source = render(arguments.name, net, nodes, ground, target)
        check.figure(f"{arguments.name}_{net}_drop_1p25x_mv", f"{1000 * worst:.3f}", "mV")
        check.figure(f"{arguments.name}_{net}_drop_1p25x_pct", f"{100 * worst / arguments.supply:.3f}",
                     f"% of {arguments.supply} V")
        summary.append(f"{net}: worst {1000 * worst:.3f} mV at {SCALE} x peak, source {source:.4f} V, "
                       f"{len(nodes)} nodes, picture {target}")
    print(NOTE)
    with open(os.path.join(arguments.out, f"{arguments.name}_ir_1p25x.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    return []


def main():
    parser = argparse.ArgumentParser(description="IR drop map at 1.25 times peak")
    parser.add_argument("--run", required=True, help="signoff's output folder of the level")
    parser.add_argument("--name", required=True)
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the power corner, V")
    parser.add_argument("--out", default="build/scripts/ir")
    arguments = parser.parse_args()
    check.main("IR MAP", lambda: body(arguments))


if __name__ == "__main__":
    main()
