#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tkinter
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SETTINGS, Layout, Report, bounding_box, number, read_settings, read_sizes  # noqa: E402

FINAL_DEF = "build/flow/final.def"
GENERATOR = "tests/cases/spares/make_spares.py"
SELF_TEST_DIR = "build/selftest/spares"

MACROS = {"fakeregfile_128x64", "fakeram_256x64"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINVDC|HB)")      # buffers and inverters of a clock tree
CLOCK_GATE = re.compile(r"^ICGx")
DOMAINS = ("core_clk", "lane_clk")
# Cells that reach no register take the domain of the output port that they reach. Every scan
# chain ends on core flops, behind its lockup latch.
PORT_DOMAINS = [(re.compile(r"^(set_|cfg_|scan_out)"), {"core_clk"})]
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}


def plain(name):
    """Drops DEF escapes, so g_bank\\[0\\] and g_bank[0] are one name."""
    return re.sub(r"\\(.)", r"\1", name)


# SETTINGS
def spare_plan(settings):
    tcl = tkinter.Tcl()
    pairs = tcl.splitlist(settings["spare_kinds"])
    vt = settings["spare_vt"]
    kinds = {pairs[index]: f"{pairs[index + 1]}_ASAP7_75t_{vt}" for index in range(0, len(pairs), 2)}
    clusters = []
    for entry in tcl.splitlist(settings["spare_clusters"]):
        name, domains, x, y = tcl.splitlist(entry)
        clusters.append((name, tuple(tcl.splitlist(domains)), float(x), float(y)))
    flop = f"{settings['spare_flop_master']}_ASAP7_75t_{vt}"
    tie = f"{settings['spare_tie_master']}_ASAP7_75t_{vt}"
    return kinds, clusters, flop, tie


def expected_cells(kinds, clusters, flop, tie):
    """{spare name: (cluster, role, master)}, role being a kind, 'tie' or a flop's domain."""
    cells = {}
    for name, domains, _, _ in clusters:
        for kind, master in kinds.items():
            cells[f"spare_{name}_{kind}"] = (name, kind, master)
        cells[f"spare_{name}_tie"] = (name, "tie", tie)
        for domain in domains:
            cells[f"spare_{name}_flop_{domain.split('_')[0]}"] = (name, domain, flop)
    return cells


def read_used(path):
    """Spare names of a used list, one a line, with # comments."""
    names = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            entry = line.split("#", 1)[0].strip()
            if not entry:
                continue
            if len(entry.split()) != 1:
                raise ValueError(f"{path}:{line_number}: one instance name a line, not '{entry}'")
            names.append(plain(entry))
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise ValueError(f"{path}: {', '.join(repeated)} listed more than once")
    return names


