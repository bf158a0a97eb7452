import argparse
import re
import sys

import liberty
import netlist


def _clock_event(tree):
    if tree[0] == "var":
        return f"posedge {tree[1]}", None
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}", None
    return "posedge clock_event", liberty.to_verilog(tree)


def _storage_lines(cell):
    kind, details = cell.storage
    lines = [f"  reg {details['state']};"]
    inverse = details.get("inverse")
    if inverse:
        lines.append(f"  wire {inverse} = ~{details['state']};")
    if kind == "ff":
        event, clock_expression = _clock_event(details["clocked_on"])
        if clock_expression:
            lines.append(f"  wire clock_event = {clock_expression};")
        lines += [
            "",
            f"  always @({event}) begin",
            f"    {details['state']} <= {liberty.to_verilog(details['next_state'])};",
            "  end",
        ]
    elif kind == "latch":
        lines += [
            "",
            "  always_latch begin",
            f"    if ({liberty.to_verilog(details['enable'])}) {details['state']} = {liberty.to_verilog(details['data_in'])};",
            "  end",
        ]
    else:
        lines += ["", "  always_latch begin"]
        first = True
        for levels, following in details["rows"]:
            if following == "N":
                continue
            terms = []
            for name, level in zip(details["inputs"], levels):
                if level == "H":
                    terms.append(name)
                elif level == "L":
                    terms.append(f"~{name}")
            condition = " & ".join(terms) if terms else "1'b1"
            value = "1'b1" if following == "H" else "1'b0"
            keyword = "if" if first else "else if"
            lines.append(f"    {keyword} ({condition}) {details['state']} = {value};")
            first = False
        lines.append("  end")
    return lines


def model(cell):
    ports = cell.inputs + cell.outputs
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell.inputs]
    lines += [f"  output {name};" for name in cell.outputs]
    if cell.storage:
        lines += _storage_lines(cell)
    lines.append("")
    for name in cell.outputs:
        lines.append(f"  assign {name} = {liberty.to_verilog(cell.functions[name])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def used_cells(module):
    """Cell names with the set of pins that the netlist connects on each."""
    used = {}
    for instance in module.instances.values():
        used.setdefault(instance.cell, set()).update(instance.pins)
    return used


def provided_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    return names


def write_models(module, output, provided=(), library_files=None):
    """Writes models of the cells that the netlist uses and returns them by name."""
    used = used_cells(module)
    wanted = sorted(set(used) - set(provided))
    cells = liberty.cells(wanted, library_files)
    texts = ["`timescale 1ns/1ps", ""]
    for name in wanted:
        if name in cells:
            cell = cells[name]
            missing = used[name] - set(cell.inputs) - set(cell.outputs)
            if missing:
                raise liberty.LibertyError(f"{name} has no pins {sorted(missing)} in the library")
            texts.append(model(cell))
        elif not used[name]:
            # Physical cells (taps) are not in the timing libraries and have no pins.
            texts += [f"module {name};", "endmodule", ""]
        else:
            raise liberty.LibertyError(f"{name} is neither in the libraries nor among the given models")
    with open(output, "w") as handle:
        handle.write("\n".join(texts))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Writes Verilog models of the kit cells that a netlist uses.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="porphyry_fac")
    parser.add_argument("--provided", nargs="*", default=[], help="model files of macros")
    arguments = parser.parse_args()
    try:
        module = netlist.read(arguments.netlist, arguments.top)
        cells = write_models(module, arguments.output, provided_modules(arguments.provided))
    except (OSError, liberty.LibertyError, netlist.NetlistError) as error:
        print(f"cell models: {error}", file=sys.stderr)
        return 1
    print(f"cell models: {len(cells)} cells written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
