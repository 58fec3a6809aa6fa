# -----------------------------------------------------------------------------
# spef_join.py  Top parasitics joined to a block copy's port nets
# -----------------------------------------------------------------------------
import re

from check import CheckError

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []       # lines before the first net
        self.names = {}        # name map index: name
        self.nets = []         # [name, total, {section: [lines]}, first line]
        self.units = {}
        self.read()

    def read(self):
        section = None
        net = None
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*D_NET":
                    net = [words[1], float(words[2]), {"*CONN": [], "*CAP": [], "*RES": []}, line]
                    self.nets.append(net)
                    section = None
                elif words[0] == "*END":
                    net = None
                elif net is not None:
                    if words[0] in net[2]:
                        section = words[0]
                    elif section is None:
                        raise CheckError(f"unparsed line in {self.path}: {line.strip()}")
                    else:
                        net[2][section].append(words)
                else:
                    if words[0] == "*NAME_MAP":
                        section = "names"
                    elif words[0].startswith("*") and not words[0][1:].isdigit():
                        section = None
                    elif section == "names":
                        self.names[words[0]] = words[1]
                    if words[0] in UNITS:
                        self.units[words[0]] = " ".join(words[1:])
                    self.header.append(line)
        if not self.nets:
            raise CheckError(f"no net in {self.path}")

    def unit(self, key):
        return self.units.get(key)

    def resolve(self, token):
        """A node, pin or net name with its name map index replaced."""
        match = re.match(r"^(\*\d+)(.*)$", token)
        if match is None:
            return token
        if match.group(1) not in self.names:
            raise CheckError(f"{match.group(1)} is not in the name map of {self.path}")
        return self.names[match.group(1)] + match.group(2)


# -----------------------------------------------------------------------------
# Join
# -----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def port_nets(block):
    """The block's nets that reach a port, by port name without escapes."""
    found = {}
    for net in block.nets:
        for words in net[2]["*CONN"]:
            if words[0] == "*P":
                found[plain(block.resolve(words[1]))] = net
    return found


def inner(block, token, prefix, ports):
    """A block node seen from the top: a port becomes the instance pin."""
    name = block.resolve(token)
    if plain(name) in ports:
        return f"{prefix}{block.unit('*DELIMITER') or ':'}{name}"
    return f"{prefix}{block.unit('*DIVIDER') or '/'}{name}"


def write_net(handle, net, extra=None, added=0.0):
    name, total, sections, first = net
    handle.write(first if extra is None else f"*D_NET {name} {total + added:g}\n")
    extra = extra or {}
    for section in ("*CONN", "*CAP", "*RES"):
        lines = sections[section] + extra.get(section, [])
        if not lines:
            continue
        handle.write(f"{section}\n")
        for index, words in enumerate(lines):
            if section != "*CONN" and index >= len(sections[section]):
                words = [str(index + 1)] + words
            handle.write(" ".join(words) + "\n")
    handle.write("*END\n\n")


def join(top, block, instances, out):
    """Writes the top's SPEF with each net that reaches a pin of one of the
    instances (full names without escapes) extended by the block's network
    behind that pin. Returns the number of nets joined."""
    for key in UNITS:
        if top.unit(key) != block.unit(key):
            raise CheckError(f"{key} differs: {top.unit(key)} in {top.path}, {block.unit(key)} in {block.path}")
    delimiter = top.unit("*DELIMITER") or ":"
    ports = port_nets(block)
    joined = 0
    with open(out, "w") as handle:
        handle.writelines(top.header)
        for net in top.nets:
            extra = {"*CONN": [], "*CAP": [], "*RES": []}
            added = 0.0
            for words in net[2]["*CONN"]:
                if words[0] != "*I":
                    continue
                instance, _, pin = top.resolve(words[1]).rpartition(delimiter)
                if plain(instance) not in instances or plain(pin) not in ports:
                    continue
                inner_net = ports[plain(pin)]
                added += inner_net[1]
                for conn in inner_net[2]["*CONN"]:
                    if conn[0] == "*I":
                        extra["*CONN"].append(["*I", inner(block, conn[1], instance, ports)] + conn[2:])
                for cap in inner_net[2]["*CAP"]:
                    extra["*CAP"].append([inner(block, node, instance, ports) for node in cap[1:-1]] + [cap[-1]])
                for res in inner_net[2]["*RES"]:
                    extra["*RES"].append([inner(block, node, instance, ports) for node in res[1:3]] + [res[3]])
            if added or extra["*CONN"]:
                joined += 1
                write_net(handle, net, extra, added)
            else:
                write_net(handle, net)

    return joined


def write_inner(block, out):
    """Writes the block's SPEF without the nets that reach its ports, which
    the joined top carries."""
    outer = {id(net) for net in port_nets(block).values()}
    with open(out, "w") as handle:
        handle.writelines(block.header)
        for net in block.nets:
            if id(net) not in outer:
                write_net(handle, net)
