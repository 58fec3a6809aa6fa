#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift.py  Shift simulation through every scan chain
# -----------------------------------------------------------------------------
import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check
import netlist
from check import CheckError

PATTERN_BITS = 256
PERIOD_NS = 10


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
        for instance, (master, pins) in module.instances.items():
            for pin, nets in pins.items():
                names = self.pin_bits(master, pin, len(nets))
                for name, net in zip(names, nets):
                    net = self.find(net)
                    self.pin_net[(instance, name)] = net
                    self.loads.setdefault(net, []).append((instance, name))
        self.output_bits = {}
        for port, (direction, names) in module.ports.items():
            if direction == "output":
                for name in names:
                    self.output_bits[self.find(name)] = name
        self.test_mode = self.buffered(module.ports.get("test_mode", ("input", []))[1])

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

    def next_stops(self, net):
        """Scan inputs and scan outputs reached from net through buffers,
        inverters and the test_mode output gate, with the inversion on the way."""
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


def trace(modules, name, start, graphs):
    """Follows the chain from input port bit start; returns (output bit, flops, inversion)."""
    if name not in graphs:
        graphs[name] = Graph(modules[name], modules)
    graph = graphs[name]
    net = graph.find(start)
    flops = 0
    inversion = 0
    while True:
        stops = graph.next_stops(net)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {target}" for kind, target, _ in stops) or "nothing"
            raise CheckError(f"{name}: chain from {start} after {flops} flops reaches {found} "
                             f"from net {net}")
        kind, target, inverted = stops[0]
        inversion ^= inverted
        if kind == "port":
            return target, flops, inversion
        if kind == "flop":
            flops += 1
            inversion ^= 1
            net = graph.pin_net.get((target, "QN"))
            if net is None:
                raise CheckError(f"{name}: scan flop {target} has no QN net")
            continue
        instance, pin = target
        master = modules[name].instances[instance][0]
        exit_bit, count, inner = trace(modules, master, pin, graphs)
        flops += count
        inversion ^= inner
        net = graph.pin_net.get((instance, exit_bit))
        if net is None:
            raise CheckError(f"{name}: {instance} pin {exit_bit} is not connected")
        if flops > 10 ** 6:
            raise CheckError(f"{name}: chain from {start} does not end")


# -----------------------------------------------------------------------------
# Simulation files
# -----------------------------------------------------------------------------
def rvt_copy(path, out):
    """The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
    behave alike, so a run-time copy of the netlist names the RVT models."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t_)(L|SL)\b", r"\1R", text)
    target = os.path.join(out, os.path.basename(path) + ".rvt.v")
    with open(target, "w") as handle:
        handle.write(text)
    return target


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
    check.require_tool("iverilog")
    check.require_tool("vvp")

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
    for start in module.ports["scan_in"][1]:
        exit_bit, flops, inversion = trace(modules, top, start, graphs)
        if flops == 0:
            raise CheckError(f"chain from {start} holds no scan flop")
        chains.append((start, exit_bit, flops, inversion))
        print(f"chain {start} -> {exit_bit}: {flops} flops, "
              f"{'inverting' if inversion else 'not inverting'}", flush=True)
    exits = [chain[1] for chain in chains]
    if len(set(exits)) != len(exits):
        raise CheckError("two chains end on the same scan output")
    check.figure(f"{top}_scan_chains", len(chains))
    check.figure(f"{top}_scan_flops", sum(chain[2] for chain in chains))
    check.figure(f"{top}_scan_chain_longest", max(chain[2] for chain in chains), "flops")

    # Patterns
    total = max(chain[2] for chain in chains) + PATTERN_BITS
    generator = random.Random(arguments.seed)
    width = len(module.ports["scan_in"][1])
    rows = [[generator.randint(0, 1) for _ in range(width)] for _ in range(total)]
    with open(os.path.join(arguments.out, "patterns.txt"), "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in row) + "\n")

    # Simulation
    bench = write_bench(module, clock, os.path.abspath(arguments.out), total)
    sources = [rvt_copy(path, arguments.out) for path in arguments.netlist]
    image = os.path.join(arguments.out, "scan_shift.vvp")
    check.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench]
              + sources + arguments.model + check.kit_models() + check.kit_models("empty.v"),
              os.path.join(arguments.out, "compile.log"), arguments.timeout)
    log = check.run(["vvp", "-n", image], os.path.join(arguments.out, "simulation.log"),
                    arguments.timeout)
    if "shift done" not in log:
        raise CheckError("simulation ended before the last shift")

    # Comparison
    observed_path = os.path.join(arguments.out, "observed.txt")
    check.require_file(observed_path, "observed scan outputs")
    with open(observed_path) as handle:
        observed = [line.strip() for line in handle if line.strip()]
    out_bits = module.ports["scan_out"][1]
    if len(observed) != total or any(len(line) != len(out_bits) for line in observed):
        raise CheckError(f"observed file has {len(observed)} lines of the wrong shape, {total} expected")
    in_bits = module.ports["scan_in"][1]
    failures = []
    for start, exit_bit, flops, inversion in chains:
        column_in = in_bits.index(start)
        column_out = out_bits.index(exit_bit)
        wrong = 0
        unknown = 0
        for cycle in range(flops, total):
            seen = observed[cycle][column_out]
            expected = rows[cycle - flops][column_in] ^ inversion
            if seen not in "01":
                unknown += 1
            elif int(seen) != expected:
                wrong += 1
        checked = total - flops
        print(f"chain {start}: {checked} bits checked at {exit_bit}, {wrong} wrong, {unknown} unknown")
        if wrong or unknown:
            failures.append(f"chain {start}: {wrong} wrong and {unknown} unknown bits of {checked}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist")
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then its blocks' netlists")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--top", help="top module (default: the one no other instantiates)")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    check.main("SCAN SHIFT", lambda: body(arguments))


if __name__ == "__main__":
    main()