# LIBRARIES
def read_lef_pins(paths):
    """{master: {pin: (direction, use)}} from the cell and macro LEF files."""
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                    masters[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    masters[macro][pin] = ["INPUT", "SIGNAL"]
                elif macro and pin and words[0] == "DIRECTION":
                    masters[macro][pin][0] = words[1]
                elif macro and pin and words[0] == "USE":
                    masters[macro][pin][1] = words[1]
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return masters


def read_sram_sides(paths):
    """{macro: {input pin or bus: related clock pin}} from the Liberty models of the SRAMs."""
    sides = {}
    for path in paths:
        cell = os.path.basename(path)[:-len(".lib")]
        related = {}
        depth = 0
        group = None
        with open(path) as liberty:
            for line in liberty:
                opened = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if opened and depth == 2:
                    group = [opened.group(2), None, None]
                if group:
                    direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
                    clock = re.match(r"\s*related_pin\s*:\s*\"?(\w+)\"?", line)
                    if direction:
                        group[1] = direction.group(1)
                    if clock:
                        group[2] = clock.group(1)
                depth += line.count("{") - line.count("}")
                if group and depth == 2:
                    if group[1] == "input" and group[2]:
                        related[group[0]] = group[2]
                    group = None
        if not related:
            raise ValueError(f"{path}: no input is timed against a clock pin")
        sides[cell] = related
    return sides


# LAYOUT
class Netlist:
    def __init__(self, path, pins):
        text = open(path).read()
        self.layout = Layout(path)
        for section, found in (("COMPONENTS", self.layout.components), ("NETS", self.layout.nets)):
            header = re.search(rf"^{section} (\d+) ;", text, re.M)
            if not header or int(header.group(1)) != len(found):
                raise ValueError(f"{path}: {section} says {header.group(1) if header else 'nothing'}, {len(found)} read")
        self.components = self.layout.components
        self.pins = pins
        unknown = sorted({component[0] for component in self.components.values()} - set(pins))
        if unknown:
            raise ValueError(f"no LEF pins for {unknown[:5]}")
        self.by_plain = {plain(name): name for name in self.components}

        self.port_direction = {}
        for entry in Layout.section(text, "PINS").split(";"):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+DIRECTION\s+(\w+)", entry, re.S)
            if match:
                self.port_direction[match.group(1)] = match.group(2)
        self.special = defaultdict(set)           # net: {(component or *, pin)}
        for entry in Layout.section(text, "SPECIALNETS").split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                self.special[name.group(1)].update(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]))

        self.pin_net = {}
        self.component_pins = defaultdict(dict)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.port_net = {}
        for net, terminals in self.layout.nets.items():
            for component, pin in terminals:
                if component == "PIN":
                    self.port_net[pin] = net
                    direction = self.port_direction.get(pin)
                    if direction == "INPUT":
                        self.drivers[net].append((component, pin))
                    elif direction == "OUTPUT":
                        self.loads[net].append((component, pin))
                    continue
                if component not in self.components:
                    raise ValueError(f"net {net} names {component}, which is no component")
                self.pin_net[(component, pin)] = net
                self.component_pins[component][pin] = net
                direction = self.direction(component, pin)
                if direction == "OUTPUT":
                    self.drivers[net].append((component, pin))
                elif direction == "INPUT":
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.components[component][0]

    def direction(self, component, pin):
        entry = self.pins[self.master(component)].get(plain(pin))
        if entry is None:
            raise ValueError(f"{component} ({self.master(component)}) has no pin {pin}")
        return entry[0]

    def pins_of(self, component, direction, use="SIGNAL"):
        return [pin for pin, (way, kind) in self.pins[self.master(component)].items() if way == direction and kind == use]


# CLOCK DOMAINS
def trace_clocks(netlist):
    """Follows each clock port forward through buffers, inverters and clock gates.

    Returns the clocks carried by each clock tree cell and the clocks that reach each sink pin."""
    carried = defaultdict(set)
    sinks = defaultdict(set)
    for clock in DOMAINS:
        if clock not in netlist.port_net:
            raise ValueError(f"clock port {clock} is on no net")
        queue = deque([netlist.port_net[clock]])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in netlist.loads[net]:
                if component == "PIN":
                    continue
                master = netlist.master(component)
                if CLOCK_GATE.match(master) and pin == "CLK":
                    out = "GCLK"
                elif CLOCK_PASS.match(master):
                    out = netlist.pins_of(component, "OUTPUT")[0]
                else:
                    sinks[(component, plain(pin))].add(clock)
                    continue
                carried[component].add(clock)
                if (component, out) in netlist.pin_net:
                    queue.append(netlist.pin_net[(component, out)])
    return carried, sinks


