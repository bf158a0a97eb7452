import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<integer>\d+)
  | (?P<symbol>[()\[\]{},.:;=#])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}                          # pin name -> list of nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                         # port name -> (direction, width or None)
        self.instances = {}
        self.assigns = []                       # (left net, right net)

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, width) in self.ports.items():
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        return bits


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _tokens(text):
    position = 0
    length = len(text)
    while position < length:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value
        position = match.end()


class _Reader:
    def __init__(self, text):
        self.tokens = list(_tokens(_strip_comments(text)))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise NetlistError("netlist ends early")
        token = self.tokens[self.at]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' (token {self.at})")
        self.at += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind not in ("word", "escaped"):
            raise NetlistError(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "integer":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    # EXPRESSIONS
    # Connections are a net, a bit of a bus, a constant or a concatenation of these.
    def net(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            nets = []
            while True:
                nets.extend(self.net())
                if self.take()[1] == "}":
                    return nets
        if kind == "number":
            self.take()
            return _constant_bits(value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            if self.peek()[1] == ":":
                self.take()
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]


def _width(number):
    return int(number.split("'")[0])


def _constant_bits(number):
    width = _width(number)
    base_letter = number.split("'")[1].lstrip("sS")[0].lower()
    digits = number.split("'")[1].lstrip("sS")[1:].replace("_", "")
    if base_letter != "b":
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base_letter])
        digits = format(value, f"0{width}b")
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def read(path, top=None):
    """Reads a netlist and returns its modules by name, or the one named top."""
    with open(path) as handle:
        reader = _Reader(handle.read())
    modules = {}
    while reader.peek()[0] is not None:
        kind, value = reader.take()
        if value != "module":
            raise NetlistError(f"expected 'module', found '{value}'")
        module = _read_module(reader)
        modules[module.name] = module
    if top is None:
        return modules
    if top not in modules:
        raise NetlistError(f"no module {top} in {path}")
    return modules[top]


def _read_module(reader):
    module = Module(reader.name())
    if reader.peek()[1] == "(":
        reader.take()
        while reader.take()[1] != ")":
            pass
    reader.take(";")
    while True:
        kind, value = reader.peek()
        if value == "endmodule":
            reader.take()
            return module
        if value in ("input", "output", "inout"):
            reader.take()
            width = None
            if reader.peek()[1] == "[":
                reader.take()
                high = reader.integer()
                reader.take(":")
                low = reader.integer()
                reader.take("]")
                width = (high, low)
            while True:
                module.ports[reader.name()] = (value, width)
                if reader.take()[1] == ";":
                    break
        elif value in ("wire", "supply0", "supply1", "tri"):
            reader.skip_statement()
        elif value == "assign":
            reader.take()
            left = reader.net()
            reader.take("=")
            right = reader.net()
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        elif kind in ("word", "escaped"):
            cell = reader.name()
            if reader.peek()[1] == "#":
                raise NetlistError(f"parameters on instance of {cell} are not read")
            instance = Instance(cell, reader.name())
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.name()
                reader.take("(")
                nets = [] if reader.peek()[1] == ")" else reader.net()
                reader.take(")")
                instance.pins[pin] = nets
                if reader.peek()[1] == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            if instance.name in module.instances:
                raise NetlistError(f"instance {instance.name} appears twice")
            module.instances[instance.name] = instance
        else:
            raise NetlistError(f"unexpected '{value}' in module {module.name}")
