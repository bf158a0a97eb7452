import gzip
import re
from collections import defaultdict, deque


class LayoutError(Exception):
    pass


BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_MASTER = re.compile(r"^ICG")
NON_INVERTING = re.compile(r"^(BUF|HB)")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def unescape(name):
    return name.replace("\\", "")


# LEF MASTERS
class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.pins = {}

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    @property
    def kind(self):
        if self.block:
            return "macro"
        if not self.pins:
            return "physical"
        if GATE_MASTER.match(self.name):
            return "gate"
        if "CLK" in self.pins:
            return "register"
        if BUFFER_MASTER.match(self.name) and len(self.inputs()) == 1 and len(self.outputs()) == 1:
            return "buffer"
        return "logic"


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open_text(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK" and pin is None:
                    master.block = True
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins[pin] = None
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    del master.pins[pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise LayoutError("no MACRO found in the LEF files")
    return masters


# DEF CONNECTIVITY
class Layout:
    def __init__(self):
        self.components = {}
        self.ports = {}                         # port -> direction
        self.nets = {}                          # net -> [(component or None, pin)]
        self.pin_net = {}                       # (component, pin) -> net
        self.port_net = {}


def read_def(path):
    layout = Layout()
    section = None
    net = None
    collecting = False
    port = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise LayoutError(f"{path}:{number}: component without a master")
                    layout.components[unescape(words[1])] = words[2]
            elif section == "PINS":
                if words[0] == "-":
                    port = unescape(words[1])
                    layout.ports[port] = None
                for index, word in enumerate(words[:-1]):
                    if word == "DIRECTION" and port is not None:
                        layout.ports[port] = words[index + 1]
                    elif word == "NET" and port is not None:
                        layout.port_net[port] = unescape(words[index + 1])
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    layout.nets[net] = []
                    collecting = True
                    words = words[2:]
                if not collecting:
                    continue
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        collecting = False
                        break
                    if word == "(":
                        if index + 3 >= len(words) or words[index + 3] != ")":
                            raise LayoutError(f"{path}:{number}: cannot read the pins of net {net}")
                        owner, pin = unescape(words[index + 1]), unescape(words[index + 2])
                        if owner == "PIN":
                            layout.nets[net].append((None, pin))
                            layout.port_net[pin] = net
                        else:
                            layout.nets[net].append((owner, pin))
                            layout.pin_net[(owner, pin)] = net
                        index += 4
                        continue
                    index += 1
    if not layout.components:
        raise LayoutError(f"{path}: no COMPONENTS section")
    if not layout.nets:
        raise LayoutError(f"{path}: no NETS section")
    return layout


# CLOCK TRACE
class ClockTrace:
    def __init__(self):
        self.tree = {}                          # buffer or gate -> root
        self.level = {}                         # buffer or gate -> cells from the root, itself included
        self.sinks = {}                         # register -> (root, gated)
        self.sink_level = {}                    # register -> level of the cell driving its clock
        self.macro_clocks = defaultdict(dict)   # macro -> {pin: (root, gated)}
        self.other_loads = []                   # (component, pin, root)
        self.crossed = []                       # components reached from two roots


def master_of(layout, masters, component):
    name = layout.components.get(component)
    if name is None:
        raise LayoutError(f"component {component} is on a net but not among the components")
    master = masters.get(name)
    if master is None:
        raise LayoutError(f"master {name} of {component} is in no LEF file")
    return master


def trace_clocks(layout, masters, roots):
    trace = ClockTrace()
    queue = deque()
    for root in roots:
        if root not in layout.ports:
            raise LayoutError(f"clock root {root} is not a port of the layout")
        net = layout.port_net.get(root)
        if net is None or net not in layout.nets:
            raise LayoutError(f"clock root {root} has no net")
        queue.append((net, root, False, 0))
    seen_nets = set()
    while queue:
        net, root, gated, depth = queue.popleft()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for component, pin in layout.nets[net]:
            if component is None:
                continue
            master = master_of(layout, masters, component)
            if master.pins.get(pin) == "OUTPUT":
                continue
            kind = master.kind
            if kind == "buffer" or (kind == "gate" and pin == "CLK"):
                earlier = trace.tree.get(component)
                if earlier is not None and earlier != root:
                    trace.crossed.append(component)
                    continue
                trace.tree[component] = root
                trace.level[component] = depth + 1
                for output in master.outputs():
                    following = layout.pin_net.get((component, output))
                    if following is not None:
                        queue.append((following, root, gated or kind == "gate", depth + 1))
            elif kind == "macro":
                trace.macro_clocks[component][pin] = (root, gated)
            elif kind == "register" and pin == "CLK":
                earlier = trace.sinks.get(component)
                if earlier is not None and earlier[0] != root:
                    trace.crossed.append(component)
                    continue
                trace.sinks[component] = (root, gated)
                trace.sink_level[component] = depth
            else:
                trace.other_loads.append((component, pin, root))
    return trace


# DRIVERS AND LOADS
def drivers(layout, masters):
    driver = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if component is None:
                if layout.ports.get(pin) == "INPUT":
                    driver[net] = None
                continue
            if masters[layout.components[component]].pins.get(pin) == "OUTPUT":
                driver[net] = component
    return driver


def macro_pin_roots(trace, macro, pin):
    clocks = trace.macro_clocks[macro]
    if len(clocks) == 1:
        return {root for root, _ in clocks.values()}
    # Two-port macros: a pin goes with the clock of its port (wdata_in with wclk, raddr_in with rclk).
    matching = {root for clock, (root, _) in clocks.items() if clock[0] == pin[0]}
    return matching or {root for root, _ in clocks.values()}


def fan_in_domains(layout, masters, trace, combinational):
    """Roots whose registers or macros each combinational cell feeds, walking back from their inputs."""
    driver = drivers(layout, masters)
    starts = defaultdict(list)
    clocked = [(register, root) for register, (root, _) in trace.sinks.items()]
    # The enable of a clock gate is sampled by its latch, so it counts as a register input.
    clocked += [(gate, root) for gate, root in trace.tree.items() if masters[layout.components[gate]].kind == "gate"]
    for component, root in clocked:
        for pin in masters[layout.components[component]].inputs():
            if pin != "CLK":
                starts[root].append((component, pin))
    for macro, clocks in trace.macro_clocks.items():
        for pin in masters[layout.components[macro]].inputs():
            if pin not in clocks:
                for root in macro_pin_roots(trace, macro, pin):
                    starts[root].append((macro, pin))

    reached = defaultdict(set)
    for root, pins in sorted(starts.items()):
        queue = deque(pins)
        visited = set()
        while queue:
            component, pin = queue.popleft()
            source = driver.get(layout.pin_net.get((component, pin)))
            if source is None or source in visited or source not in combinational:
                continue
            visited.add(source)
            reached[source].add(root)
            queue.extend((source, source_pin) for source_pin in masters[layout.components[source]].inputs())
    return reached


def reaches_macro_input(layout, masters, start, inverters=False):
    """Masters of the macros whose inputs the output of start reaches through buffers (and inverters)."""
    queue = deque([start])
    visited = {start}
    reached = set()
    while queue:
        component = queue.popleft()
        master = masters[layout.components[component]]
        for output in master.outputs():
            net = layout.pin_net.get((component, output))
            if net is None:
                continue
            for load, pin in layout.nets[net]:
                if load is None or load in visited:
                    continue
                load_master = masters[layout.components[load]]
                if load_master.pins.get(pin) == "OUTPUT":
                    continue
                if load_master.kind == "macro":
                    reached.add(load_master.name)
                if load_master.kind == "buffer" and (inverters or NON_INVERTING.match(load_master.name)):
                    visited.add(load)
                    queue.append(load)
    return reached


def buffer_roots(layout, masters, buffers):
    """The net at the root of each buffer's tree, where a cell other than these buffers or a port drives."""
    driver = drivers(layout, masters)
    roots = {}
    for start in buffers:
        chain = []
        component = start
        while True:
            if component in roots:
                found = roots[component]
                break
            if component in chain:
                raise LayoutError(f"buffers {component} and {chain[0]} drive each other in a loop")
            chain.append(component)
            master = master_of(layout, masters, component)
            inputs = master.inputs()
            if len(inputs) != 1:
                raise LayoutError(f"{component} ({master.name}) is not a buffer with one input")
            net = layout.pin_net.get((component, inputs[0]))
            if net is None:
                raise LayoutError(f"the input of {component} is on no net")
            if net not in driver:
                raise LayoutError(f"net {net} at the input of {component} has no driver")
            source = driver[net]
            if source is None or source not in buffers:
                found = (net, source)
                break
            component = source
        for component in chain:
            roots[component] = found
    return roots