def cell_domains(netlist, carried, sinks, sram_sides):
    """Clock domains of every cell. Combinational cells take those of the registers, clock gates
    and SRAM pins that they reach forward; cells that reach none take their output ports' domains."""
    registers = {}
    endpoints = []
    for component, (master, *_) in netlist.components.items():
        if master in MACROS:
            for pin, net in netlist.component_pins[component].items():
                clock_pin = sram_sides[master].get(re.sub(r"\[\d+\]$", "", plain(pin)))
                if clock_pin and netlist.direction(component, pin) == "INPUT":
                    endpoints.append((net, sinks.get((component, clock_pin), set())))
        elif CLOCK_GATE.match(master):
            for pin in netlist.pins_of(component, "INPUT"):
                if (component, pin) in netlist.pin_net:
                    endpoints.append((netlist.pin_net[(component, pin)], carried.get(component, set())))
        elif netlist.pins_of(component, "INPUT", "CLOCK") and component not in carried:
            clock_pin = netlist.pins_of(component, "INPUT", "CLOCK")[0]
            registers[component] = sinks.get((component, clock_pin), set())
            for pin in netlist.pins_of(component, "INPUT"):
                if (component, pin) in netlist.pin_net:
                    endpoints.append((netlist.pin_net[(component, pin)], registers[component]))

    def is_combinational(component):
        master = netlist.master(component)
        return (master not in MACROS and component not in registers and component not in carried
                and not CLOCK_GATE.match(master) and not PHYSICAL.match(master))

    def propagate(starts):
        found = defaultdict(set)
        queue = deque((net, domain) for net, domains in starts for domain in domains)
        seen = set()
        while queue:
            net, domain = queue.popleft()
            if (net, domain) in seen:
                continue
            seen.add((net, domain))
            for component, _ in netlist.drivers[net]:
                if component == "PIN" or not is_combinational(component) or domain in found[component]:
                    continue
                found[component].add(domain)
                for pin in netlist.pins_of(component, "INPUT"):
                    if (component, pin) in netlist.pin_net:
                        queue.append((netlist.pin_net[(component, pin)], domain))
        return found

    reached = propagate(endpoints)
    ports = []
    for port, direction in netlist.port_direction.items():
        if direction == "OUTPUT" and port in netlist.port_net:
            for pattern, domains in PORT_DOMAINS:
                if pattern.match(port):
                    ports.append((netlist.port_net[port], domains))
    by_port = propagate(ports)

    domains = {}
    for component in netlist.components:
        if component in carried:
            domains[component] = set(carried[component])
        elif component in registers:
            domains[component] = set(registers[component])
        elif is_combinational(component):
            domains[component] = set(reached.get(component) or by_port.get(component) or set())
    return domains


