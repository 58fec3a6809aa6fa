#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py  Placed slice against its floorplan and scan targets
# -----------------------------------------------------------------------------
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

FLOW = os.path.dirname(os.path.abspath(__file__))

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
UTILIZATION        = 0.54
ASPECT             = 1.5
ASPECT_TOLERANCE   = 0.03
PLACED_UTILIZATION = (0.50, 0.68)
TOP_LAYER          = "M6"
PIN_LAYERS         = {"M3", "M5"}
MACRO_COUNT        = 4
MACRO_HALO         = 2.0
EDGE_TOLERANCE     = 0.1
SCAN_CHAINS        = 2
SLVT_SHARE         = 0.35
LAYERS             = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?+]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_layout(odb):
    with tempfile.TemporaryDirectory() as folder:
        facts = os.path.join(folder, "facts.json")
        environment = dict(os.environ, LAYOUT_ODB=os.path.abspath(odb), LAYOUT_FACTS=facts)
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(FLOW, "common", "layout_facts.tcl")],
            capture_output=True, text=True, env=environment)
        if result.returncode or not os.path.exists(facts):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise SystemExit("check_floorplan: no layout facts from " + odb)
        with open(facts) as handle:
            return json.load(handle)


class Checker:
    def __init__(self):
        self.misses = 0

    def expect(self, passed, item, detail):
        print("%-5s %-28s %s" % ("ok" if passed else "MISS", item, detail))
        if not passed:
            self.misses += 1


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
def check_settings(check, settings):
    def number(name):
        try:
            return float(settings.get(name, "nan"))
        except ValueError:
            return float("nan")

    value = number("FLOORPLAN_UTILIZATION")
    check.expect(abs(value - UTILIZATION) < 0.005, "settings:utilization", "%s (target %.2f)" % (value, UTILIZATION))
    value = number("FLOORPLAN_ASPECT")
    check.expect(abs(value - ASPECT) < 0.005, "settings:aspect", "%s (target %.1f)" % (value, ASPECT))

    top = settings.get("MAX_ROUTING_LAYER", "")
    check.expect(top == TOP_LAYER, "settings:top_layer", "%s (target %s)" % (top or "unset", TOP_LAYER))
    pin_layers = (settings.get("IO_PLACER_H", "") + " " + settings.get("IO_PLACER_V", "")).split()
    check.expect(bool(pin_layers) and all(layer_index(layer) <= layer_index(TOP_LAYER) for layer in pin_layers),
                 "settings:pin_layers", " ".join(pin_layers) or "unset")

    halos = settings.get("MACRO_PLACE_HALO", "").split() + \
        [settings.get("MACRO_ROWS_HALO_X", ""), settings.get("MACRO_ROWS_HALO_Y", "")]
    try:
        smallest = min(float(halo) for halo in halos)
    except ValueError:
        smallest = float("nan")
    check.expect(smallest >= MACRO_HALO, "settings:macro_halo", "%s um (target %.1f)" % (smallest, MACRO_HALO))

    chains = settings.get("SCAN_CHAINS", "")
    check.expect(chains == str(SCAN_CHAINS), "settings:scan_chains", "%s (target %d)" % (chains or "unset", SCAN_CHAINS))
    vt = settings.get("ASAP7_USE_VT", "").split()
    check.expect(bool(vt) and vt[0] in ("LVT", "RVT"), "settings:first_vt", " ".join(vt) or "unset")


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
def check_layout(check, layout):
    die = layout["die"]
    core = layout["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = width / height
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "layout:aspect",
                 "core %.2f x %.2f um, %.3f:1" % (width, height, aspect))
    utilization = layout["cell_area"] / (width * height)
    low, high = PLACED_UTILIZATION
    check.expect(low <= utilization <= high, "layout:utilization",
                 "%.1f%% (band %.0f to %.0f%%)" % (100 * utilization, 100 * low, 100 * high))

    cells = layout["cells"]
    slvt = sum(1 for name, _ in cells if name.endswith("_ASAP7_75t_SL"))
    share = slvt / max(len(cells), 1)
    check.expect(share <= SLVT_SHARE, "layout:slvt_share", "%.1f%% of %d cells" % (100 * share, len(cells)))

    # Macros
    macros = layout["macros"]
    check.expect(len(macros) == MACRO_COUNT, "macros:count", "%d" % len(macros))
    stacked = height >= 2 * 33.6 + MACRO_HALO
    for macro in macros:
        name = macro["name"]
        left, bottom, right, top = macro["box"]
        fixed = macro["status"] in ("FIRM", "LOCKED", "COVER")
        check.expect(fixed, "macros:fixed", "%s %s" % (name, macro["status"]))
        inside = left >= core[0] - 1e-3 and right <= core[2] + 1e-3 and bottom >= core[1] - 1e-3 and top <= core[3] + 1e-3
        check.expect(inside, "macros:inside_core", name)
        bank = re.search(r"bank(\d)", name)
        if stacked and bank:
            west = bank.group(1) == "0"
            orient = "MY" if west else "R0"
            edge = abs(left - core[0]) if west else abs(right - core[2])
            check.expect(macro["orient"] == orient, "macros:orientation", "%s %s (target %s)" % (name, macro["orient"], orient))
            check.expect(edge <= EDGE_TOLERANCE, "macros:flush_edge", "%s %.3f um from the %s edge" % (name, edge, "west" if west else "east"))
        else:
            check.expect(macro["orient"] in ("MY", "R0"), "macros:orientation", "%s %s" % (name, macro["orient"]))
            check.expect(abs(top - core[3]) <= 0.1, "macros:north_row", name)

    intruders = []
    for name, box in cells:
        for macro in macros:
            left, bottom, right, top = macro["box"]
            if box[0] < right + MACRO_HALO - 1e-3 and box[2] > left - MACRO_HALO + 1e-3 and \
               box[1] < top + MACRO_HALO - 1e-3 and box[3] > bottom - MACRO_HALO + 1e-3:
                intruders.append(name)
    check.expect(not intruders, "macros:keep_out", "%d cells within %.1f um of a macro" % (len(intruders), MACRO_HALO))

    # Pins
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    off_side = [pin["name"] for pin in signal_pins
                if not pin["boxes"] or any(abs(box[1] - die[1]) > 1e-3 for box in pin["boxes"])]
    check.expect(not off_side, "pins:south_edge", "%d of %d pins elsewhere %s" % (len(off_side), len(signal_pins), " ".join(off_side[:4])))
    bad_layer = [pin["name"] for pin in signal_pins if not set(pin["layers"]) <= PIN_LAYERS]
    check.expect(not bad_layer, "pins:layers", "%d pins off %s" % (len(bad_layer), "/".join(sorted(PIN_LAYERS))))
    supply_pins = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]
    supply_layers = {layer for pin in supply_pins for layer in pin["layers"]}
    check.expect(supply_layers == {TOP_LAYER}, "pins:supply", " ".join(sorted(supply_layers)) or "none")

    # Routing layers
    used = set(layout["supply_layers"]) | {layer for pin in layout["pins"] for layer in pin["layers"]}
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(TOP_LAYER))
    check.expect(not above, "layers:top", "layers above %s: %s" % (TOP_LAYER, " ".join(above) or "none"))

    # Scan
    chains = sorted(layout["chains"], key=lambda chain: chain["index"])
    check.expect(len(chains) == SCAN_CHAINS, "scan:chains", "%d scan_in ports" % len(chains))
    flops = sum(1 for name, _ in cells if name.startswith("SDFH"))
    plain = sum(1 for name, _ in cells if re.match(r"DFFHQN?x", name))
    linked = 0
    for chain in chains:
        complete = chain["end"] == "scan_out[%d]" % chain["index"] and chain["branches"] == 1 and chain["flops"] > 0
        check.expect(complete, "scan:chain_%d" % chain["index"],
                     "%d flops to %s" % (chain["flops"], chain["end"] or "nowhere"))
        linked += chain["flops"]
    check.expect(linked == flops and flops > 0, "scan:coverage", "%d of %d scan flops in chains" % (linked, flops))
    check.expect(plain == 0, "scan:plain_flops", "%d rising-edge flops without scan" % plain)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed slice to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--odb", required=True, help="the placed database")
    arguments = parser.parse_args()

    check = Checker()
    check_settings(check, read_settings(arguments.settings))
    check_layout(check, read_layout(arguments.odb))
    if check.misses:
        print("FLOORPLAN CHECK FAILED: %d misses" % check.misses)
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
