#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grid_description.py  Per-layer power grid datasheet from database facts
# -----------------------------------------------------------------------------
import argparse
import collections
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
from check import CheckError

NETS = ("VDD", "VSS")

# A strap line counts as running the whole core when it covers this share of
# the core's length.
FULL_COVER = 0.98

# Fewer straps than this are listed by position, not given a pitch.
MIN_PITCHED = 3


# -----------------------------------------------------------------------------
# Facts
# -----------------------------------------------------------------------------
class Level:
    def __init__(self, path):
        check.require_file(path, "grid facts")
        self.blocks = []
        self.wires = []
        self.vias = collections.defaultdict(dict)
        self.kinds = {}
        self.others = []
        self.pins = []
        self.array = None
        self.points = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    self.read(fields)
                except (IndexError, ValueError) as error:
                    raise CheckError(f"{path} line {number}: unparsed fact ({error}): {line.strip()}")
        for what in ("name", "die", "core"):
            if not hasattr(self, what):
                raise CheckError(f"{path}: no {what} fact")
        if not self.wires:
            raise CheckError(f"{path}: no supply strap")

    def read(self, fields):
        kind, values = fields[0], fields[1:]
        if kind == "level":
            self.name = values[0]
        elif kind in ("die", "core"):
            setattr(self, kind, tuple(float(value) for value in values))
        elif kind == "block":
            self.blocks.append((values[0].replace("\\", ""), values[1], *map(float, values[2:6])))
        elif kind == "net":
            pass
        elif kind == "wire":
            self.wires.append((values[0], values[1], values[2], *map(float, values[3:7])))
        elif kind == "vias":
            self.vias[values[1]][values[0]] = int(values[2])
        elif kind == "via":
            self.kinds[values[0]] = values[1:]
        elif kind == "other":
            self.others.append((values[0], values[1], values[2], float(values[3]), float(values[4]), int(values[5])))
        elif kind == "pin":
            self.pins.append((values[0], values[1], *map(float, values[2:6])))
        elif kind == "bump_array":
            self.array = tuple(float(value) for value in values)
        elif kind == "bump_point":
            self.points.append((values[0], values[1], float(values[2]), float(values[3])))
        else:
            raise ValueError(f"unknown fact {kind}")


def um(value):
    return f"{value:.3f}"


def mode(values):
    return collections.Counter(values).most_common(1)[0][0]


# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------
def lattices(centres):
    """Splits strap centres into sets at one pitch each: the commonest gap
    first, on the grid that most centres share, then what is left."""
    centres = sorted(centres)
    if len(centres) < MIN_PITCHED:
        return [(centres, None)]
    pitch = mode(round(b - a, 3) for a, b in zip(centres, centres[1:]))
    origin = centres[0] + mode(round((centre - centres[0]) % pitch, 3) % round(pitch, 3) for centre in centres)

    def on_grid(centre):
        step = (centre - origin) % pitch
        return min(step, pitch - step) < 0.002

    on = [centre for centre in centres if on_grid(centre)]
    rest = [centre for centre in centres if not on_grid(centre)]
    if len(on) < MIN_PITCHED:
        return [(centres, None)]
    return [(on, pitch)] + (lattices(rest) if rest else [])


def strap_rows(level):
    core_x0, core_y0, core_x1, core_y1 = level.core
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for net, layer, shape, x0, y0, x1, y1 in level.wires:
        horizontal = x1 - x0 > y1 - y0
        width = round(y1 - y0 if horizontal else x1 - x0, 4)
        centre = round((y0 + y1) / 2 if horizontal else (x0 + x1) / 2, 4)
        key = (layer, "horizontal" if horizontal else "vertical", width, shape, net)
        groups[key][centre].append((x0, y0, x1, y1))

    rows = []
    for (layer, direction, width, shape, net), lines in sorted(groups.items(), key=lambda item: (
            int(item[0][0][1:]), item[0][2], item[0][4])):
        horizontal = direction == "horizontal"
        length = core_x1 - core_x0 if horizontal else core_y1 - core_y0
        edge = core_y0 if horizontal else core_x0
        classes = collections.defaultdict(list)
        for centre, segments in lines.items():
            covered = sum((x1 - x0) if horizontal else (y1 - y0) for x0, y0, x1, y1 in segments)
            classes[covered >= FULL_COVER * length].append(centre)
        for full in (True, False):
            if not classes[full]:
                continue
            for centres, pitch in lattices(classes[full]):
                shapes = [segment for centre in centres for segment in lines[centre]]
                if pitch:
                    offset = um((centres[0] - edge) % pitch)
                else:
                    offset = " and ".join(um(centre - edge) for centre in centres)
                rows.append({"layer": layer, "net": net, "direction": direction, "width": width,
                             "pitch": pitch, "offset": offset, "straps": len(centres),
                             "region": region(level, shapes, full), "shape": shape.lower(),
                             "box": (min(s[0] for s in shapes), min(s[1] for s in shapes),
                                     max(s[2] for s in shapes), max(s[3] for s in shapes))})
    return rows