# CHECK
def check(def_path, settings_path=SETTINGS, used_path=None):
    report = Report()
    used = read_used(used_path) if used_path else []
    settings = read_settings(settings_path)
    kinds, clusters, flop_master, tie_master = spare_plan(settings)
    expected = expected_cells(kinds, clusters, flop_master, tie_master)
    lef_files = settings["lef_files"].split()
    sram_libs = [path for path in settings["lib_files"].split() if any(path.endswith(f"/{macro}.lib") for macro in MACROS)]
    netlist = Netlist(def_path, read_lef_pins(lef_files))
    sizes = read_sizes(lef_files)
    sram_sides = read_sram_sides(sram_libs)
    carried, sinks = trace_clocks(netlist)
    domains = cell_domains(netlist, carried, sinks, sram_sides)
    spans = {name: tuple(float(value) for value in span) for name, span in settings["region_span"].items()}
    regions = list(tkinter.Tcl().splitlist(settings["region_names"]))
    goal = number(settings, "spare_distance_goal")

    def centre(component):
        box = bounding_box(netlist.components[component], sizes)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def region_of(x):
        return next((name for name in regions if spans[name][0] <= x < spans[name][1]), None)

    # SRAM SIDES
    for macro, related in sorted(sram_sides.items()):
        for clock_pin in sorted(set(related.values())):
            clocks = [sinks.get((component, clock_pin), set()) for component, entry in netlist.components.items() if entry[0] == macro]
            names = sorted({" and ".join(sorted(found)) or "no clock" for found in clocks})
            report.check(bool(clocks) and all(len(found) == 1 for found in clocks),
                         f"{macro} pins timed by {clock_pin}: {', '.join(names)} ({len(clocks)} macros)")

    # PRESENCE
    found = {}
    for name, (cluster, role, master) in expected.items():
        component = netlist.by_plain.get(name)
        if component is not None:
            found[name] = component
    missing = sorted(set(expected) - set(found))
    missing_clusters = sorted({expected[name][0] for name in missing})
    report.check(not missing, f"{len(clusters)} clusters of {len(kinds)} kinds, a tie and their flops: "
                              f"{len(found)} of {len(expected)} cells found"
                              + (f", missing in {', '.join(missing_clusters[:6])}, e.g. {missing[0]}" if missing else ""))
    wrong = [name for name, component in found.items() if netlist.master(component) != expected[name][2]]
    report.check(not wrong, f"every spare on its master ({len(wrong)} not{', e.g. ' + wrong[0] if wrong else ''})")
    unplaced = [name for name, component in found.items() if netlist.components[component][4] == "UNPLACED"]
    report.check(not unplaced, f"every spare placed ({len(unplaced)} not)")
    stray = sorted(name for name in netlist.by_plain if name.startswith("spare_") and name not in expected)
    report.check(not stray, f"no spare cells beyond the settings ({len(stray)}{', e.g. ' + stray[0] if stray else ''})")

    # CONNECTIONS
    # Every spare keeps the connections of release 2.0 until an ECO wires it into logic. A spare
    # that has left them must be on the used list, and a listed spare must have left them.
    tie_net = {}
    for cluster, *_ in clusters:
        tie = found.get(f"spare_{cluster}_tie")
        outputs = netlist.pins_of(tie, "OUTPUT") if tie else []
        net = netlist.pin_net.get((tie, outputs[0])) if outputs else None
        if net is not None:
            tie_net[cluster] = net

    def wiring_faults(name):
        """(rule, text) for each way in which a spare's connections differ from an unused spare's."""
        component = found[name]
        cluster, role, _ = expected[name]
        faults = []
        if role == "tie":
            net = tie_net.get(cluster)
            if net is None or plain(net) != f"spare_{cluster}_low":
                faults.append(("tie_name", f"{cluster} ({plain(net) if net else 'open'})"))
            for load, _ in netlist.layout.nets[net] if net else []:
                if load == "PIN" or not plain(load).startswith("spare_"):
                    faults.append(("reach", f"{plain(net)}: {plain(load)}"))
        elif role in kinds:
            for pin in netlist.pins_of(component, "INPUT"):
                net = netlist.pin_net.get((component, pin))
                if net is None or net != tie_net.get(cluster):
                    faults.append(("input", f"{name}/{pin} on {plain(net) if net else 'no net'}"))
            for pin in netlist.pins_of(component, "OUTPUT"):
                net = netlist.pin_net.get((component, pin))
                if net is not None and len(netlist.layout.nets[net]) > 1:
                    faults.append(("output", f"{name}/{pin} drives {plain(net)}"))
        else:
            if netlist.pin_net.get((component, "D")) != tie_net.get(cluster):
                faults.append(("flop", f"{name} D not on the tie net"))
            clocks = sinks.get((component, "CLK"), set())
            if clocks != {role}:
                faults.append(("flop", f"{name} clocked by {' and '.join(sorted(clocks)) or 'no port'}"))
            scan_in = netlist.pin_net.get((component, "SI"))
            scan_enable = netlist.pin_net.get((component, "SE"))
            scan_out = netlist.pin_net.get((component, "QN"))
            if not scan_in or not netlist.drivers[scan_in] or not scan_enable or not netlist.drivers[scan_enable]:
                faults.append(("flop", f"{name} SI or SE undriven"))
            if not scan_out or not netlist.loads[scan_out]:
                faults.append(("flop", f"{name} QN drives no chain"))
        return faults

    wiring = {name: wiring_faults(name) for name in found}
    listed = set(used)
    held = defaultdict(list)
    for name, faults in wiring.items():
        if name not in listed:
            for rule, text in faults:
                held[rule].append(text)

    def example(rule):
        return f", e.g. {held[rule][0]}" if held[rule] else ""

    report.check(not held["tie_name"], f"each tie drives a net spare_<cluster>_low ({len(held['tie_name'])} not{example('tie_name')})")
    report.check(not held["input"], f"every input of a logic spare on its cluster's tie net ({len(held['input'])} not{example('input')})")
    report.check(not held["output"], f"every logic spare's output open ({len(held['output'])} not{example('output')})")
    report.check(not held["reach"], f"tie nets reach spares only ({len(held['reach'])} other loads{example('reach')})")
    report.check(not held["flop"], f"spare flops hold D on the tie, take their own clock and sit in a chain "
                                   f"({len(held['flop'])} faults{example('flop')})")

    # USED SPARES
    off_rules = sorted(name for name, faults in wiring.items() if faults)
    unlisted = [name for name in off_rules if name not in listed]
    for name in unlisted:
        report.check(False, f"{name} has left the spare connections but is not on the used list "
                            f"({'; '.join(text for _, text in wiring[name])})")
    wrong_names = [name for name in used if name not in expected or name not in found]
    for name in wrong_names:
        report.check(False, f"{name} is on the used list but is "
                            + ("no spare cell" if name not in expected else "not in the layout"))
    idle = [name for name in used if name in found and not wiring[name]]
    for name in idle:
        report.check(False, f"{name} is on the used list but still has the connections of an unused spare")
    report.check(not (unlisted or wrong_names or idle),
                 f"spares off the spare connections all on the used list ({len(off_rules)} off the rules, "
                 f"{len(used)} listed{' in ' + used_path if used_path else ''})")

    # SUPPLY
    unpowered = []
    for name, component in found.items():
        master = netlist.master(component)
        for pin, (_, use) in netlist.pins[master].items():
            if use not in SUPPLY_NETS:
                continue
            net = SUPPLY_NETS[use]
            joined = (("*", pin) in netlist.special.get(net, ()) or (component, pin) in netlist.special.get(net, ())
                      or netlist.pin_net.get((component, pin)) == net)
            if not joined:
                unpowered.append(f"{name}/{pin}")
    report.check(not unpowered, f"spare supply pins on VDD and VSS ({len(unpowered)} not{', e.g. ' + unpowered[0] if unpowered else ''})")

    if used:
        print(f"used spares: {len(used)}")
        for name in used:
            component = found.get(name)
            if component is None:
                print(f"  {name}  not a spare of the layout")
                continue
            pins = netlist.pins[netlist.master(component)]
            connections = " ".join(f"{pin}={plain(netlist.component_pins[component].get(pin, '-'))}"
                                   for pin, (_, use) in pins.items() if use in ("SIGNAL", "CLOCK"))
            print(f"  {name}  {netlist.master(component)}  {connections}")

    # LOGIC CELLS AND THEIR DOMAINS
    logic = [component for component, entry in netlist.components.items()
             if entry[0] not in MACROS and not PHYSICAL.match(entry[0]) and not plain(component).startswith("spare_")]
    undetermined = sorted(component for component in logic if not domains.get(component))
    domain_counts = {domain: sum(1 for component in logic if domain in domains.get(component, ())) for domain in DOMAINS}
    print(f"logic cells: {len(logic)}, " + ", ".join(f"{count} in {domain}" for domain, count in domain_counts.items())
          + f", {len(undetermined)} undetermined" + (f" (e.g. {', '.join(plain(name) for name in undetermined[:3])})" if undetermined else ""))
    positions = {component: centre(component) for component in logic}

    # DISTANCES
    # Used spares serve logic now, so the field is what remains without them.
    field = {name: component for name, component in found.items() if name not in listed}
    rows = []
    role_domain = {f"flop_{domain.split('_')[0]}": domain for domain in DOMAINS}
    for role in list(kinds) + list(role_domain) + ["tie"]:
        cells = [name for name in field if expected[name][1] == role_domain.get(role, role)]
        points = [centre(field[name]) for name in cells]
        row = {"role": role, "largest": None, "worst": None, "beyond": 0,
               "regions": {region: sum(1 for point in points if region_of(point[0]) == region) for region in regions},
               "domains": {domain: len(cells) if role in kinds or role_domain.get(role) == domain else 0 for domain in DOMAINS}}
        rows.append(row)
        if role == "tie":
            continue
        users = logic if role in kinds else [component for component in logic
                                             if role_domain[role] in domains.get(component, ()) or not domains.get(component)]
        row["largest"] = 0.0 if points else float("inf")
        for component in users if points else []:
            x, y = positions[component]
            nearest = min(abs(x - px) + abs(y - py) for px, py in points)
            row["beyond"] += nearest > goal
            if nearest > row["largest"]:
                row["largest"], row["worst"] = nearest, component

    areas = {region: 0.0 for region in regions}
    for name, component in field.items():
        box = bounding_box(netlist.components[component], sizes)
        region = region_of((box[0] + box[2]) / 2)
        if region:
            areas[region] += (box[2] - box[0]) * (box[3] - box[1])

    # TABLE
    width = max(len(region) for region in regions)
    print()
    print(f"{'kind':<10}" + "".join(f"{region:>{width + 1}}" for region in regions)
          + "".join(f"{domain:>10}" for domain in DOMAINS) + f"{'largest um':>12}{'goal um':>9}  result")
    for row in rows:
        line = f"{row['role']:<10}" + "".join(f"{row['regions'][region]:>{width + 1}}" for region in regions)
        if row["largest"] is None:
            line += "".join(f"{'-':>10}" for domain in DOMAINS) + f"{'-':>12}{'-':>9}  -"
        else:
            line += "".join(f"{row['domains'][domain]:>10}" for domain in DOMAINS)
            line += f"{row['largest']:>12.1f}{goal:>9.1f}  {'pass' if row['largest'] <= goal else 'FAIL'}"
        print(line)
    print(f"{'area um2':<10}" + "".join(f"{areas[region]:>{width + 1}.2f}" for region in regions))
    print()

    for row in rows:
        if row["largest"] is None:
            continue
        where = ""
        if row["worst"]:
            x, y = positions[row["worst"]]
            where = f", farthest {plain(row['worst'])} at ({x:.1f}, {y:.1f})"
        report.check(row["largest"] <= goal, f"{row['role']}: logic cells within {goal:.0f} um of one that serves their domain "
                                             f"({row['beyond']} beyond, largest {row['largest']:.1f} um{where})")
    return report.failures


