# Flat gate-level Verilog reader (yosys or OpenROAD write_verilog)
import re

TOKEN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<attribute>\(\*.*?\*\))
  |(?P<escaped>\\\S+)
  |(?P<number>\d+\s*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<symbol>[()\[\]{},;.:=\#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire")

# a net bit is (name, index), with index None for a scalar
CONSTANT = ("'const", None)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.nets = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.nets or self.nets[name][1] is None:
            return [(name, None)]
        _, msb, lsb = self.nets[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                self.fail_at(position, "unreadable text")
            kind = match.lastgroup
            if kind not in ("space", "comment", "attribute"):
                value = match.group()
                if kind == "escaped":
                    value = value[1:]
                self.tokens.append((kind, value, position))
            position = match.end()
        self.index = 0

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        start = self.text.rfind("\n", 0, position) + 1
        end = self.text.find("\n", position)
        raise NetlistError(f"unparsed line {line} ({message}): {self.text[start:end if end >= 0 else None].strip()[:120]}")

    def peek(self):
        if self.index >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.index]

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail_at(token[2], f"expected {value or kind}")
        self.index += 1
        return token

    def identifier(self):
        token = self.peek()
        if token[0] not in ("name", "escaped"):
            self.fail_at(token[2], "expected a name")
        self.index += 1
        return token[1]

    def integer(self):
        return int(self.take(kind="number")[1])

    def expression(self, module):
        token = self.peek()
        if token[1] == "{" and token[0] == "symbol":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "number":
            self.index += 1
            size = token[1].split("'")[0].strip() if "'" in token[1] else "32"
            return [CONSTANT] * int(size)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take("endmodule")
                return module
            if token[1] in DECLARATIONS:
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail_at(token[2], "unknown statement")

    def declaration(self, module):
        direction = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
        while True:
            name = self.identifier()
            known = module.nets.get(name)
            if known is None or known[0] == "wire":
                module.nets[name] = (direction, msb, lsb)
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        right = ([CONSTANT] * len(left) + right)[-len(left):]
        module.assigns.append((left, right))

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.fail_at(self.peek()[2], "parameters on an instance")
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))


def read(path):
    """Modules of a flat netlist, and the name of its top (the module that no other instantiates)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    parser = Parser(text)
    modules = {}
    while parser.peek()[0] != "end":
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"{path} has {len(tops)} top modules")
    return modules, tops[0]
