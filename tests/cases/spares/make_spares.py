#!/usr/bin/env python3
# Test input for scripts/check_spares.py: a copy of a layout DEF with the spare clusters of the
# settings added. It stands in for no layout stage.
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import SETTINGS, bounding_box, read_settings, read_sizes  # noqa: E402
from check_spares import Netlist, expected_cells, read_lef_pins, spare_plan, trace_clocks  # noqa: E402

ROW_WIDTH = 3.0                 # um, so that a cluster fits in a channel between its halos
SITE = 0.054
ROW_HEIGHT = 0.270


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="layout DEF without spares")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    settings = read_settings(arguments.settings)
    kinds, clusters, flop, tie = spare_plan(settings)
    lef_files = settings["lef_files"].split()
    sizes = read_sizes(lef_files)
    netlist = Netlist(arguments.base, read_lef_pins(lef_files))
    units = netlist.layout.units
    text = open(arguments.base).read()
    row_orient = {round(int(y) / units, 3): orient for y, orient in re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) (\S+)", text, re.M)}
    margin = float(settings["core_margin"])

    # PLACEMENT
    # Cells are packed in short rows around each cluster centre. Fill under them is dropped, but
    # logic cells that they overlap are kept, since no check reads the overlap.
    cells = expected_cells(kinds, clusters, flop, tie)
    placed = {}
    for cluster, _, x, y in clusters:
        members = [name for name, entry in cells.items() if entry[0] == cluster]
        lines, line, width = [], [], 0.0
        for name in members:
            cell_width = sizes[cells[name][2]][0]
            if line and width + cell_width > ROW_WIDTH:
                lines.append((line, width))
                line, width = [], 0.0
            line.append(name)
            width += cell_width
        lines.append((line, width))
        first = round((y - margin) / ROW_HEIGHT - len(lines) / 2)
        for index, (line, width) in enumerate(lines):
            row_y = round(margin + (first + index) * ROW_HEIGHT, 3)
            cursor = margin + SITE * round((x - width / 2 - margin) / SITE)
            for name in line:
                placed[name] = (cells[name][2], cursor, row_y, row_orient.get(row_y, "N"))
                cursor += sizes[cells[name][2]][0]
    boxes = [bounding_box([master, x, y, orient, "PLACED"], sizes) for master, x, y, orient in placed.values()]
    dropped = set()
    for component, entry in netlist.components.items():
        if not re.match(r"^(FILLER|DECAP)", entry[0]):
            continue
        box = bounding_box(entry, sizes)
        if any(box[0] < other[2] - 1e-3 and other[0] < box[2] - 1e-3 and box[1] < other[3] - 1e-3 and other[1] < box[3] - 1e-3
               for other in boxes):
            dropped.add(component)

    # NETS
    # Each spare flop joins the clock and scan enable nets of the nearest flop of its domain and
    # is stitched into that flop's chain just ahead of it.
    _, sinks = trace_clocks(netlist)
    registers = {component: sinks.get((component, "CLK"), set()) for component, entry in netlist.components.items()
                 if entry[0].startswith("SDFH")}
    used = set()
    additions = {}
    removals = {}
    new_nets = {}
    for cluster, domains, x, y in clusters:
        tie_name = f"spare_{cluster}_tie"
        net_name = f"spare_{cluster}_low"
        new_nets[net_name] = [(tie_name, "L")]
        for name, (owner, role, master) in cells.items():
            if owner != cluster or role == "tie":
                continue
            if role in kinds:
                for pin in netlist.pins[master]:
                    direction, use = netlist.pins[master][pin]
                    if direction == "INPUT" and use == "SIGNAL":
                        new_nets[net_name].append((name, pin))
                continue
            new_nets[net_name].append((name, "D"))
            candidates = [component for component, clocks in registers.items() if clocks == {role} and component not in used]
            neighbour = min(candidates, key=lambda component: abs(netlist.components[component][1] - x)
                            + abs(netlist.components[component][2] - y))
            used.add(neighbour)
            for pin in ("CLK", "SE", "SI"):
                additions.setdefault(netlist.pin_net[(neighbour, pin)], []).append((name, pin))
            removals.setdefault(netlist.pin_net[(neighbour, "SI")], []).append((neighbour, "SI"))
            new_nets[f"{name}_scan"] = [(name, "QN"), (neighbour, "SI")]

    # OUTPUT
    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    entries = [entry for entry in re.findall(r"\s*-\s.*?;\n", components.group(2), re.S) if entry.split()[1] not in dropped]
    for name, (master, x, y, orient) in placed.items():
        entries.append(f"    - {name} {master} + PLACED ( {round(x * units)} {round(y * units)} ) {orient} ;\n")
    block = f"COMPONENTS {len(entries)} ;\n" + "".join(entries)
    text = text[:components.start()] + block + text[components.end() - len("END COMPONENTS"):]

    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    body = nets.group(2)
    starts = [match.start() for match in re.finditer(r"^\s*- ", body, re.M)] + [len(body)]
    entries = []
    for begin, end in zip(starts, starts[1:]):
        entry = body[begin:end]
        head, plus, tail = entry.partition("+")
        name = head.split()[1]
        split = head.index(name) + len(name)
        connections = head[split:]
        for component, pin in removals.get(name, []):
            connections = re.sub(rf"\(\s*{re.escape(component)}\s+{pin}\s*\)\s*", "", connections)
        added = "".join(f" ( {component} {pin} )" for component, pin in additions.get(name, []))
        entries.append(head[:split] + added + connections + plus + tail)
    for name, terminals in new_nets.items():
        entries.append(f"    - {name}" + "".join(f" ( {component} {pin} )" for component, pin in terminals) + " + USE SIGNAL ;\n")
    block = f"NETS {len(entries)} ;\n" + "".join(entries)
    text = text[:nets.start()] + block + text[nets.end() - len("END NETS"):]
    with open(arguments.output, "w") as output:
        output.write(f"# Test input made by tests/cases/spares/make_spares.py from {arguments.base}\n")
        output.write(text)
    print(f"{arguments.output}: {len(placed)} spare cells in {len(clusters)} clusters, {len(dropped)} fill cells dropped")


if __name__ == "__main__":
    main()