# SELF-TEST
def remove_cluster(source, target, cluster):
    """Copies a DEF without one cluster: its cells, their net connections, and nets left empty."""
    text = open(source).read()
    owned = re.compile(rf"^spare_{re.escape(cluster)}_")

    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = [entry for entry in re.findall(r"\s*-\s.*?;\n", components.group(2), re.S)]
    kept = [entry for entry in entries if not owned.match(plain(entry.split()[1]))]
    block = f"COMPONENTS {len(kept)} ;\n" + "".join(kept)
    text = text[:components.start()] + block + text[components.end() - len("END COMPONENTS"):]

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    body = nets.group(2)
    starts = [match.start() for match in re.finditer(r"^\s*- ", body, re.M)] + [len(body)]
    kept = []
    terminal = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s*")
    for begin, end in zip(starts, starts[1:]):
        entry = body[begin:end]
        head, plus, tail = entry.partition("+")
        name = head.split()[1]
        connections = head[head.index(name) + len(name):]
        left = terminal.sub(lambda match: "" if owned.match(plain(match.group(1))) else match.group(0), connections)
        if not terminal.search(left):
            continue
        kept.append(head[:head.index(name) + len(name)] + left + plus + tail)
    block = f"NETS {len(kept)} ;\n" + "".join(kept)
    text = text[:nets.start()] + block + text[nets.end() - len("END NETS"):]
    open(target, "w").write(text)


