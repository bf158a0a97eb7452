import re

import liberty

BITS = 8
TIE_NAME = re.compile(r"^u_config[./]u_revision[./]g_bit\\?\[(\d+)\\?\][./]u_(high|low)$")


class Tie:
    def __init__(self, bit, instance, pin, value, net):
        self.bit = bit
        self.instance = instance
        self.pin = pin
        self.value = value                      # the constant that the cell drives
        self.net = net
        self.readers = []                       # (instance name, pin)


class Bit:
    def __init__(self, index):
        self.index = index
        self.ties = []
        self.used = None
        self.problem = None


def macro_inputs(paths):
    """Input pin names of each macro model, from its port declarations."""
    inputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, flags=re.S | re.M):
            names = re.findall(r"\binput\s+(?:logic|wire)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2))
            inputs[match.group(1)] = set(names)
    return inputs


def _aliases(module):
    aliases = {}
    for left, right in module.assigns:
        aliases[left] = right
    return aliases


def _resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def _readers(module, cells, macros, aliases):
    """Input pins of every net, after assigns."""
    readers = {}
    for instance in module.instances.values():
        cell = cells.get(instance.cell)
        if cell is not None:
            inputs = set(cell.inputs)
        else:
            inputs = macros.get(instance.cell, set())
        for pin, nets in instance.pins.items():
            if pin not in inputs:
                continue
            for net in nets:
                if not net.startswith("1'b"):
                    readers.setdefault(_resolve(aliases, net), []).append((instance.name, pin))
    return readers


def find(module, cells, macros):
    """Returns one Bit per version bit, each with its ties and the one that logic reads."""
    bits = [Bit(index) for index in range(BITS)]
    aliases = _aliases(module)
    readers = _readers(module, cells, macros, aliases)

    # TIE CELLS
    for instance in module.instances.values():
        match = TIE_NAME.match(instance.name)
        if not match:
            continue
        index = int(match.group(1))
        if index >= BITS:
            raise liberty.LibertyError(f"{instance.name} is beyond bit {BITS - 1}")
        cell = cells.get(instance.cell)
        if cell is None or cell.inputs or len(cell.outputs) != 1:
            raise liberty.LibertyError(f"{instance.name} is a {instance.cell}, not a tie cell")
        pin = cell.outputs[0]
        tree = cell.functions[pin]
        if liberty.variables(tree) or cell.storage:
            raise liberty.LibertyError(f"{instance.name} ({instance.cell}) drives no constant")
        nets = instance.pins.get(pin) or []
        net = _resolve(aliases, nets[0]) if len(nets) == 1 else None
        tie = Tie(index, instance.name, pin, liberty.evaluate(tree, {}), net)
        if net is not None:
            tie.readers = readers.get(net, [])
        bits[index].ties.append(tie)

    # USED TIE OF EACH BIT
    for bit in bits:
        driving = [tie for tie in bit.ties if tie.readers]
        if not bit.ties:
            bit.problem = "no tie cell in the netlist"
        elif not driving:
            names = ", ".join(f"{tie.instance} drives {tie.net or 'no net'}" for tie in bit.ties)
            bit.problem = f"no tie cell drives logic ({names}, without readers)"
        elif len(driving) > 1:
            bit.problem = f"{len(driving)} tie cells drive logic"
        else:
            bit.used = driving[0]
    return bits


def connection(text, instance, pin):
    """Span of an instance statement in the netlist text and the text of one pin's connection."""
    name = re.escape(instance).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    header = re.compile(rf"^\s*\w+\s+\\?{name}\s*\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise liberty.LibertyError(f"instance {instance} appears {len(matches)} times in the text")
    start = matches[0].start()
    end = text.index(";", matches[0].end())
    body = text[matches[0].end():end]
    pins = re.findall(rf"\.{re.escape(pin)}\s*\(\s*(.*?)\s*\)\s*[,)]", body, flags=re.S)
    if len(pins) != 1:
        raise liberty.LibertyError(f"{instance} has {len(pins)} connections of pin {pin}")
    expression = pins[0]
    if expression.startswith("\\") and not expression.endswith(" "):
        expression += " "
    return (start, end + 1), expression