def region(level, shapes, full):
    """Where a set of straps lies against the level's blocks."""
    if full:
        return "whole core"
    masters = sorted({block[1] for block in level.blocks})
    if not masters:
        return "part of the core"
    inside = [any(x0 >= bx0 - 1e-3 and x1 <= bx1 + 1e-3 and y0 >= by0 - 1e-3 and y1 <= by1 + 1e-3
                  for _, _, bx0, by0, bx1, by1 in level.blocks) for x0, y0, x1, y1 in shapes]
    touching = [any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0
                    for _, _, bx0, by0, bx1, by1 in level.blocks) for x0, y0, x1, y1 in shapes]
    name = " and ".join(masters)
    if all(inside):
        return f"over {name}"
    if not any(touching):
        return f"clear of {name}"
    return f"core, cut at {name}"


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------
def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False)


def listed(names):
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def describe(level, number, title):
    die_x0, die_y0, die_x1, die_y1 = level.die
    core_x0, core_y0, core_x1, core_y1 = level.core
    layers = sorted({wire[1] for wire in level.wires}, key=lambda name: int(name[1:]))
    pin_layers = sorted({pin[1] for pin in level.pins}, key=lambda name: int(name[1:]))
    masters = collections.Counter(block[1] for block in level.blocks)
    parts = [heading(f"{number}. {title} ({level.name})", "=")]

    blocks = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    parts.append(paragraph(
        f"The die measures {um(die_x1 - die_x0)} um by {um(die_y1 - die_y0)} um, and its core runs from "
        f"({um(core_x0)}, {um(core_y0)}) to ({um(core_x1)}, {um(core_y1)}) um. "
        f"VDD and VSS are laid on {listed(layers)}"
        + (f" and leave the level as pins on {listed(pin_layers)}" if pin_layers else "")
        + (f". The core holds {blocks}." if blocks else ".")))

    # Straps
    rows = strap_rows(level)
    parts.append(heading(f"{number}.1 Straps and rails", "-"))
    parts.append(paragraph(
        "Each row below is one set of straps of a net at one pitch. The offset is measured from the core's "
        "lower or left edge to the centre of the set's first strap, modulo the pitch, and a set of fewer "
        f"than {MIN_PITCHED} straps is given each strap's offset instead. The extent is the box that the "
        "set's shapes cover, in um, and a set runs the whole core when each of its straps covers "
        f"{FULL_COVER:.0%} of the core's length."))
    parts.append(table(
        ["Layer", "Net", "Direction", "Width (um)", "Pitch (um)", "Offset (um)", "Straps", "Extent (um)", "Where"],
        [[row["layer"] + (" rails" if row["shape"] == "followpin" else ""), row["net"], row["direction"],
          um(row["width"]), um(row["pitch"]) if row["pitch"] else "none", row["offset"], row["straps"],
          "{:.3f}, {:.3f} to {:.3f}, {:.3f}".format(*row["box"]), row["region"]] for row in rows]))

    # Vias
    parts.append(heading(f"{number}.2 Vias", "-"))
    parts.append(paragraph(
        "The vias of the grid are listed below by the layers they join. Cut size and pitch are those of the "
        "via's own cut array, given as x by y."))
    merged = collections.OrderedDict()
    for name, (bottom, cut, top, size_x, size_y, pitch_x, pitch_y, rows_, columns) in sorted(
            level.kinds.items(), key=lambda item: (int(item[1][0][1:]), item[0])):
        key = (bottom, cut, top, size_x, size_y, pitch_x, pitch_y)
        entry = merged.setdefault(key, {"arrays": set(), "counts": collections.Counter()})
        entry["arrays"].add((int(rows_), int(columns)))
        for net, count in level.vias[name].items():
            entry["counts"][net] += count
    via_rows = []
    for (bottom, cut, top, size_x, size_y, pitch_x, pitch_y), entry in merged.items():
        arrays = sorted(entry["arrays"], key=lambda array: array[0] * array[1])
        shown = f"{arrays[0][0]} x {arrays[0][1]}"
        if len(arrays) > 1:
            shown += f" to {arrays[-1][0]} x {arrays[-1][1]}"
        via_rows.append([f"{bottom} to {top}", cut, f"{float(size_x):.3f} x {float(size_y):.3f}",
                         f"{float(pitch_x):.3f} x {float(pitch_y):.3f}", shown,
                         entry["counts"]["VDD"], entry["counts"]["VSS"]])
    parts.append(table(["Joins", "Cut", "Cut size (um)", "Cut pitch (um)", "Cuts (rows x columns)", "VDD", "VSS"],
                       via_rows))

    if level.others:
        text = "The grid also holds the shapes below, which are neither straps nor vias."
        stacks = {net: count for (bottom, _, top, *_), entry in merged.items() if (bottom, top) == ("M2", "M3")
                  for net, count in entry["counts"].items()}
        if all(stacks.get(net) == count for net, layer, _, _, _, count in level.others if layer == "M3"):
            text += " Each M3 patch sits in a via stack from M2 up, one to a V2 via."
        parts.append(paragraph(text))
        parts.append(table(["Layer", "Net", "Kind", "Size (um)", "Count"],
                           [[layer, net, kind.lower(), f"{dx:.3f} x {dy:.3f}", count]
                            for net, layer, kind, dx, dy, count in sorted(level.others, key=lambda o: (o[1], o[0]))]))

    # Pins
    if level.pins:
        parts.append(heading(f"{number}.3 Supply pins", "-"))
        parts.append("The level's supply pins are the following shapes.")
        counted = collections.Counter((net, layer, round(x1 - x0, 3), round(y1 - y0, 3))
                                      for net, layer, x0, y0, x1, y1 in level.pins)
        parts.append(table(["Net", "Layer", "Size (um)", "Count"],
                           [[net, layer, f"{dx:.3f} x {dy:.3f}", count]
                            for (net, layer, dx, dy), count in sorted(counted.items())]))

    if level.array:
        parts.append(bumps(level, number))
    return "\n\n".join(parts)


