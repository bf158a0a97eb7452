import liberty

SCAN_ENABLE_PIN = "SE"
SCAN_DATA_PIN = "SI"
FIRST_SYNCHRONIZER_STAGE = "stage_first"


class Chain:
    def __init__(self, index):
        self.index = index
        self.start = None                       # port bit that the chain reaches, or None
        self.flops = []                         # from scan_in to scan_out
        self.latches = []
        self.inversions = 0
        self.problems = []

    @property
    def length(self):
        return len(self.flops)

    @property
    def parity(self):
        return self.inversions % 2


class Design:
    """Drivers and cell views of a flat netlist, for tracing back from a net."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.inputs = set(module.port_bits("input"))
        self.aliases = {}
        for left, right in module.assigns:
            self.aliases[left] = right
        self.drivers = {}
        for instance in module.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin in cell.outputs:
                nets = instance.pins.get(pin)
                if nets and len(nets) == 1:
                    self.drivers[self.resolve(nets[0])] = (instance, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise liberty.LibertyError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def net_of(self, instance, pin):
        nets = instance.pins.get(pin)
        if not nets:
            return None
        return self.resolve(nets[0])

    def is_flop(self, instance):
        cell = self.cells.get(instance.cell)
        return cell is not None and cell.storage is not None and cell.storage[0] == "ff"

    def single_input(self, instance, pin):
        """Input pin and inversion of a one-input function such as a buffer or inverter."""
        cell = self.cells[instance.cell]
        if cell.storage is not None:
            return None
        tree = cell.functions[pin]
        names = liberty.variables(tree)
        if len(names) != 1:
            return None
        (name,) = names
        low, high = (liberty.evaluate(tree, {name: value}) for value in (0, 1))
        if low == high:
            return None
        return name, low

    def back_through_buffers(self, net, limit=64):
        """Follows a net back through one-input cells; returns the net reached and the inversions."""
        inversions = 0
        for _ in range(limit):
            net = self.resolve(net)
            driver = self.drivers.get(net)
            if driver is None:
                return net, inversions, None
            instance, pin = driver
            through = self.single_input(instance, pin)
            if through is None:
                return net, inversions, driver
            name, inverted = through
            inversions += inverted
            net = self.net_of(instance, name)
            if net is None:
                return None, inversions, driver
        return net, inversions, None


# STORAGE TRANSFER
def scan_transfer(cell, pin):
    """Inversion from SI to the output pin of a scan flop with SE at 1, or None if SI does not reach it."""
    details = cell.storage[1]
    state, inverse = details["state"], details["inverse"]
    outputs = []
    for value in (0, 1):
        for other in (0, 1):
            values = {name: other for name in cell.inputs}
            values[SCAN_ENABLE_PIN] = 1
            values[SCAN_DATA_PIN] = value
            stored = liberty.evaluate(details["next_state"], values)
            values.update({state: stored, inverse: 1 - stored})
            outputs.append(liberty.evaluate(cell.functions[pin], values))
    if outputs[0] != outputs[1] or outputs[2] != outputs[3] or outputs[0] == outputs[2]:
        return None
    return outputs[0]


def latch_transfer(cell, pin):
    """Input pin and inversion from a transparent latch's data input to its output."""
    details = cell.storage[1]
    names = liberty.variables(details["data_in"])
    if len(names) != 1:
        return None
    (name,) = names
    outputs = []
    for value in (0, 1):
        stored = liberty.evaluate(details["data_in"], {name: value})
        outputs.append(liberty.evaluate(cell.functions[pin], {details["state"]: stored, details["inverse"]: 1 - stored}))
    if outputs[0] == outputs[1]:
        return None
    return name, outputs[0]


# CHAINS
def trace(design, count):
    chains = []
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            net = design.resolve(net)
            if net in seen:
                chain.problems.append(f"loop at net {net}")
                break
            seen.add(net)
            if net in design.inputs:
                chain.start = net
                break
            if net.startswith("1'b"):
                chain.problems.append(f"tied to {net} before {_describe(chain)}")
                break
            driver = design.drivers.get(net)
            if driver is None:
                chain.problems.append(f"net {net} has no driver before {_describe(chain)}")
                break
            instance, pin = driver
            cell = design.cells[instance.cell]
            if cell.storage and cell.storage[0] == "ff":
                inverted = scan_transfer(cell, pin) if SCAN_DATA_PIN in cell.inputs else None
                if inverted is None:
                    chain.problems.append(f"flop {instance.name} ({instance.cell}) has no scan input on the path")
                    break
                chain.flops.append(instance)
                chain.inversions += inverted
                net = design.net_of(instance, SCAN_DATA_PIN)
            elif cell.storage and cell.storage[0] == "latch":
                through = latch_transfer(cell, pin)
                if through is None:
                    chain.problems.append(f"latch {instance.name} does not pass data")
                    break
                chain.latches.append(instance)
                chain.inversions += through[1]
                net = design.net_of(instance, through[0])
            else:
                through = design.single_input(instance, pin)
                if through is None:
                    chain.problems.append(f"path passes through {instance.name} ({instance.cell}) before {_describe(chain)}")
                    break
                chain.inversions += through[1]
                net = design.net_of(instance, through[0])
            if net is None:
                chain.problems.append(f"open input on {instance.name} ({instance.cell})")
                break
        chain.flops.reverse()
        chain.latches.reverse()
        expected = f"scan_in[{index}]"
        if chain.start is not None and chain.start != expected:
            chain.problems.append(f"starts at {chain.start}, not {expected}")
    return chains