def move_input(source, target, spare, pin, beside):
    """Copies a DEF with one spare input taken off its net and put on the net of another pin."""
    text = open(source).read()
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
    body = nets.group(0)
    body, count = re.subn(rf"\s*\(\s*{re.escape(spare)}\s+{re.escape(pin)}\s*\)", "", body)
    if count != 1:
        raise ValueError(f"{source}: {spare}/{pin} is on {count} nets")
    component, other = beside
    terminal = re.search(rf"\(\s*{re.escape(component)}\s+{re.escape(other)}\s*\)", body)
    heads = [match for match in re.finditer(r"^\s*-\s+\S+", body, re.M) if match.start() < (terminal.start() if terminal else -1)]
    if not heads:
        raise ValueError(f"{source}: {component}/{other} is on no net")
    head = heads[-1]
    body = body[:head.end()] + f" ( {spare} {pin} )" + body[head.end():]
    open(target, "w").write(text[:nets.start()] + body + text[nets.end():])
    return plain(head.group(0).split()[-1])


def first_component(path, wanted):
    """Plain name of the first component that passes a test, read line by line."""
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- ") and wanted(plain(line.split()[1])):
                return plain(line.split()[1])
    raise ValueError(f"{path}: no component to list")


def write_list(path, names):
    with open(path, "w") as handle:
        handle.write("# spares put to use\n" + "".join(f"{name}\n" for name in names))
    return path


