#!/usr/bin/env python3

import argparse
import bisect
import os
import re
import shutil
import sys
import tempfile

# The boundary reports name the top. The models can carry another cell name (--cell).
TOP = "porphyry_fac"
CHECK_TOLERANCE = 0.02      # ps, both sides print two decimals
DELAY_TOLERANCE = 1.0       # ps, linear lookup between load points of the model's tables
PERIOD_TOLERANCE = 1.0      # ps
JOINT_TOLERANCE = 0.25      # ps, about twice the largest seen (0.11 at ss)


class CheckError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


GROUP_OPEN = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
GROUP_CLOSE = re.compile(r"^\}\s*;?$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


def split_arguments(text):
    quoted = re.findall(r'"([^"]*)"', text)
    if quoted:
        return quoted
    return [part.strip() for part in text.split(",") if part.strip()]


def logical_lines(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    pending, start = "", 0
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if stripped.endswith("\\"):
            if not pending:
                start = number
            pending += stripped[:-1]
            continue
        if pending:
            yield start, pending + stripped
            pending = ""
        else:
            yield number, stripped
    if pending:
        raise CheckError(f"{path}:{start}: continuation runs past the end of the file")


def parse_liberty(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such model")
    root = Group("file", [], 0)
    stack = [root]
    for number, line in logical_lines(path):
        if not line:
            continue
        match = GROUP_OPEN.match(line)
        if match:
            group = Group(match.group(1), split_arguments(match.group(2)), number)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if GROUP_CLOSE.match(line):
            if len(stack) == 1:
                raise CheckError(f"{path}:{number}: closing brace with no open group")
            stack.pop()
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].complex.setdefault(match.group(1), []).append(split_arguments(match.group(2)))
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    if len(stack) != 1:
        raise CheckError(f"{path}: group opened at line {stack[-1].line} is never closed")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


class Table:
    def __init__(self, group, templates, path):
        template = group.args[0] if group.args else "scalar"
        self.variables, self.indices = [], []
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{path}:{group.line}: unknown template {template}")
            variables, indices = templates[template]
            for position, variable in enumerate(variables):
                key = f"index_{position + 1}"
                index = numbers(group.complex[key][0][0]) if key in group.complex else indices[position]
                self.variables.append(variable)
                self.indices.append(index)
        if "values" not in group.complex:
            raise CheckError(f"{path}:{group.line}: table without values")
        self.values = [numbers(row) for row in group.complex["values"][0]]
        rows = len(self.indices[0]) if self.indices else 1
        columns = len(self.indices[1]) if len(self.indices) > 1 else None
        if len(self.values) != rows and not (columns is None and len(self.values) == 1):
            raise CheckError(f"{path}:{group.line}: table has {len(self.values)} rows, index has {rows}")
        if columns is None and len(self.values) == 1 and rows > 1:
            self.values = [[value] for value in self.values[0]]

    def lookup(self, point):
        if not self.variables:
            return self.values[0][0]
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise CheckError(f"no lookup value for {', '.join(missing)}")
        if len(self.variables) == 1:
            column = [row[0] for row in self.values]
            return interpolate(self.indices[0], column, point[self.variables[0]])
        across = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], across, point[self.variables[0]])


def interpolate(index, values, value):
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    share = (value - low) / (high - low)
    return values[position] + share * (values[position + 1] - values[position])


