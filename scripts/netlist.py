# -----------------------------------------------------------------------------
# netlist.py  Reader for flat structural Verilog netlists
# -----------------------------------------------------------------------------
import re

from check import CheckError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|,|\{|\}|\(|\)|\.|=")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # port name: (direction, list of bit names, MSB first)
        self.buses = {}        # bus name: list of bit names, MSB first
        self.instances = {}    # instance name: (master, {pin: list of nets})
        self.aliases = []      # (left net, right net) from assign statements


def bits(name, range_tokens):
    if not range_tokens:
        return [name]
    msb, lsb = int(range_tokens[0]), int(range_tokens[1])
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_name(token):
    return token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, tokens, module, path):
        self.tokens = tokens
        self.position = 0
        self.module = module
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"unparsed netlist text in {self.path}, module {self.module.name}: "
                             f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def expression(self):
        """Returns the bits of a net expression, MSB first."""
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression()
                if self.take() == "}":
                    return result
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
        name = strip_name(token)
        if self.peek() == "[":
            self.take("[")
            first = self.take()
            if self.peek() == ":":
                self.take(":")
                second = self.take()
                self.take("]")
                return bits(name, [first, second])
            self.take("]")
            return [f"{name}[{first}]"]
        return self.module.buses.get(name, [name])


def read(paths):
    """Returns {module name: Module} from every file."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"`[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", text, flags=re.S):
            module = Module(strip_name(match.group(1)))
            statements = match.group(2).split(";")[1:]
            for statement in statements:
                parse_statement(module, TOKEN.findall(statement), path)
            modules[module.name] = module
    if not modules:
        raise CheckError(f"no module found in {' '.join(paths)}")
    return modules


def parse_statement(module, tokens, path):
    if not tokens:
        return
    reader = Reader(tokens, module, path)
    keyword = tokens[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
        reader.take()
        range_tokens = []
        if reader.peek() == "[":
            reader.take("[")
            range_tokens = [reader.take(), None]
            reader.take(":")
            range_tokens[1] = reader.take()
            reader.take("]")
        while reader.peek() is not None:
            name = strip_name(reader.take())
            names = bits(name, range_tokens)
            if range_tokens:
                module.buses[name] = names
            if keyword in ("input", "output", "inout"):
                module.ports[name] = (keyword, names)
            if reader.peek() == ",":
                reader.take(",")
        return
    if keyword == "assign":
        reader.take()
        left = reader.expression()
        reader.take("=")
        right = reader.expression()
        if len(left) != len(right):
            raise CheckError(f"assign of unequal widths in {path}: {' '.join(tokens)}")
        module.aliases += list(zip(left, right))
        return
    master = strip_name(reader.take())
    instance = strip_name(reader.take())
    pins = {}
    reader.take("(")
    while reader.peek() == ".":
        reader.take(".")
        pin = strip_name(reader.take())
        reader.take("(")
        pins[pin] = [] if reader.peek() == ")" else reader.expression()
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    if reader.peek() is not None:
        raise CheckError(f"unparsed netlist text in {path}: {' '.join(tokens[:12])}")
    module.instances[instance] = (master, pins)
