#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# -----------------------------------------------------------------------------
import argparse
import gzip
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import netlist
from check import CheckError

PATTERN_BITS = 256
PERIOD_NS = 10
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.pin_net = {}
        self.driver = {}
        for instance, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                names = self.pin_bits(master, pin, len(nets))
                output = self.is_output(master, pin)
                for name, net in zip(names, nets):
                    net = self.find(net)
                    self.pin_net[(instance, name)] = net
                    self.loads.setdefault(net, []).append((instance, name))
                    if output:
                        self.driver[net] = (instance, name)
        self.input_bits = {}
        self.output_bits = {}
        for port, (direction, names) in module.ports.items():
            for name in names:
                if direction == "input":
                    self.input_bits[self.find(name)] = name
                elif direction == "output":
                    self.output_bits[self.find(name)] = name
        self.test_mode = self.buffered(module.ports.get("test_mode", ("input", []))[1])
        self.roots = {}

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def pin_bits(self, master, pin, width):
        if master in self.modules:
            return self.modules[master].ports[pin][1]
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def is_output(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin][0] == "output"
        return pin in OUTPUT_PINS

    def buffered(self, ports):
        nets = {self.find(port) for port in ports}
        queue = list(nets)
        while queue:
            for instance, pin in self.loads.get(queue.pop(), []):
                master = self.module.instances[instance][0]
                if pin == "A" and re.match(r"(BUF|HB)", master):
                    output = self.pin_net.get((instance, "Y"))
                    if output is not None and output not in nets:
                        nets.add(output)
                        queue.append(output)
        return nets

    def clock_root(self, net):
        """The net where a clock pin's tree starts, behind buffers, inverters
        and clock gates: a port bit, or the output of any other cell."""
        start = net
        if start in self.roots:
            return self.roots[start]
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance, pin = self.driver[net]
            master = self.module.instances[instance][0]
            if re.match(r"(BUF|HB|INV|CKINV)", master):
                step = "A"
            elif master.startswith("ICG"):
                step = "CLK"
            else:
                break
            following = self.pin_net.get((instance, step))
            if following is None:
                break
            net = following
        self.roots[start] = net
        return net

    def next_stops(self, net):
        """Scan inputs, lockup latches and scan outputs reached from net through
        buffers, inverters and the test_mode output gate, with the inversion on
        the way."""
        stops = []
        seen = {net}
        queue = [(net, 0)]
        while queue:
            net, inverted = queue.pop()
            if net in self.output_bits and self.output_bits[net].startswith("scan_out"):
                stops.append(("port", self.output_bits[net], inverted))
            for instance, pin in self.loads.get(net, []):
                master = self.module.instances[instance][0]
                hop = None
                if master in self.modules and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin), inverted))
                elif master.startswith("SDFH") and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif pin == "D" and re.match(r"(DLL|DHL)", master):
                    stops.append(("lockup", instance, inverted))
                elif pin == "A" and re.match(r"(BUF|HB)", master):
                    hop = (self.pin_net.get((instance, "Y")), inverted)
                elif pin == "A" and master.startswith("INV"):
                    hop = (self.pin_net.get((instance, "Y")), inverted ^ 1)
                elif pin in ("A", "B") and master.startswith("AND2"):
                    other = self.pin_net.get((instance, "B" if pin == "A" else "A"))
                    if other in self.test_mode:
                        hop = (self.pin_net.get((instance, "Y")), inverted)
                if hop and hop[0] is not None and hop[0] not in seen:
                    seen.add(hop[0])
                    queue.append(hop)
        return stops


class Chain:
    def __init__(self, start):
        self.start = start
        self.exit = None
        self.inversion = 0
        self.steps = []        # ("flop" or "lockup", clock root), scan_in first
        self.blocks = []       # (block instance, its scan input) in order

    def flops(self):
        return sum(1 for kind, _ in self.steps if kind == "flop")

    def lockups(self):
        return sum(1 for kind, _ in self.steps if kind == "lockup")

    def clock_changes(self):
        """Pairs of neighbouring flops on different clock roots, and those of
        them with no lockup latch between."""
        changes = []
        previous = None
        guarded = False
        for index, (kind, root) in enumerate(self.steps):
            if kind == "lockup":
                guarded = True
                continue
            if previous is not None and root != previous:
                changes.append((index, previous, root, guarded))
            previous = root
            guarded = False
        return changes


