#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import SETTINGS, read_settings  # noqa: E402
from check_spares import MACROS, plain, read_lef_pins, read_sram_sides  # noqa: E402

SELF_TEST_DIR = "build/selftest/clock_wiring"
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SHOWN = 6                       # differences printed for each net


class DefError(Exception):
    pass


# CLOCK PINS
def clock_pins(settings_path):
    """{master: clock input pins}: LEF pins with USE CLOCK, and the SRAM pins that their Liberty
    models time inputs against."""
    settings = read_settings(settings_path)
    pins = {}
    for master, entries in read_lef_pins(settings["lef_files"].split()).items():
        found = {pin for pin, (direction, use) in entries.items() if direction == "INPUT" and use == "CLOCK"}
        if found:
            pins[master] = found
    libraries = [path for path in settings["lib_files"].split() if any(path.endswith(f"/{macro}.lib") for macro in MACROS)]
    sram = {macro: set(related.values()) for macro, related in read_sram_sides(libraries).items()}
    if set(sram) != MACROS:
        raise DefError(f"SRAM clock pins found for {sorted(sram)}, expected {sorted(MACROS)}")
    return pins, sram


# WIRING
def parse_wiring(tokens, start, wiring_type):
    """Reads a ROUTED, FIXED, COVER or NOSHIELD group from tokens[start] on. Returns the items,
    each standing alone so that their order does not matter, and the index after the group."""
    items = []
    index = start
    while True:
        layer = tokens[index]
        index += 1
        rule = []
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if tokens[index] == "TAPER":
                rule.append("TAPER")
                index += 1
            else:
                rule.append(f"{tokens[index]} {tokens[index + 1]}")
                index += 2
        rule = " ".join(rule)
        point = None
        mask = None
        alone = True
        while tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                if len(values) not in (2, 3):
                    raise DefError(f"point ( {' '.join(values)} )")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = values[2] if len(values) == 3 else None
                here = (x, y, extension)
                if point is not None:
                    ends = tuple(sorted([point, here], key=lambda end: (end[0], end[1], end[2] or "")))
                    items.append(("wire", wiring_type, layer, rule, mask, ends))
                    alone = False
                point = here
                mask = None
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError("RECT without four values")
                shape = tuple(int(value) for value in tokens[index + 2:index + 6])
                items.append(("rect", wiring_type, layer, rule, mask, point[:2], shape))
                index += 7
                mask = None
                alone = False
            elif token == "VIRTUAL":
                target = (int(tokens[index + 2]), int(tokens[index + 3]))
                items.append(("virtual", wiring_type, layer, rule, mask, point[:2], target))
                point = (*target, None)
                index += 5
                alone = False
            elif point is None:
                raise DefError(f"wiring on {layer} starts with {token}")
            else:
                orientation = None
                if tokens[index + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orientation = tokens[index + 1]
                items.append(("via", wiring_type, layer, rule, mask, point[:2], token, orientation))
                index += 2 if orientation else 1
                mask = None
                alone = False
        if alone and point is not None:
            items.append(("point", wiring_type, layer, rule, mask, point))
        if tokens[index] != "NEW":
            return items, index
        index += 1


def parse_net(tokens, rules):
    """Name, connections, other attributes and wiring items of one NETS entry."""
    if tokens[0] != "-":
        raise DefError(f"net entry starts with {tokens[0]}")
    name = tokens[1]
    index = 2
    connections = set()
    while tokens[index] == "(":
        close = tokens.index(")", index)
        if close - index < 3:
            raise DefError(f"net {name}: connection {' '.join(tokens[index:close + 1])}")
        connections.add((plain(tokens[index + 1]), plain(tokens[index + 2])))
        index = close + 1
    attributes = []
    wiring = Counter()
    while tokens[index] == "+":
        keyword = tokens[index + 1]
        if keyword in WIRING:
            items, index = parse_wiring(tokens, index + 2, keyword)
            wiring.update(items)
            continue
        if keyword == "SUBNET":
            raise DefError(f"net {name}: SUBNET is not read")
        end = index + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        values = tuple(tokens[index + 2:end])
        attributes.append((keyword, values))
        if keyword == "NONDEFAULTRULE":
            attributes.append(("rule " + values[0], rules.get(values[0], ("undefined",))))
        index = end
    if tokens[index] != ";" or index != len(tokens) - 1:
        raise DefError(f"net {name}: cannot read {' '.join(tokens[index:index + 6])}")
    return name, connections, tuple(sorted(attributes)), wiring


# DEF
class ClockNets:
    def __init__(self, path, pins, sram):
        self.path = path
        self.units = None
        self.tracks = {}                    # (layer, X or Y): pitch
        self.nets = {}                      # name: (connections, attributes, wiring)
        self.kinds = {"USE CLOCK": set(), "register clock pin": set(), "SRAM clock pin": set()}
        self.net_count = 0
        self.read(pins, sram)

    def read(self, pins, sram):
        masters = {}
        rules = {}
        grids = {}
        declared = {}
        section = None
        rule = None
        entry = []
        first_line = 0
        with open(self.path) as layout:
            for line_number, line in enumerate(layout, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "NETS", "NONDEFAULTRULES"):
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = int(words[3])
                    elif words[0] == "TRACKS":
                        grids.setdefault((words[-2], words[1]), []).append((int(words[2]), int(words[6])))
                    continue
                if words[0] == "END" and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    if words[0] == "-":
                        masters[plain(words[1])] = words[2]
                elif section == "NONDEFAULTRULES":
                    if words[0] == "-":
                        rule = words[1]
                        rules[rule] = ()
                    elif rule:
                        rules[rule] += tuple(word for word in words if word != ";")
                else:
                    if not entry:
                        first_line = line_number
                    entry += words
                    if entry[-1] == ";" or entry[-1].endswith(";"):
                        if entry[-1] != ";":
                            entry[-1:] = [entry[-1][:-1], ";"]
                        self.take(entry, first_line, masters, rules, pins, sram)
                        entry = []
        if entry:
            raise DefError(f"{self.path}: net from line {first_line} does not end")

        # Some layers have several grids of one step at staggered offsets, so the pitch is the
        # smallest gap between the offsets when that is below the step.
        for key, grid in grids.items():
            starts = sorted({start for start, _ in grid})
            gaps = [later - earlier for earlier, later in zip(starts, starts[1:])]
            self.tracks[key] = min([step for _, step in grid] + gaps)
        if self.units is None:
            raise DefError(f"{self.path}: no UNITS DISTANCE MICRONS")
        if section is not None:
            raise DefError(f"{self.path}: {section} does not end")
        read = {"COMPONENTS": len(masters), "NETS": self.net_count}
        for name, count in read.items():
            if declared.get(name) != count:
                raise DefError(f"{self.path}: {name} says {declared.get(name, 'nothing')}, {count} read")

    def take(self, tokens, line_number, masters, rules, pins, sram):
        self.net_count += 1
        head = tokens[:tokens.index("+")] if "+" in tokens else tokens
        use_clock = "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK"
        register = sram_pin = False
        for position in range(2, len(head) - 2):
            if head[position] != "(":
                continue
            component, pin = plain(head[position + 1]), plain(head[position + 2])
            master = masters.get(component)
            if master in sram and pin in sram[master]:
                sram_pin = True
            elif master in pins and pin in pins[master]:
                register = True
        if not (use_clock or register or sram_pin):
            return
        try:
            name, connections, attributes, wiring = parse_net(tokens, rules)
        except (DefError, IndexError, ValueError, TypeError) as error:
            raise DefError(f"{self.path}, net at line {line_number}: {error or 'entry ends early'}") from None
        name = plain(name)
        for kind, found in (("USE CLOCK", use_clock), ("register clock pin", register), ("SRAM clock pin", sram_pin)):
            if found:
                self.kinds[kind].add(name)
        self.nets[name] = (connections, attributes, wiring)

    def summary(self):
        counts = ", ".join(f"{len(names)} {kind}" for kind, names in self.kinds.items())
        unmarked = len(set(self.nets) - self.kinds["USE CLOCK"])
        return (f"{self.path}: {self.net_count} nets, {len(self.nets)} clock nets ({counts}, "
                f"{unmarked} without USE CLOCK)")


# COMPARISON
def describe(item, units):
    def at(point):
        return f"({point[0] / units:.3f} {point[1] / units:.3f})"

    kind, wiring_type, layer, rule, mask = item[:5]
    extra = "".join(f" {word}" for word in (rule, f"MASK {mask}" if mask else "") if word)
    if wiring_type != "ROUTED":
        extra += f" {wiring_type}"
    if kind == "wire":
        ends = item[5]
        text = f"{layer} {at(ends[0])}-{at(ends[1])}"
        extensions = [str(end[2]) for end in ends if end[2] is not None]
        if extensions:
            text += f" extension {'/'.join(extensions)}"
    elif kind == "via":
        text = f"{item[6]}{' ' + item[7] if item[7] else ''} at {at(item[5])} from {layer}"
    elif kind == "rect":
        text = f"{layer} patch at {at(item[5])} RECT {' '.join(str(value) for value in item[6])}"
    elif kind == "virtual":
        text = f"{layer} virtual {at(item[5])}-{at(item[6])}"
    else:
        text = f"{layer} point {at(item[5])}"
    return text + extra


def compare(start, eco):
    """Lines describing every difference of the clock nets, empty when they agree."""
    lines = []
    units = start.units
    if start.units != eco.units:
        lines.append(f"units differ: {start.units} and {eco.units} per um")
    for name in sorted(set(start.nets) | set(eco.nets)):
        if name not in eco.nets:
            lines.append(f"{name}: clock net in {start.path} only")
            continue
        if name not in start.nets:
            lines.append(f"{name}: clock net in {eco.path} only")
            continue
        (pins_a, attributes_a, wiring_a), (pins_b, attributes_b, wiring_b) = start.nets[name], eco.nets[name]
        notes = []
        if pins_a != pins_b:
            removed = sorted(f"{component}/{pin}" for component, pin in pins_a - pins_b)
            added = sorted(f"{component}/{pin}" for component, pin in pins_b - pins_a)
            notes.append("pins" + (f" removed {', '.join(removed)}" if removed else "")
                         + (f" added {', '.join(added)}" if added else ""))
        if attributes_a != attributes_b:
            notes.append(f"attributes {format_attributes(attributes_a)} became {format_attributes(attributes_b)}")
        removed = wiring_a - wiring_b
        added = wiring_b - wiring_a
        changes = [f"removed {describe(item, units)}" for item in sorted(removed.elements(), key=repr)]
        changes += [f"added {describe(item, units)}" for item in sorted(added.elements(), key=repr)]
        if changes:
            notes.append(f"wiring {sum(removed.values())} items removed, {sum(added.values())} added")
        if notes:
            lines.append(f"{name}: {'; '.join(notes)}")
            lines += [f"    {change}" for change in changes[:SHOWN]]
            if len(changes) > SHOWN:
                lines.append(f"    and {len(changes) - SHOWN} more")
    return lines


def format_attributes(attributes):
    return "{" + ", ".join(f"{key} {' '.join(values)}" for key, values in attributes if not key.startswith("rule ")) + "}"


def run(start_path, eco_path, settings_path, report_path=None):
    begin = time.time()
    output = []

    def say(line):
        print(line)
        output.append(line)

    pins, sram = clock_pins(settings_path)
    start = ClockNets(start_path, pins, sram)
    say(start.summary())
    eco = ClockNets(eco_path, pins, sram)
    say(eco.summary())
    failed = False
    if not start.nets or not eco.nets:
        say("FAIL  no clock nets found")
        failed = True
    differences = compare(start, eco)
    for line in differences:
        say(("FAIL  " if not line.startswith(" ") else "") + line)
    nets = len(set(start.nets) | set(eco.nets))
    differing = sum(1 for line in differences if not line.startswith(" "))
    failed = failed or bool(differences)
    if not nets:
        verdict = "clock wiring: FAIL, no clock nets to compare"
    elif failed:
        verdict = f"clock wiring: FAIL, {differing} of {nets} clock nets differ"
    else:
        verdict = f"clock wiring: PASS, {nets} clock nets with the same pins and wiring"
    say(f"{verdict}, {time.time() - begin:.1f} s")
    if report_path:
        os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
        with open(report_path, "w") as report:
            report.write("\n".join(output) + "\n")
    return 1 if failed else 0, start, eco


# SELF-TEST
def shift_wire(source, target, nets, tracks):
    """Copies a DEF with one straight wire of a clock net moved by one track across its layer.
    Returns the net and the line moved."""
    segment = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (\S+) )\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)(.*)$")
    net = None
    moved = None
    with open(source) as layout, open(target, "w") as copy:
        section = None
        for line in layout:
            if moved is None:
                words = line.split()
                if words[:1] == ["NETS"]:
                    section = "NETS"
                elif words[:2] == ["END", "NETS"]:
                    section = None
                elif section and words[:1] == ["-"]:
                    net = plain(words[1])
                elif section and net in nets:
                    match = segment.match(line)
                    if match:
                        prefix, layer, x, y, x_end, y_end, rest = match.groups()
                        if x_end == "*" and y_end != "*" and (layer, "X") in tracks:
                            x = str(int(x) + tracks[(layer, "X")])
                        elif y_end == "*" and x_end != "*" and (layer, "Y") in tracks:
                            y = str(int(y) + tracks[(layer, "Y")])
                        else:
                            match = None
                        if match:
                            moved = (net, line.strip())
                            line = f"{prefix}( {x} {y} ) ( {x_end} {y_end} ){rest}\n"
            copy.write(line)
    if moved is None:
        raise DefError(f"{source}: no straight clock wire to move")
    return moved


