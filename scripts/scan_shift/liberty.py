import glob
import gzip
import os
import re


class LibertyError(Exception):
    pass


# LIBRARY FILES
# The flow's slow corner, every Vt. Cell functions are the same at every corner.
FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
VTS = ("RVT", "LVT", "SLVT")


def library_files(directory=None):
    if directory is None:
        directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in VTS:
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise LibertyError(f"no {family} {vt} slow-corner library in {directory}")
            files.append(found[0])
    return files


def _read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# GROUPS
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def _parse_group(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1                               # (
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group_body(group):
        nonlocal position
        position += 1                               # {
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = tokens[position].strip('"')
                position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group.attributes[name] = value
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    child = Group(name, values)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, values)
            else:
                raise LibertyError(f"unexpected '{tokens[position]}' after '{name}'")
        position += 1

    name = tokens[0]
    position = 1
    group = Group(name, arguments())
    group_body(group)
    return group


def _cell_blocks(text, wanted):
    """Yields (name, text) of the cell groups named in wanted."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    yield name, text[match.start():index + 1]
                    break
        else:
            raise LibertyError(f"cell {name} is not closed")


def read_cells(names, files=None):
    """Returns the parsed cell groups for names, from the first file that has each."""
    wanted = set(names)
    cells = {}
    for path in files or library_files():
        if not wanted - set(cells):
            break
        for name, block in _cell_blocks(_read_text(path), wanted - set(cells)):
            cells[name] = _parse_group(block)
    return cells


# FUNCTIONS
# Inversion binds first, then XOR, then AND (*, & or a space), then OR (+ or |).
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")


def _ends_operand(token):
    return token in (")", "'") or token[0].isalnum() or token[0] == "_"


def _starts_operand(token):
    return token in ("(", "!") or token[0].isalnum() or token[0] == "_"


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"cannot read function '{text}'")
        token = match.group(1)
        # Two operands side by side are an AND.
        if tokens and _ends_operand(tokens[-1]) and _starts_operand(token):
            tokens.append("*")
        tokens.append(token)
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    at = 0

    def peek():
        return tokens[at]

    def take():
        nonlocal at
        at += 1
        return tokens[at - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and (token[0].isalpha() or token[0] == "_"):
            node = ("var", token)
        else:
            raise LibertyError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if peek() is not None:
        raise LibertyError(f"cannot read function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def to_verilog(tree):
    kind = tree[0]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "var":
        return tree[1]
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


# CELL VIEWS
class Cell:
    """Pins, directions and behaviour of one cell, as the library gives them."""

    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = []
        self.outputs = []
        self.functions = {}                     # output pin -> tree over inputs and state
        self.storage = None                     # ("ff" | "latch" | "table", details)
        for pin in group.find("pin"):
            direction = pin.attributes.get("direction")
            name = pin.arguments[0]
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
                function = pin.attributes.get("function") or pin.attributes.get("state_function")
                if function is None:
                    raise LibertyError(f"{self.name}: output {name} has no function")
                self.functions[name] = parse_function(function)
            elif direction != "internal":
                raise LibertyError(f"{self.name}: pin {name} is {direction}")
        if group.find("bus") or group.find("bundle"):
            raise LibertyError(f"{self.name}: buses are not modelled")
        flops, latches, tables = group.find("ff"), group.find("latch"), group.find("statetable")
        if len(flops) + len(latches) + len(tables) > 1:
            raise LibertyError(f"{self.name}: more than one storage group")
        if flops:
            self.storage = ("ff", self._storage_group(flops[0], ("clocked_on", "next_state")))
        elif latches:
            self.storage = ("latch", self._storage_group(latches[0], ("enable", "data_in")))
        elif tables:
            self.storage = ("table", self._statetable(tables[0]))

    def _storage_group(self, group, required):
        details = {"state": group.arguments[0], "inverse": group.arguments[1]}
        for key in ("clear", "preset"):
            if key in group.attributes:
                raise LibertyError(f"{self.name}: {key} is not modelled")
        for key in required:
            if key not in group.attributes:
                raise LibertyError(f"{self.name}: {group.kind} has no {key}")
            details[key] = parse_function(group.attributes[key])
        return details

    def _statetable(self, group):
        inputs = group.arguments[0].split()
        states = group.arguments[1].split()
        if len(states) != 1:
            raise LibertyError(f"{self.name}: statetable with {len(states)} states")
        rows = []
        for row in group.attributes["table"].split(","):
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(inputs):
                raise LibertyError(f"{self.name}: cannot read statetable row '{row.strip()}'")
            levels, current, following = fields
            if current != ["-"] or following[0] not in ("L", "H", "N") or any(level not in "LH-" for level in levels):
                raise LibertyError(f"{self.name}: statetable row '{row.strip()}' is not modelled")
            rows.append((levels, following[0]))
        return {"state": states[0], "inputs": inputs, "rows": rows}


def cells(names, files=None):
    groups = read_cells(names, files)
    return {name: Cell(group) for name, group in groups.items()}
