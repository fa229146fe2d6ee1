# ===========================================================================
# netlist.py : structural Verilog reader for scan tracing
# ===========================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.loads = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bits(self, port):
        msb, lsb = self.widths.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read(paths):
    """Modules of structural Verilog files, as written by OpenROAD or Yosys."""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        statements = [[]]
        for token in TOKEN.findall(text):
            if token == ";":
                statements.append([])
            elif token == "endmodule":
                statements += [[token], []]
            else:
                statements[-1].append(token)
        module = None
        for statement in statements:
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "endmodule":
                module = None
            elif keyword == "module":
                module = Module(clean(statement[1]))
                modules[module.name] = module
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                declare(module, keyword, statement[1:])
            elif keyword == "assign":
                split = statement.index("=")
                left = expand(module, statement[1:split])
                right = expand(module, statement[split + 1:])
                for target, source in zip(left, right):
                    if module.net(target) != module.net(source):
                        module.alias[module.net(target)] = module.net(source)
            elif len(statement) > 2 and statement[2] == "(":
                instance = Instance(clean(keyword), clean(statement[1]))
                module.instances[instance.name] = instance
                connect(module, instance, statement[3:-1])
    for module in modules.values():
        index(module, modules)
    return modules


def declare(module, keyword, words):
    width = (None, None)
    if words and words[0] == "[":
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    for word in words:
        if word == ",":
            continue
        name = clean(word)
        if keyword != "wire":
            module.ports.append(name)
            module.directions[name] = keyword
        if width[0] is not None:
            module.widths[name] = width


def expand(module, words):
    """Bits of an expression, most significant first."""
    bits = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("{", "}", ","):
            position += 1
        elif "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search(r"[xzXZ]", digits) else 0
            bits += [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
            position += 1
        else:
            name = clean(word)
            if position + 1 < len(words) and words[position + 1] == "[":
                close = words.index("]", position)
                inside = words[position + 2:close]
                if ":" in inside:
                    msb, lsb = int(inside[0]), int(inside[2])
                    step = -1 if msb >= lsb else 1
                    bits += [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                else:
                    bits.append(f"{name}[{inside[0]}]")
                position = close + 1
            else:
                bits += module.port_bits(name) if name in module.widths else [name]
                position += 1
    return bits


def connect(module, instance, words):
    position = 0
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        depth = 0
        start = position + 2
        for scan in range(start, len(words)):
            if words[scan] == "(":
                depth += 1
            elif words[scan] == ")":
                depth -= 1
                if depth == 0:
                    break
        instance.pins[pin] = expand(module, words[start + 1:scan])
        position = scan + 1


def index(module, modules):
    """Net to (instance, pin bit) for every connection, bus pins split by bit.

    A cell that the netlists do not define, such as a macro, has its bus pins
    taken as PIN[msb] down to PIN[0].
    """
    for instance in module.instances.values():
        child = modules.get(instance.cell)
        for pin, bits in list(instance.pins.items()):
            if child:
                names = child.port_bits(pin)
            elif len(bits) > 1:
                names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
            else:
                names = [pin]
            if child and len(names) != len(bits):
                raise ValueError(f"{module.name}/{instance.name}: {pin} has {len(bits)} bits, {len(names)} declared")
            instance.pins[pin] = dict(zip(names, [module.net(bit) for bit in bits]))
            for name, bit in instance.pins[pin].items():
                module.loads.setdefault(bit, []).append((instance, name))