def drop_pin(source, target, name, connection):
    """Copies a DEF with one connection taken off a net."""
    component, pin = connection

    def loose(name):
        return "".join(re.escape(character) if character.isalnum() or character == "_" else rf"\\?{re.escape(character)}"
                       for character in name)

    pattern = re.compile(rf"\s*\(\s*{loose(component)}\s+{loose(pin)}\s*\)")
    done = False
    current = None
    with open(source) as layout, open(target, "w") as copy:
        for line in layout:
            if not done:
                words = line.split()
                if words[:1] == ["-"]:
                    current = plain(words[1])
                if current == name:
                    line, count = pattern.subn("", line, count=1)
                    done = count == 1
            copy.write(line)
    if not done:
        raise DefError(f"{source}: {component}/{pin} not found on {name}")


def self_test(def_path, settings_path, work):
    os.makedirs(work, exist_ok=True)
    failed = []
    pins, sram = clock_pins(settings_path)

    # The layout against itself must pass and must hold clock nets.
    print(f"== case {def_path} against itself")
    status, start, _ = run(def_path, def_path, settings_path)
    if status != 0:
        failed.append("itself")

    # A wire moved by one track must fail by the net's name, and so must a dropped clock pin.
    print("== case one clock wire moved by a track")
    shifted = os.path.join(work, "wire_moved.def")
    net, line = shift_wire(def_path, shifted, start.nets, start.tracks)
    print(f"moved on {net}: {line}")
    status, _, eco = run(def_path, shifted, settings_path)
    lines = compare(start, eco)
    if status == 0 or not any(entry.startswith(f"{net}: ") for entry in lines):
        failed.append("wire_moved")

    print("== case one clock pin taken off its net")
    marked = start.kinds["USE CLOCK"] & start.kinds["register clock pin"]
    name = sorted(name for name in marked if len(start.nets[name][0]) > 2)[0]
    connection = sorted(connection for connection in start.nets[name][0] if connection[0] != "PIN")[-1]
    dropped = os.path.join(work, "pin_dropped.def")
    drop_pin(def_path, dropped, name, connection)
    print(f"dropped {connection[0]}/{connection[1]} from {name}")
    status, _, eco = run(def_path, dropped, settings_path)
    if status == 0 or not any(entry.startswith(f"{name}: pins removed") for entry in compare(start, eco)):
        failed.append("pin_dropped")

    print("== case missing file")
    try:
        ClockNets(os.path.join(work, "missing.def"), pins, sram)
        failed.append("missing_file")
    except OSError as error:
        print(f"FAIL  cannot read the layout: {error}")
    print(f"self-test: {4 - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Compares the pins and routed wiring of every clock net of two DEFs.")
    parser.add_argument("--start", help="DEF before the ECO")
    parser.add_argument("--eco", help="DEF after the ECO")
    parser.add_argument("--report", help="file for the lines printed")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--def", dest="def_path", help="DEF for the self-test")
    parser.add_argument("--work", default=SELF_TEST_DIR, help="folder for the self-test's copies")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            if not arguments.def_path:
                parser.error("the self-test needs --def")
            return self_test(arguments.def_path, arguments.settings, arguments.work)
        if not (arguments.start and arguments.eco):
            parser.error("name --start and --eco, or give --self-test")
        return run(arguments.start, arguments.eco, arguments.settings, arguments.report)[0]
    except (OSError, ValueError, KeyError, DefError) as error:
        print(f"clock wiring: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
