#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "power"))
from layout import LayoutError, read_def  # noqa: E402

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SUPPLIES = ("VDD", "VSS")
LEAST_NET_SHARE = 0.99


class SaifError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# The power analysis finds a cell by its plain name, and a bus pin with its brackets escaped.
def plain(name):
    if re.search(r"[\s()\\]", name):
        raise SaifError(f"name {name!r} cannot stand in the activity file")
    return name


def pin_name(name):
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


# SIMULATOR'S ACTIVITY
def read_nets(path, scope):
    nets = {}
    duration = None
    stack = []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line:
                continue
            if line == ")":
                if not stack:
                    raise SaifError(f"{path}:{number}: unbalanced parenthesis")
                stack.pop()
            elif line.startswith("(INSTANCE "):
                stack.append(("instance", unescape(line.split(None, 1)[1])))
            elif line in ("(SAIFILE", "(NET", "(PORT"):
                stack.append((line[1:], None))
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif stack and stack[-1][0] == "NET":
                path_names = [name for kind, name in stack if kind == "instance"]
                if path_names != scope:
                    continue
                match = NET_LINE.match(line)
                if not match:
                    raise SaifError(f"{path}:{number}: cannot read the net line")
                nets[unescape(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if stack:
        raise SaifError(f"{path}: ends inside {stack[-1][0]} (cut short)")
    if duration is None or duration <= 0:
        raise SaifError(f"{path}: no positive DURATION")
    if not nets:
        raise SaifError(f"{path}: no nets under {'/'.join(scope)}")
    return duration, nets


# ACTIVITY BY PIN
# The simulator writes the nets of the flat netlist under one instance and no pins of the
# cells, while the power analysis takes activity by pin. Every pin of a net gets its toggles.
def write_pins(layout, nets, duration, scope, path):
    signal_nets = [net for net in layout.nets if net not in SUPPLIES]
    found = [net for net in signal_nets if net in nets]
    if len(found) < LEAST_NET_SHARE * len(signal_nets):
        missing = [net for net in signal_nets if net not in nets]
        raise SaifError(f"{len(missing)} of {len(signal_nets)} nets of the layout have no activity, "
                        f"first {missing[0]}")
    pins = {}
    ports = []
    for net in found:
        for component, pin in layout.nets[net]:
            if component is None:
                ports.append((pin, nets[net]))
            else:
                pins.setdefault(component, []).append((pin, nets[net]))

    def entry(name, values):
        return f"({pin_name(name)} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN )', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    lines += [f"(INSTANCE {plain(name)}" for name in scope]
    lines += ["(NET"] + [entry(pin, values) for pin, values in sorted(ports)] + [")"]
    for component in sorted(pins):
        lines += [f"(INSTANCE {plain(component)}", "(NET"]
        lines += [entry(pin, values) for pin, values in sorted(pins[component])]
        lines += [")", ")"]
    lines += [")"] * len(scope) + [")"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return len(found), len(signal_nets), sum(len(entries) for entries in pins.values()) + len(ports)


def main():
    parser = argparse.ArgumentParser(description="Activity of a flat netlist's nets, written for each pin.")
    parser.add_argument("--saif", required=True, help="the simulator's activity")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the block, such as glitch_replay/dut")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")
    try:
        duration, nets = read_nets(arguments.saif, scope)
        layout = read_def(arguments.def_path)
        found, total, pins = write_pins(layout, nets, duration, scope, arguments.out)
    except (SaifError, LayoutError, OSError, ValueError) as error:
        print(f"glitch activity: FAIL: {error}")
        return 1
    print(f"glitch activity: {found} of {total} nets, {pins} pins, {duration} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