def read_model(path, cell_name=TOP):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise CheckError(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ps")
    load_unit = library.complex.get("capacitive_load_unit", [[None, None]])[0]
    if load_unit != ["1", "fF"]:
        raise CheckError(f"{path}: load unit {load_unit}, expected 1 fF")
    templates = {}
    for group in library.find("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        indices = [numbers(group.complex[key][0][0]) for key in ("index_1", "index_2") if key in group.complex]
        templates[group.args[0]] = (variables, indices)
    cells = [cell for cell in library.find("cell") if cell.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        name = pin.args[0]
        arcs = []
        for timing in pin.find("timing"):
            tables = {table.kind: Table(table, templates, path) for table in timing.groups}
            arcs.append({
                "type": timing.attributes.get("timing_type", "combinational"),
                "related": timing.attributes.get("related_pin", ""),
                "early": "sdf_cond" in timing.attributes,
                "tables": tables,
            })
        pins[name] = {
            "direction": pin.attributes.get("direction"),
            "capacitance": float(pin.attributes.get("capacitance", 0)),
            "clock": pin.attributes.get("clock") == "true",
            "arcs": arcs,
        }
    if not pins:
        raise CheckError(f"{path}: cell {cell_name} has no pins")
    return pins


# OWN REPORT
RECORDS = {
    "setup": 6, "hold": 6, "bound": 9, "unchecked": 2, "clock_to_output": 7,
    "clock": 3, "latency": 5, "period": 3, "period_pessimistic": 3, "joint": 9,
}


def read_report(path, mode, corner):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such report")
    report = {"checks": {}, "bounds": {}, "unchecked": set(), "outputs": {}, "clocks": {},
              "latency": {}, "period": {}, "period_pessimistic": {}, "inputs": set(), "joint": {}}
    header = ended = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise CheckError(f"{path}: empty report")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if ended:
            raise CheckError(f"{where}: line after the end record")
        if number == 1:
            if fields != ["boundary", TOP, "mode", mode, "corner", corner]:
                raise CheckError(f"{where}: header is not that of {mode} at {corner}: {line}")
            header = True
            continue
        if not fields:
            raise CheckError(f"{where}: blank line")
        kind = fields[0]
        if kind == "end":
            if len(fields) != 5 or fields[1] != "inputs" or fields[3] != "outputs":
                raise CheckError(f"{where}: unparsed line: {line}")
            ended = (int(fields[2]), int(fields[4]))
            continue
        if kind not in RECORDS or len(fields) != RECORDS[kind]:
            raise CheckError(f"{where}: unparsed line: {line}")
        try:
            if kind in ("setup", "hold"):
                _, port, clock, edge, value, endpoint = fields
                report["checks"][(port, kind, clock, edge)] = (float(value), endpoint)
                report["inputs"].add(port)
            elif kind == "bound":
                _, port, delay, edge, limit, start, data, setup, endpoint = fields
                report["bounds"][(port, edge)] = tuple(map(float, (limit, start, data, setup))) + (endpoint,)
                report["inputs"].add(port)
            elif kind == "joint":
                _, port, check, clock, edge, instance, cell, pins, term = fields
                key = (port, check, clock, edge)
                if key not in report["checks"] or term not in ("same", "apart"):
                    raise ValueError
                report["joint"].setdefault(key, []).append((instance, cell, pins, term))
            elif kind == "unchecked":
                report["unchecked"].add(fields[1])
            elif kind == "clock_to_output":
                _, port, clock, delay, edge, value, start = fields
                report["outputs"][(port, clock, delay, edge)] = (float(value), start)
            elif kind == "clock":
                report["clocks"][fields[1]] = fields[2]
            elif kind == "latency":
                _, clock, delay, edge, value = fields
                report["latency"][(clock, delay, edge)] = float(value)
            elif kind == "period":
                report["period"][fields[1]] = float(fields[2])
            elif kind == "period_pessimistic":
                report["period_pessimistic"][fields[1]] = float(fields[2])
        except ValueError:
            raise CheckError(f"{where}: unparsed line: {line}")
    if not header or not ended:
        raise CheckError(f"{path}: report has no end record, so it is cut short")
    if not report["checks"] and not report["outputs"]:
        raise CheckError(f"{path}: report holds no port figures")
    if not report["latency"] or not report["period"]:
        raise CheckError(f"{path}: report holds no clock figures")
    ports = report["inputs"] | report["unchecked"] | {key[0] for key in report["outputs"]}
    if len(ports) != sum(ended):
        raise CheckError(f"{path}: {len(ports)} ports reported, the end record counts {sum(ended)}")
    return report


# CONSTRAINTS
def read_constraints(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such constraints file")
    with open(path) as handle:
        text = handle.read()
    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    late = re.search(r"^\s*set_timing_derate\s+-late\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    early = re.search(r"^\s*set_timing_derate\s+-early\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)
    if not (load and late and early):
        raise CheckError(f"{path}: no set_load on all outputs or no cell derates")
    return {"load": float(load.group(1)), "max": float(late.group(1)), "min": float(early.group(1))}


# COMPARISON
CAUSES = {
    "equal": "model equals the block's own timing",
    "derate": "delay arcs are written without the block's derates; the level above applies its own",
    "joint inputs": "gate with two inputs of one product term on a net beside the path; the model writer "
                    "gives its output a faster slew than the timer, and the model asks more",
    "bound above": "reset bound (set_max_delay to the synchronizer) has no arc in the model; the level above carries it",
    "bound as check": "reset bound shown as a setup check on the clock, since the model writer leaves out exceptions with -to",
    "untimed": "no timed path in this mode (scan_en held at 0), and no arc in the model",
    "least period": "least period within 1 ps; the timer estimates the one through the lockup latches",
    "least period, reconvergence": "least period of the model above the block's own, and no higher than the block's own "
                                   "without reconvergence pessimism removal, which the model writer applies in part",
    "not measured": "minimum pulse width is not measured by the own report",
    "model only": "arc in the model with no figure in the own report",
    "report only": "figure in the own report with no arc in the model",
    "mismatch": "difference with no known cause",
}
FAILING = {"bound as check", "model only", "report only", "mismatch"}
EDGES = {"rise": "rise_constraint", "fall": "fall_constraint"}
DELAYS = {"rise": "cell_rise", "fall": "cell_fall"}


def table_value(arc, kind, point, where):
    if kind not in arc["tables"]:
        raise CheckError(f"{where}: arc {arc['type']} has no {kind} table")
    return arc["tables"][kind].lookup(point)


def compare(mode, corner, pins, report, constraints):
    rows = []

    def add(pin, arc, model, own, cause, note=""):
        difference = "" if model is None or own is None else f"{own - model:.2f}"
        rows.append((mode, corner, pin, arc,
                     "" if model is None else f"{model:.2f}",
                     "" if own is None else f"{own:.2f}", difference, cause, note))

    clock_ports = set(report["clocks"].values())
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input" and name not in clock_ports)
    outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    reported_outputs = {key[0] for key in report["outputs"]}
    reported = report["inputs"] | report["unchecked"] | reported_outputs
    missing = sorted(set(inputs + outputs) - reported)
    extra = sorted(reported - set(inputs + outputs))
    if missing:
        raise CheckError(f"{mode} {corner}: pins with no own figure: {' '.join(missing[:8])}")
    if extra:
        raise CheckError(f"{mode} {corner}: reported ports missing from the model: {' '.join(extra[:8])}")
    for clock, port in report["clocks"].items():
        if port not in pins or not pins[port]["clock"]:
            raise CheckError(f"{mode} {corner}: clock port {port} is missing from the model or not a clock")

    # INPUTS
    zero = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for port in inputs:
        arcs = [arc for arc in pins[port]["arcs"] if arc["type"] in ("setup_rising", "hold_rising")]
        others = [arc for arc in pins[port]["arcs"] if arc not in arcs]
        if others:
            raise CheckError(f"{mode} {corner}: {port} has arcs of kind {others[0]['type']}, not compared")
        modelled = set()
        for arc in arcs:
            check = arc["type"].split("_")[0]
            for edge, kind in EDGES.items():
                model = table_value(arc, kind, zero, f"{port}")
                modelled.add((check, arc["related"], edge))
                key = (port, check, arc["related"], edge)
                if key in report["checks"]:
                    own, endpoint = report["checks"][key]
                    shared = [gate for gate in report["joint"].get(key, []) if gate[3] == "same"]
                    note = " ".join([endpoint] + [f"{gate[0]} ({gate[1]} {gate[2]})" for gate in shared])
                    if abs(own - model) <= CHECK_TOLERANCE:
                        cause = "equal"
                    elif shared and 0 < model - own <= JOINT_TOLERANCE:
                        cause = "joint inputs"
                    else:
                        cause = "mismatch"
                    add(port, f"{check} {edge} {arc['related']}", model, own, cause, note)
                elif check == "setup" and (port, edge) in report["bounds"]:
                    limit, start, data, setup, endpoint = report["bounds"][(port, edge)]
                    add(port, f"{check} {edge} {arc['related']}", model, None, "bound as check",
                        f"bound {limit:.0f}, data {data:.2f}, setup {setup:.2f}")
                else:
                    add(port, f"{check} {edge} {arc['related']}", model, None, "model only")
        for key, (own, endpoint) in report["checks"].items():
            if key[0] == port and key[1:] not in modelled:
                add(port, f"{key[1]} {key[3]} {key[2]}", None, own, "report only", endpoint)
        for edge in EDGES:
            if (port, edge) in report["bounds"] and not any(arc["type"] == "setup_rising" for arc in arcs):
                limit, start, data, setup, endpoint = report["bounds"][(port, edge)]
                add(port, f"bound {edge}", None, data + setup, "bound above",
                    f"limit {limit:.0f} from the clock edge, {start:.2f} charged ahead of the port")
        if port in report["unchecked"]:
            add(port, "none", None, None, "untimed" if not arcs else "model only")

    # OUTPUTS
    for port in outputs:
        arcs = pins[port]["arcs"]
        if not arcs and port in report["unchecked"]:
            add(port, "none", None, None, "untimed")
            continue
        point = {"input_net_transition": 0.0,
                 "total_output_net_capacitance": constraints["load"] + pins[port]["capacitance"]}
        found = set()
        for arc in arcs:
            if arc["type"] != "rising_edge":
                raise CheckError(f"{mode} {corner}: {port} has arcs of kind {arc['type']}, not compared")
            delay = "min" if arc["early"] else "max"
            for edge, kind in DELAYS.items():
                model = table_value(arc, kind, point, port)
                key = (port, arc["related"], delay, edge)
                found.add(key)
                name = f"{delay} {edge} {arc['related']}"
                if key not in report["outputs"]:
                    add(port, name, model, None, "model only")
                    continue
                own, start = report["outputs"][key]
                derated = model * constraints[delay]
                if abs(own - model) <= DELAY_TOLERANCE:
                    cause = "equal"
                elif abs(own - derated) <= DELAY_TOLERANCE:
                    cause = "derate"
                else:
                    cause = "mismatch"
                add(port, name, model, own, cause, f"x{constraints[delay]} = {derated:.2f}; from {start}")
        for key, (own, start) in report["outputs"].items():
            if key[0] == port and key not in found:
                add(port, " ".join(key[2:]) + " " + key[1], None, own, "report only", start)

    # CLOCKS
    for clock, port in sorted(report["clocks"].items()):
        arcs = pins[port]["arcs"]
        for arc in arcs:
            kind = arc["type"]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                delay = kind[:3]
                for edge, table in DELAYS.items():
                    model = table_value(arc, table, {"input_net_transition": 0.0}, port)
                    own = report["latency"].get((clock, delay, edge))
                    if own is None:
                        add(port, f"{kind} {edge}", model, None, "model only")
                        continue
                    derated = model * constraints[delay]
                    cause = "equal" if abs(own - model) <= CHECK_TOLERANCE else (
                        "derate" if abs(own - derated) <= CHECK_TOLERANCE else "mismatch")
                    add(port, f"{kind} {edge}", model, own, cause, f"x{constraints[delay]} = {derated:.2f}")
            elif kind == "minimum_period":
                model = table_value(arc, "rise_constraint", {}, port)
                own = report["period"].get(clock)
                if own is None:
                    add(port, kind, model, None, "model only")
                    continue
                pessimistic = report["period_pessimistic"].get(clock)
                if abs(own - model) <= CHECK_TOLERANCE:
                    cause = "equal"
                elif abs(own - model) <= PERIOD_TOLERANCE:
                    cause = "least period"
                elif pessimistic is not None and own < model <= pessimistic + CHECK_TOLERANCE:
                    cause = "least period, reconvergence"
                else:
                    cause = "mismatch"
                add(port, kind, model, own, cause)
            elif kind == "min_pulse_width":
                for edge, table in EDGES.items():
                    model = table_value(arc, table, {"related_pin_transition": 0.0}, port)
                    add(port, f"{kind} {'high' if edge == 'rise' else 'low'}", model, None, "not measured")
            else:
                raise CheckError(f"{mode} {corner}: clock port {port} has arcs of kind {kind}, not compared")
        for delay in ("min", "max"):
            if not any(arc["type"] == f"{delay}_clock_tree_path" for arc in arcs):
                add(port, f"{delay}_clock_tree_path", None, report["latency"].get((clock, delay, "rise")), "report only")
    return rows


def summarize(rows, modes, corners):
    lines = []
    for mode in modes:
        for corner in corners:
            part = [row for row in rows if row[0] == mode and row[1] == corner]
            classes = {}
            for row in part:
                classes.setdefault(row[7], []).append(row)
            lines.append(f"{mode} {corner}: {len(part)} arcs")
            for cause in CAUSES:
                if cause not in classes:
                    continue
                members = classes[cause]
                sized = [row for row in members if row[6]]
                owned = [row for row in members if row[5]]
                if sized:
                    worst = max(sized, key=lambda row: abs(float(row[6])))
                    largest = f"largest {worst[6]} ps at {worst[2]} {worst[3]}"
                elif owned:
                    worst = max(owned, key=lambda row: abs(float(row[5])))
                    largest = f"largest own {worst[5]} ps at {worst[2]} {worst[3]}"
                else:
                    largest = f"e.g. {members[0][2]} {members[0][3]}"
                flag = "FAIL" if cause in FAILING else "ok"
                lines.append(f"  {flag:4} {cause:14} {len(members):5}  {largest}")
    return lines


def run(model_dir, report_dir, constraints_files, modes, corners, out, cell_name=TOP):
    rows = []
    for mode in modes:
        if mode not in constraints_files:
            raise CheckError(f"no constraints given for mode {mode}")
        constraints = read_constraints(constraints_files[mode])
        for corner in corners:
            pins = read_model(os.path.join(model_dir, f"{cell_name}_{mode}_{corner}.lib"), cell_name)
            report = read_report(os.path.join(report_dir, f"boundary_{mode}_{corner}.rpt"), mode, corner)
            rows.extend(compare(mode, corner, pins, report, constraints))
    if not rows:
        raise CheckError("no arcs compared")
    if out:
        with open(out, "w") as handle:
            handle.write("mode\tcorner\tpin\tarc\tmodel_ps\town_ps\tdifference_ps\tclass\tnote\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
    summary = summarize(rows, modes, corners)
    failing = sorted({row[7] for row in rows if row[7] in FAILING})
    return summary, failing


# SELF-TEST
def self_test(case_dir):
    good = os.path.join(case_dir, "good")
    constraints = {"func": os.path.join(good, "func.sdc")}

    def attempt(model_dir, report_dir, corners=("ss",), cell_name=TOP):
        try:
            summary, failing = run(model_dir, report_dir, constraints, ["func"], list(corners), None, cell_name)
            return "fail: " + " ".join(failing) if failing else "pass"
        except CheckError as error:
            return f"error: {error}"

    results = []
    outcome = attempt(good, good)
    results.append(("good case passes", outcome == "pass", outcome))

    with tempfile.TemporaryDirectory() as scratch:
        def variant(name, edit_model=None, edit_report=None):
            folder = os.path.join(scratch, name)
            shutil.copytree(good, folder)
            for filename, edit in ((f"{TOP}_func_ss.lib", edit_model), ("boundary_func_ss.rpt", edit_report)):
                if edit:
                    path = os.path.join(folder, filename)
                    with open(path) as handle:
                        text = handle.read()
                    with open(path, "w") as handle:
                        handle.write(edit(text))
            return folder

        folder = variant("unparsed", edit_model=lambda text: text.replace("direction : input;", "direction input", 1))
        outcome = attempt(folder, folder)
        results.append(("unparsed Liberty line", "unparsed line" in outcome, outcome))

        folder = variant("unparsed_report", edit_report=lambda text: text.replace("hold ", "hold: ", 1))
        outcome = attempt(folder, folder)
        results.append(("unparsed report line", "unparsed line" in outcome, outcome))

        def drop_pin(text):
            start = text.index('pin("cfg_in_valid")')
            depth, position = 0, text.index("{", start)
            while True:
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    return text[:text.rindex("\n", 0, start) + 1] + text[position + 1:]
        folder = variant("missing_pin", edit_model=drop_pin)
        outcome = attempt(folder, folder)
        results.append(("missing pin", "no own figure" in outcome or "missing from the model" in outcome, outcome))

        folder = variant("unreported_pin", edit_report=lambda text: text.replace("unchecked scan_en\n", "").replace(
            "end inputs 3", "end inputs 2"))
        outcome = attempt(folder, folder)
        results.append(("pin missing from the report", "no own figure" in outcome, outcome))

        outcome = attempt(good, good, corners=("ss", "ff"))
        results.append(("missing corner", "no such model" in outcome, outcome))

        folder = variant("empty", edit_report=lambda text: "")
        outcome = attempt(folder, folder)
        results.append(("empty report", "empty report" in outcome, outcome))

        folder = variant("cut", edit_report=lambda text: text[:text.index("\nend ")] + "\n")
        outcome = attempt(folder, folder)
        results.append(("report cut short", "no end record" in outcome, outcome))

        folder = variant("shifted", edit_report=lambda text: re.sub(r"^(setup cfg_in_valid core_clk rise) (\S+)",
                                                                      lambda match: f"{match.group(1)} {float(match.group(2)) + 5:.2f}",
                                                                      text, flags=re.M))
        outcome = attempt(folder, folder)
        results.append(("arc off by 5 ps", "mismatch" in outcome, outcome))

        # Least period of the model 1.8 ps above the block's own: known only up to the figure without
        # reconvergence pessimism removal.
        def period(own_shift, pessimistic_shift):
            def edit(text):
                match = re.search(r"^period core_clk (\S+)$", text, flags=re.M)
                value = float(match.group(1))
                line = f"period core_clk {value + own_shift:.2f}"
                if pessimistic_shift is not None:
                    line += f"\nperiod_pessimistic core_clk {value + pessimistic_shift:.2f}"
                return text[:match.start()] + line + text[match.end():]
            return edit
        folder = variant("period_reconvergence", edit_report=period(-1.8, 5.0))
        outcome = attempt(folder, folder)
        results.append(("least period 1.8 ps below the model, pessimistic bound above it", outcome == "pass", outcome))

        folder = variant("period_beyond", edit_report=period(-1.8, -1.0))
        outcome = attempt(folder, folder)
        results.append(("least period 1.8 ps below the model, pessimistic bound below it", "mismatch" in outcome, outcome))

        folder = variant("period_no_bound", edit_report=period(-1.8, None))
        outcome = attempt(folder, folder)
        results.append(("least period 1.8 ps below the model, no pessimistic bound", "mismatch" in outcome, outcome))

        folder = variant("period_above", edit_report=period(1.8, 5.0))
        outcome = attempt(folder, folder)
        results.append(("least period 1.8 ps above the model", "mismatch" in outcome, outcome))

        # Hold arc of cfg_in_valid asked 0.11 ps more by the model, beside a gate with joint inputs
        def joint(shift, term):
            def edit(text):
                text = re.sub(r"^(hold cfg_in_valid core_clk rise) (\S+) (\S+)$",
                              lambda match: f"{match.group(1)} {float(match.group(2)) + shift:.2f} {match.group(3)}\n"
                                            f"joint cfg_in_valid hold core_clk rise u_config._3289_ "
                                            f"AO32x1_ASAP7_75t_R A2,A3 {term}",
                              text, flags=re.M)
                return text
            return edit
        folder = variant("joint_same", edit_report=joint(-0.11, "same"))
        outcome = attempt(folder, folder)
        results.append(("joint inputs of one term, model 0.11 ps above", outcome == "pass", outcome))

        folder = variant("joint_apart", edit_report=joint(-0.11, "apart"))
        outcome = attempt(folder, folder)
        results.append(("joint inputs of two terms, model 0.11 ps above", "mismatch" in outcome, outcome))

        folder = variant("joint_below", edit_report=joint(0.11, "same"))
        outcome = attempt(folder, folder)
        results.append(("joint inputs of one term, model 0.11 ps below", "mismatch" in outcome, outcome))

        folder = variant("joint_far", edit_report=joint(-0.40, "same"))
        outcome = attempt(folder, folder)
        results.append(("joint inputs of one term, model 0.40 ps above", "mismatch" in outcome, outcome))

        folder = variant("joint_unmatched", edit_report=lambda text: text.replace(
            "unchecked scan_en\n", "unchecked scan_en\njoint scan_en hold core_clk rise u_config._3289_ AO32x1_ASAP7_75t_R A2,A3 same\n"))
        outcome = attempt(folder, folder)
        results.append(("joint record without its check", "unparsed line" in outcome, outcome))

        # Models of a derivative under its own cell name, beside reports that name the top
        derivative = f"{TOP}_compact"

        def rename_model(folder, cell_too):
            source = os.path.join(folder, f"{TOP}_func_ss.lib")
            with open(source) as handle:
                text = handle.read()
            if cell_too:
                text = text.replace(f'cell ("{TOP}")', f'cell ("{derivative}")')
            with open(os.path.join(folder, f"{derivative}_func_ss.lib"), "w") as handle:
                handle.write(text)
            os.unlink(source)
            return folder

        folder = rename_model(variant("derivative"), True)
        outcome = attempt(folder, folder, cell_name=derivative)
        results.append(("model of the derivative's cell", outcome == "pass", outcome))

        folder = rename_model(variant("derivative_cell_kept"), False)
        outcome = attempt(folder, folder, cell_name=derivative)
        results.append(("derivative's model holding the top's cell", f"no cell {derivative}" in outcome, outcome))

        outcome = attempt(good, good, cell_name=derivative)
        results.append(("top's model taken for the derivative's", "no such model" in outcome, outcome))

    for name, passed, outcome in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {outcome}")
    failed = sum(not passed for _, passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Liberty timing models against the block's own boundary timing.")
    parser.add_argument("--models", help="folder of CELL_MODE_CORNER.lib")
    parser.add_argument("--cell", default=TOP, help="cell of the models, which the reports name by the top's own name")
    parser.add_argument("--reports", help="folder of boundary_MODE_CORNER.rpt")
    parser.add_argument("--constraints", nargs="+", default=[], metavar="MODE=SDC")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--out", help="table of every arc, tab separated")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "liberty"))
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.cases)
    if not (args.models and args.reports):
        parser.error("--models and --reports are needed")
    constraints = dict(item.split("=", 1) for item in args.constraints)
    try:
        summary, failing = run(args.models, args.reports, constraints, args.modes, args.corners, args.out, args.cell)
    except CheckError as error:
        print(f"liberty check: {error}", file=sys.stderr)
        return 1
    print("\n".join(summary))
    if failing:
        print(f"liberty check failed: {', '.join(failing)}")
        return 1
    print("liberty check passed: every model arc is equal to the block's own timing or has a known cause")
    return 0


if __name__ == "__main__":
    sys.exit(main())