def _describe(chain):
    if not chain.flops:
        return "the last flop"
    return f"flop {chain.flops[-1].name}, {len(chain.flops)} flops from scan_out"


def clock_port(design, instance, pin="CLK"):
    """Clock port that reaches a clock pin, back through buffers and clock gates."""
    net = design.net_of(instance, pin)
    for _ in range(64):
        if net is None:
            return None
        net, _, driver = design.back_through_buffers(net)
        if net in design.inputs:
            return net
        if driver is None:
            return None
        gate, gate_pin = driver
        cell = design.cells[gate.cell]
        if not (cell.storage and cell.storage[0] == "table"):
            return None
        inputs = liberty.variables(cell.functions[gate_pin]) & set(cell.inputs)
        if len(inputs) != 1:
            return None
        net = design.net_of(gate, inputs.pop())
    return None


def structure_problems(design, chains, lane_clock="lane_clk", core_clock="core_clk"):
    """Problems that concern all chains together: lost or shared flops, balance, ends, lockup and scan_en."""
    problems = []
    owner = {}
    for chain in chains:
        for flop in chain.flops:
            if flop.name in owner:
                problems.append(f"flop {flop.name} is in chains {owner[flop.name]} and {chain.index}")
            owner[flop.name] = chain.index
    flops = [instance for instance in design.module.instances.values() if design.is_flop(instance)]
    outside = [flop.name for flop in flops if flop.name not in owner]
    if outside:
        problems.append(f"{len(outside)} flops are in no chain, first {outside[:5]}")
    lengths = [chain.length for chain in chains if not chain.problems]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains are not balanced within one flop: {min(lengths)} to {max(lengths)}")

    # A chain must not end on the first stage of a synchronizer.
    for chain in chains:
        if chain.flops and FIRST_SYNCHRONIZER_STAGE in chain.flops[-1].name:
            problems.append(f"chain {chain.index} ends on {chain.flops[-1].name}")

    # Domains along each chain. A step from a lane flop to a core flop must pass a latch that
    # the lane clock opens while its flop holds.
    for chain in chains:
        if chain.problems:
            continue
        domains = [clock_port(design, flop) for flop in chain.flops]
        for flop, domain in zip(chain.flops, domains):
            if domain not in (lane_clock, core_clock):
                problems.append(f"chain {chain.index}: flop {flop.name} is clocked from {domain}")
        changes = [at for at in range(1, len(domains)) if domains[at] != domains[at - 1]]
        if len(changes) > 1 or (changes and (domains[0], domains[-1]) != (lane_clock, core_clock)):
            problems.append(f"chain {chain.index}: clock domains in the order {_runs(domains)}")
        latch_domains = [clock_port(design, latch) for latch in chain.latches]
        if changes and latch_domains != [lane_clock]:
            problems.append(f"chain {chain.index}: lane to core with latches on {latch_domains or 'none'}")
        if not changes and chain.latches:
            problems.append(f"chain {chain.index}: {len(chain.latches)} latches in one clock domain")
        if changes and chain.latches:
            before = _position_before(design, chain, chain.latches[0])
            if before != changes[0]:
                problems.append(f"chain {chain.index}: the lockup latch is not where the domains meet")

    # scan_en must reach every SE pin without inversion.
    reached = 0
    for instance in design.module.instances.values():
        cell = design.cells.get(instance.cell)
        if cell is None or SCAN_ENABLE_PIN not in cell.inputs:
            continue
        net = design.net_of(instance, SCAN_ENABLE_PIN)
        source, inversions, _ = design.back_through_buffers(net) if net else (None, 0, None)
        if source != "scan_en" or inversions % 2:
            problems.append(f"SE of {instance.name} comes from {source} with {inversions} inversions")
        else:
            reached += 1
    return problems, reached


def _position_before(design, chain, latch):
    """Number of chain flops ahead of a latch, found from the latch's data net."""
    cell = design.cells[latch.cell]
    data_pin, _ = latch_transfer(cell, cell.outputs[0])
    net, _, driver = design.back_through_buffers(design.net_of(latch, data_pin))
    if driver is None:
        return None
    names = [flop.name for flop in chain.flops]
    return names.index(driver[0].name) + 1 if driver[0].name in names else None


def _runs(domains):
    runs = []
    for domain in domains:
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
    return ", ".join(f"{count} {domain}" for domain, count in runs)
