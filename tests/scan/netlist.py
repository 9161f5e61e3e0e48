import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
SKIPPED = {"wire", "supply0", "supply1", "tri", "reg", "parameter", "localparam"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(?<!\\)//[^\n]*", " ", text)


def net_name(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if PLAIN.match(name) else token
    return token


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(net_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise NetlistError(f"netlist: {module.name} declares its ports in the header, which is not read")
                if token != ",":
                    module.ports.append(net_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in SKIPPED:
                while self.take() != ";":
                    pass
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, direction):
        width = None
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = net_name(self.take())
            module.direction[name] = direction
            if width is not None:
                module.width[name] = width
            if name not in module.ports:
                module.ports.append(name)
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        instance = Instance(net_name(master), self.take().lstrip("\\"))
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = net_name(self.take())
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            digits = value.lstrip("sS")[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["const_x"] * int(size or 32)
            number = int(digits, base)
            width = int(size or 32)
            return [f"const_{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = net_name(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read_modules(path):
    return Parser(read_text(path)).modules()


LIBERTY = re.compile(r'^\s*(cell|pin|pg_pin|bus|bundle)\s*\(\s*"?([^")\s]+)"?\s*\)'
                     r'|^\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', re.M)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for match in LIBERTY.finditer(read_text(path)):
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {})
                pin = None
            elif group == "pin" and cell is not None:
                pin = cell.setdefault(name, {})
            elif group:
                pin = None
            elif pin is not None:
                pin[attribute] = value.strip()
    return cells


def buffer_kind(pins):
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = re.sub(r"[\s()]", "", pins[outputs[0]].get("function", ""))
    if function == inputs[0]:
        return inputs[0], outputs[0], 0
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return inputs[0], outputs[0], 1
    return None
