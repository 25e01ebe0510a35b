import re

# ASAP7 output pins, for cells that have no module in the netlists read
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


# Spare cells (flow/spares.tcl) stand in the layout for late metal-only fixes and take
# part in no function. Checks of the function's flops and cells leave them out by name,
# and say how many they left out.
SPARE_PREFIX = "spare_"


def is_spare(instance):
    return clean(instance).startswith(SPARE_PREFIX)


class NetlistError(Exception):
    pass


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, bits)
        self.port_order = []
        self.vectors = {}       # name -> bits, ports and wires
        self.instances = {}     # name -> (cell, {pin: [net bits]})
        self.aliases = []

    def bits_of(self, name):
        if name in self.vectors:
            return self.vectors[name]
        return [name]


def vector_bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(clean(self.take()))
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(clean(token))
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, clean(token))

    def declaration(self, module, kind):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = clean(self.take())
            bits = vector_bits(name, msb, lsb) if msb is not None else [name]
            if msb is not None:
                module.vectors[name] = bits
            if kind != "wire":
                module.ports[name] = (kind, bits)
            if self.take() == ";":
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
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
            return [f"1'b{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        name = clean(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return vector_bits(name, msb, lsb)
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits_of(name)

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on instance of {cell}")
        name = clean(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = clean(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


class Design:
    """One module of a flat netlist with its connectivity, pin by pin."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.net = find
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and not self.is_bus(cell, pin) else f"{pin}[{width - 1 - offset}]"
                    table = self.drivers if self.is_output(cell, pin) else self.loads
                    table.setdefault(find(bit), []).append((name, pin_bit))

    def is_bus(self, cell, pin):
        definition = self.library.get(cell)
        return definition is not None and len(definition.ports.get(pin, ("", [pin]))[1]) > 1

    def is_output(self, cell, pin):
        definition = self.library.get(cell)
        if definition is not None and pin in definition.ports:
            return definition.ports[pin][0] == "output"
        return pin in CELL_OUTPUTS

    def pin_net(self, instance, pin_bit):
        cell, pins = self.module.instances[instance]
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin_bit)
        if pin_bit in pins:
            bits = pins[pin_bit]
            return self.net(bits[0]) if len(bits) == 1 else None
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            index = int(match.group(2))
            return self.net(bits[len(bits) - 1 - index]) if index < len(bits) else None
        return None

    def port_bits(self, direction):
        return [bit for name in self.module.port_order
                for kind, bits in [self.module.ports[name]] if kind == direction for bit in bits]


def read(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        found = Parser(text).modules()
        if not found:
            raise NetlistError(f"{path}: no module")
        modules.update(found)
    return modules


def design(paths, top):
    modules = read(paths)
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(paths)}")
    return Design(modules[top], modules), modules


def kind_of(cell):
    if cell.startswith("SDF"):
        return "scan flop"
    if cell.startswith(("DFF", "DHL", "DLL")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith(PHYSICAL_CELLS):
        return "physical"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    return "logic"