def trace(modules, name, start, graphs):
    """Follows the chain from input port bit start of module name."""
    if name not in graphs:
        graphs[name] = Graph(modules[name], modules)
    graph = graphs[name]
    chain = Chain(start)
    net = graph.find(start)
    while True:
        stops = graph.next_stops(net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {target}" for kind, target, _ in stops) or "nothing"
            raise CheckError(f"{name}: chain from {start} after {chain.flops()} flops reaches {found} "
                             f"from net {net}")
        kind, target, inverted = stops[0]
        chain.inversion ^= inverted
        if kind == "port":
            chain.exit = target
            return chain
        if kind in ("flop", "lockup"):
            root = graph.clock_root(graph.pin_net.get((target, "CLK")))
            chain.steps.append((kind, root))
            output = "QN" if kind == "flop" else "Q"
            chain.inversion ^= 1 if kind == "flop" else 0
            net = graph.pin_net.get((target, output))
            if net is None:
                raise CheckError(f"{name}: scan element {target} has no {output} net")
            continue

        # A block's chain, with its clock roots seen from this level
        instance, pin = target
        master = modules[name].instances[instance][0]
        inner = trace(modules, master, pin, graphs)
        inner_graph = graphs[master]
        mapped = {}
        for step, root in inner.steps:
            if root not in mapped:
                if root in inner_graph.input_bits:
                    outer = graph.pin_net.get((instance, inner_graph.input_bits[root]))
                    mapped[root] = graph.clock_root(outer) if outer is not None else f"{instance}/{root}"
                else:
                    mapped[root] = f"{instance}/{root}"
            chain.steps.append((step, mapped[root]))
        chain.blocks.append((instance, pin))
        chain.blocks += [(f"{instance}/{block}", block_pin) for block, block_pin in inner.blocks]
        chain.inversion ^= inner.inversion
        net = graph.pin_net.get((instance, inner.exit))
        if net is None:
            raise CheckError(f"{name}: {instance} pin {inner.exit} is not connected")
        if len(chain.steps) > 10 ** 6:
            raise CheckError(f"{name}: chain from {start} does not end")


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_models(out, timeout):
    """Verilator does not read the kit's UDP models, so Yosys writes the cells
    from the typical RVT Liberty. It leaves out the clock gates, whose model is
    written here. LVT and SLVT cells behave alike and get renamed copies."""
    libraries = check.kit_libraries("TT", ("RVT",))
    written = os.path.join(out, "cells_from_liberty.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    check.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {written}"],
              os.path.join(out, "cells.log"), timeout)
    text = read_text(written)

    gates = set()
    for path in libraries:
        gates.update(re.findall(r"\bcell\s*\(\s*\"?(ICG\w+)\"?\s*\)", read_text(path)))
    if not gates:
        raise CheckError("no clock gate cell found in the kit's Liberty")
    for gate in sorted(gates):
        if re.search(rf"\bmodule\s+{gate}\b", text):
            continue
        # The enable latch is open while CLK is low.
        text += (f"\nmodule {gate} (GCLK, ENA, SE, CLK);\n"
                 "  output GCLK;\n"
                 "  input ENA, SE, CLK;\n"
                 "  reg enable;\n"
                 "  always_latch if (!CLK) enable = ENA | SE;\n"
                 "  assign GCLK = CLK & enable;\n"
                 "endmodule\n")
    text += "\n" + "".join(read_text(path) for path in check.kit_models("empty.v"))

    models = os.path.join(out, "cells.v")
    with open(models, "w") as handle:
        for flavour in ("R", "L", "SL"):
            handle.write(re.sub(r"\b(\w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text))
    return models


# -----------------------------------------------------------------------------
# Simulation files
# -----------------------------------------------------------------------------
def write_bench(module, clock, out, total):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, names) in module.ports.items():
        width = f"[{len(names) - 1}:0] " if len(names) > 1 or port in module.buses else ""
        if direction == "input":
            value = "'1" if port in ("test_mode", "scan_en") else "'0"
            lines.append(f"  reg {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    scan_width = len(module.ports["scan_in"][1])
    lines += [
        f"  reg [{scan_width - 1}:0] pattern [0:{total - 1}];",
        "  integer cycle;",
        "  integer observed;",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "  initial begin",
        f"    $readmemb(\"{out}/patterns.txt\", pattern);",
        f"    observed = $fopen(\"{out}/observed.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
        f"      #({PERIOD_NS / 4}) $fdisplay(observed, \"%b\", scan_out);",
        "      scan_in = pattern[cycle];",
        f"      #({PERIOD_NS / 4}) {clock} = 1;",
        f"      #({PERIOD_NS / 2}) {clock} = 0;",
        "    end",
        "    $fclose(observed);",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def body(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.netlist + arguments.model:
        check.require_file(path, "netlist or model")
    check.require_tool("yosys")
    check.require_tool("verilator")

    modules = netlist.read(arguments.netlist)
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    top = arguments.top or (tops[0] if len(tops) == 1 else None)
    if top not in modules:
        raise CheckError(f"top module not found or not unique: {top or ' '.join(tops)}")
    module = modules[top]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in module.ports:
            raise CheckError(f"{top} has no port {port}")
    clock = "tck" if "tck" in module.ports else "clk"
    if clock not in module.ports:
        raise CheckError(f"{top} has neither tck nor clk")

    # Chains from the netlist
    chains = []
    graphs = {}
    failures = []
    for start in module.ports["scan_in"][1]:
        chain = trace(modules, top, start, graphs)
        if chain.flops() == 0:
            raise CheckError(f"chain from {start} holds no scan flop")
        chains.append(chain)
        changes = chain.clock_changes()
        bare = [change for change in changes if not change[3]]
        blocks = ", ".join(f"{instance} {pin}" for instance, pin in chain.blocks) or "no block"
        print(f"chain {start} -> {chain.exit}: {chain.flops()} flops, {chain.lockups()} lockup latches, "
              f"{len(changes)} clock changes, {'inverting' if chain.inversion else 'not inverting'}; "
              f"through {blocks}", flush=True)
        for index, previous, root, _ in bare[:3]:
            print(f"  clock change without lockup before element {index}: {previous} -> {root}")
        if bare:
            failures.append(f"chain {start}: {len(bare)} of {len(changes)} clock changes have no lockup latch")
    exits = [chain.exit for chain in chains]
    if len(set(exits)) != len(exits):
        raise CheckError("two chains end on the same scan output")
    check.figure(f"{top}_scan_chains", len(chains))
    check.figure(f"{top}_scan_flops", sum(chain.flops() for chain in chains))
    check.figure(f"{top}_scan_chain_longest", max(chain.flops() for chain in chains), "flops")
    check.figure(f"{top}_scan_lockups", sum(chain.lockups() for chain in chains))

    # Patterns
    total = max(chain.flops() for chain in chains) + PATTERN_BITS
    generator = random.Random(arguments.seed)
    width = len(module.ports["scan_in"][1])
    rows = [[generator.randint(0, 1) for _ in range(width)] for _ in range(total)]
    with open(os.path.join(arguments.out, "patterns.txt"), "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in row) + "\n")

    # Simulation
    # Verilator has two states, so every flop starts from a random value, and
    # a bit that is not shifted shows as wrong rather than unknown.
    began = time.monotonic()
    bench = write_bench(module, clock, os.path.abspath(arguments.out), total)
    objects = os.path.join(arguments.out, "obj")
    check.run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", objects, bench]
              + arguments.netlist + arguments.model + [cell_models(arguments.out, arguments.timeout)],
              os.path.join(arguments.out, "build.log"), arguments.timeout)
    built = time.monotonic()
    log = check.run([os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                     f"+verilator+seed+{arguments.seed}"],
                    os.path.join(arguments.out, "simulation.log"), arguments.timeout)
    if "shift done" not in log:
        raise CheckError("simulation ended before the last shift")
    check.figure("scan_build_s", f"{built - began:.0f}", "s")
    check.figure("scan_simulation_s", f"{time.monotonic() - built:.1f}", "s")

    # Comparison
    observed_path = os.path.join(arguments.out, "observed.txt")
    check.require_file(observed_path, "observed scan outputs")
    with open(observed_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    out_bits = module.ports["scan_out"][1]
    if len(observed) != total or any(len(line) != len(out_bits) for line in observed):
        raise CheckError(f"observed file has {len(observed)} lines of the wrong shape, {total} expected")
    in_bits = module.ports["scan_in"][1]
    for chain in chains:
        column_in = in_bits.index(chain.start)
        column_out = out_bits.index(chain.exit)
        flops = chain.flops()
        wrong = 0
        unknown = 0
        for cycle in range(flops, total):
            seen = observed[cycle][column_out]
            expected = rows[cycle - flops][column_in] ^ chain.inversion
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected:
                wrong += 1
        checked = total - flops
        print(f"chain {chain.start}: {checked} bits checked at {chain.exit}, {wrong} wrong, {unknown} unknown")
        if wrong or unknown:
            failures.append(f"chain {chain.start}: {wrong} wrong and {unknown} unknown bits of {checked}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist")
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then its blocks' netlists")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--top", help="top module (default: the one no other instantiates)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    check.main("SCAN SHIFT", lambda: body(arguments))


if __name__ == "__main__":
    main()