def bumps(level, number):
    columns, rows, pitch, pad, first_x, first_y = level.array
    columns, rows = int(columns), int(rows)
    found = {}
    for column in range(columns):
        for row in range(rows):
            x = first_x + column * pitch
            y = first_y + row * pitch
            under = [point for point in level.points if abs(point[2] - x) <= pad / 2 and abs(point[3] - y) <= pad / 2]
            nets = sorted({point[0] for point in under})
            if len(nets) != 1:
                raise CheckError(f"bump at {x:.1f}, {y:.1f} has points of {nets or 'no net'}")
            found[column, row] = (nets[0], len({point[2] for point in under}), len(under))
    counts = collections.Counter(net for net, _, _ in found.values())
    straps = [strap for _, strap, _ in found.values()]
    parts = [heading(f"{number}.4 Bump array", "-")]
    parts.append(paragraph(
        f"Supply enters at an array of {columns} by {rows} bumps at {pitch:g} um pitch, centred on the die, "
        f"with square pads of {pad:g} um. Each bump is taken as the points where its pad lies over M9 straps "
        f"of its own net, as sign-off reads them. The figures below are counted from those points."))
    parts.append(table(["Figure", "Value"], [
        ["Array (columns x rows)", f"{columns} x {rows}"],
        ["Pitch (um)", f"{pitch:.3f}"],
        ["Pad (um)", f"{pad:.3f} x {pad:.3f}"],
        ["First bump centre (um)", f"{first_x:.3f}, {first_y:.3f}"],
        ["VDD bumps", counts["VDD"]],
        ["VSS bumps", counts["VSS"]],
        ["M9 straps under a pad", f"{min(straps)} to {max(straps)}"],
        ["Source points", f"{sum(point for _, _, point in found.values())}"],
    ]))
    parts.append(paragraph("The map below gives the net of each bump, north row first, with the centre of "
                           "each column and row in um."))
    header = ["Row y"] + [f"{first_x + column * pitch:.1f}" for column in range(columns)]
    body = [[f"{first_y + row * pitch:.1f}"] + [found[column, row][0] for column in range(columns)]
            for row in reversed(range(rows))]
    parts.append(table(header, body))
    return "\n\n".join(parts)


def body(arguments):
    slice_level = Level(arguments.slice)
    top_level = Level(arguments.top)
    if top_level.array is None:
        raise CheckError(f"{arguments.top}: no bump array")
    title = "Power Grid Description"
    text = [
        f".. Generated by scripts/grid_description.py (make grid-description) from the routed databases",
        f"   {arguments.slice_odb}{run(arguments.slice_run)} and",
        f"   {arguments.top_odb}{run(arguments.top_run)}. Do not edit.",
        "",
        "=" * len(title), title, "=" * len(title), "",
        paragraph("Both levels are supplied through one VDD and one VSS grid. The slice's grid ends in supply "
                  "pins on its top grid layer, and the top's grid runs from the standard cell rails to the bump "
                  "array. Every figure below is read from the shapes of the routed databases."),
        "", describe(slice_level, 1, "Slice"), "", describe(top_level, 2, "Top"), ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    check.figure("grid_strap_sets", len(strap_rows(slice_level)) + len(strap_rows(top_level)))
    return []


def run(name):
    return f" (run {name})" if name else ""


def main():
    parser = argparse.ArgumentParser(description="Per-layer power grid description of both levels")
    parser.add_argument("--slice", required=True, help="facts of the slice database")
    parser.add_argument("--top", required=True, help="facts of the top database")
    parser.add_argument("--slice-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--slice-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--out", default="doc/grid_description.rst")
    arguments = parser.parse_args()
    check.main("GRID DESCRIPTION", lambda: body(arguments))


if __name__ == "__main__":
    main()