def self_test(def_path, settings_path, used_path=None):
    shutil.rmtree(SELF_TEST_DIR, ignore_errors=True)
    os.makedirs(SELF_TEST_DIR)
    failed = []
    if not os.path.exists(def_path):
        print(f"self-test: FAIL, no layout at {def_path}")
        return 1
    good = def_path
    if "spare_" not in open(def_path).read():
        good = os.path.join(SELF_TEST_DIR, "with_spares.def")
        print(f"== {def_path} holds no spares, so {GENERATOR} adds them")
        subprocess.run([sys.executable, GENERATOR, "--base", def_path, "--settings", settings_path, "-o", good], check=True)
    kinds, clusters, flop, tie = spare_plan(read_settings(settings_path))
    cluster = clusters[len(clusters) // 2][0]
    used = read_used(used_path) if used_path else []

    # The unchanged layout must hold every cluster, so that the cut copy fails on the one cut
    # and not on a fault of the layout. Its other results are the check's own.
    print(f"== case complete: {good}")
    baseline = check(good, settings_path, used_path)
    if any("cells found" in fault for fault in baseline):
        failed.append("complete")

    print(f"== case without cluster {cluster}")
    cut = os.path.join(SELF_TEST_DIR, f"without_{cluster}.def")
    remove_cluster(good, cut, cluster)
    faults = check(cut, settings_path, used_path)
    if not any(f"missing in {cluster}" in fault for fault in faults):
        failed.append(f"without_{cluster}")

    # USED SPARES
    # One input of an unused logic spare goes onto the scan enable net of its cluster's flop, as
    # an ECO would take it into logic. Unlisted, the spare must fail by name. Listed, it must
    # add no failure to the complete case's, apart from distances, since the field loses it.
    cells = expected_cells(kinds, clusters, flop, tie)
    spare = next(name for name, (owner, role, _) in cells.items() if owner == cluster and role in kinds and name not in used)
    idle = next(name for name, (owner, role, _) in cells.items()
                if owner == cluster and role in kinds and name not in used and name != spare)
    flop_name = next(name for name, (owner, role, _) in cells.items() if owner == cluster and role in DOMAINS)
    pins = read_lef_pins(read_settings(settings_path)["lef_files"].split())[cells[spare][2]]
    pin = next(name for name, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL")
    moved = os.path.join(SELF_TEST_DIR, f"{spare}_moved.def")
    net = move_input(good, moved, spare, pin, (flop_name, "SE"))
    not_spare = first_component(good, lambda name: not name.startswith("spare_"))

    print(f"== case {spare}/{pin} moved to {net}, not on the used list")
    faults = check(moved, settings_path, write_list(os.path.join(SELF_TEST_DIR, "used_none.txt"), used))
    if not any(fault.startswith(f"{spare} has left the spare connections but is not on the used list") for fault in faults):
        failed.append("moved_unlisted")

    print(f"== case {spare}/{pin} moved to {net}, on the used list")
    listed = write_list(os.path.join(SELF_TEST_DIR, "used_moved.txt"), used + [spare])
    faults = check(moved, settings_path, listed)
    added = [fault for fault in faults if fault not in baseline and "logic cells within" not in fault]
    if added:
        failed.append("moved_listed")

    print(f"== case used list naming {not_spare}, which is no spare")
    faults = check(moved, settings_path, write_list(os.path.join(SELF_TEST_DIR, "used_not_spare.txt"),
                                                    used + [spare, not_spare]))
    if not any(fault == f"{not_spare} is on the used list but is no spare cell" for fault in faults):
        failed.append("not_a_spare")

    print(f"== case used list naming {idle}, which is still unused")
    faults = check(moved, settings_path, write_list(os.path.join(SELF_TEST_DIR, "used_idle.txt"), used + [spare, idle]))
    if not any(fault.startswith(f"{idle} is on the used list but still has the connections") for fault in faults):
        failed.append("listed_unused")

    print("== case missing file")
    for name, arguments in (("missing_file", (os.path.join(SELF_TEST_DIR, "missing.def"), settings_path)),
                            ("missing_used_list", (good, settings_path, os.path.join(SELF_TEST_DIR, "missing.txt")))):
        try:
            check(*arguments)
            failed.append(name)
        except (OSError, ValueError) as error:
            print(f"FAIL  cannot read the input: {error}")
    total = 8
    print(f"self-test: {total - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--used", help="spares that an ECO has put to use, one name a line")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.def_path or FINAL_DEF, arguments.settings, arguments.used)
    if not arguments.def_path:
        parser.error("name --def, or give --self-test")
    try:
        faults = check(arguments.def_path, arguments.settings, arguments.used)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  cannot check the spares: {error}")
        return 1
    print(f"spares: {len(faults)} failed" if faults else "spares: every cluster complete and within reach")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
