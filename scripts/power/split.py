#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout import (LayoutError, buffer_roots, fan_in_domains, read_def, read_lef,  # noqa: E402
                    reaches_macro_input, trace_clocks)

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SUM_TOLERANCE = 0.005
HOLDING_LIMIT = 0.01                            # output toggles per clock cycle
TOP_GROUPS = 25
ACTIVITY_START = 'set "::so::activity('
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REPAIR_BUFFER = re.compile(r"^(rebuffer|input|output|max_length|load_slew)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_REASONS = (("setup", re.compile(r"^rebuffer\d+$")), ("slew and capacitance", re.compile(r"^load_slew\d+$")),
                  ("wire length", re.compile(r"^max_length\d+$")), ("input ports", re.compile(r"^input\d+$")),
                  ("output ports", re.compile(r"^output\d+$")), ("hold", HOLD_BUFFER))
TOP_TREES = 15
GROUP_SIZES = (1, 2, 4)                         # holding registers in a group, at least
SLACK_BINS = ((None, 25.0, "< 25 ps"), (25.0, 50.0, "25-50 ps"), (50.0, 100.0, "50-100 ps"),
              (100.0, 200.0, "100-200 ps"), (200.0, None, ">= 200 ps"))
UNCONSTRAINED = "unconstrained"
LOW_THRESHOLD = {"SL": "SLVT", "L": "LVT"}
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
REGISTER_SUFFIX = re.compile(r"\$_.*$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
GENERATE_INDEX = re.compile(r"\[\d+\]$")


class SplitError(Exception):
    pass


# CONFIGURATION
def read_config(path):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    included = config.get("include")
    if included:
        with open(included, "rb") as stream:
            base = tomllib.load(stream)
        base.update({key: value for key, value in config.items() if key != "include"})
        config = base
    macro_mw = config.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise SplitError(f"{path}: no [power.macro_mw] table with the power assumed for each SRAM")
    roots = []
    for clock in config.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []) and clock.get("name") not in roots:
            roots.append(clock["name"])
    if not roots:
        raise SplitError(f"{path}: no clock of the func mode under [[timing.clock]]")
    return {name: float(value) for name, value in macro_mw.items()}, roots


# SIGN-OFF FILES
def read_instances(path):
    if not os.path.exists(path):
        raise SplitError(f"{path} does not exist")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path}: column {', '.join(missing)} missing from the header")
        position = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(stream, 2):
            if not line.endswith("\n"):
                raise SplitError(f"{path}:{number}: last line is cut short (no line end)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SplitError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[position[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: a power value is not a number") from None
            if any(not math.isfinite(value) or value < 0 for value in values):
                raise SplitError(f"{path}:{number}: a power value is negative or not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * total:
                raise SplitError(f"{path}:{number}: total_w is not the sum of its three parts")
            name = fields[position["instance"]]
            if name in rows:
                raise SplitError(f"{path}:{number}: instance {name} listed twice")
            rows[name] = {"cell": fields[position["cell"]], "internal": internal * 1e3,
                          "switching": switching * 1e3, "leakage": leakage * 1e3, "total": total * 1e3}
    if not rows:
        raise SplitError(f"{path}: no instances")
    return rows


def read_report(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        return float(figures["power_mw"]), float(figures["macro_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SplitError(f"{path}: cannot read figures power_mw and macro_power_mw ({error})") from None


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            # The file ends in the Tcl that applies the rates, which is skipped.
            if not line.startswith(ACTIVITY_START):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise SplitError(f"{path}:{number}: cannot read the line")
            try:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise SplitError(f"{path}:{number}: toggle rate is not a number") from None
    if not activity:
        raise SplitError(f"{path}: no activity lines")
    return activity


def read_leakage(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) > 2 and words[0] == "leakage":
                values[words[1]] = " ".join(words[2:])
    for key in ("cells_mw", "macros_mw"):
        if key not in values:
            raise SplitError(f"{path}: no 'leakage {key}' line")
    return values


def read_slack(path):
    slack = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "slack_ps"]:
            raise SplitError(f"{path}: header is not instance, cell, slack_ps")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise SplitError(f"{path}:{number}: {len(fields)} fields, not 3")
            instance, cell, value = fields
            if value == UNCONSTRAINED:
                slack[instance] = (cell, None)
                continue
            try:
                slack[instance] = (cell, float(value))
            except ValueError:
                raise SplitError(f"{path}:{number}: slack is not a number") from None
            if not math.isfinite(slack[instance][1]):
                raise SplitError(f"{path}:{number}: slack is not finite")
    if not slack:
        raise SplitError(f"{path}: no cells")
    return slack


def read_setup_slack(path):
    try:
        with open(path) as stream:
            return 1e3 * float(json.load(stream)["figures"]["setup_slack_func_SS_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SplitError(f"{path}: cannot read figure setup_slack_func_SS_ns ({error})") from None


# SUMS
class Sum:
    def __init__(self):
        self.count = 0
        self.internal = self.switching = self.leakage = 0.0

    def add(self, row):
        self.count += 1
        self.internal += row["internal"]
        self.switching += row["switching"]
        self.leakage += row["leakage"]

    def merge(self, other):
        self.count += other.count
        self.internal += other.internal
        self.switching += other.switching
        self.leakage += other.leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def check_sum(label, parts, whole):
    """Rows of a table against the same cells counted another way."""
    if parts.count != whole.count or abs(parts.total - whole.total) > 1e-9 + 1e-6 * whole.total:
        raise SplitError(f"{label}: the rows give {parts.count} cells and {parts.total:.6f} mW, "
                         f"the cells themselves {whole.count} and {whole.total:.6f} mW")


def repair_reason(name):
    for reason, pattern in REPAIR_REASONS:
        if pattern.match(name):
            return reason
    return None


def short_master(cell):
    return cell.replace("_ASAP7_75t", "")


def slack_bin(value):
    if value is None:
        return UNCONSTRAINED
    for low, high, label in SLACK_BINS:
        if (low is None or value >= low) and (high is None or value < high):
            return label
    raise SplitError(f"slack {value} fits no bin")


def unit_of(name, cell_class):
    if cell_class == "clock tree":
        return "clock tree"
    if name.startswith("spare_"):
        return "spares"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    if REPAIR_BUFFER.match(name):
        return "repair buffers"
    if "." in name:
        return GENERATE_INDEX.sub("", name.split(".", 1)[0])
    return "others"


def register_group(name):
    return BIT_INDEX.sub("", REGISTER_SUFFIX.sub("", name))


# ANALYSIS
def analyse(arguments):
    macro_mw, roots = read_config(arguments.config)
    rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    power_mw, macro_power_mw = read_report(os.path.join(arguments.run, "report.json"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    masters = read_lef(arguments.lef)
    layout = read_def(arguments.def_path)

    # Table against the layout
    absent = [name for name in rows if name not in layout.components]
    if absent:
        raise SplitError(f"{len(absent)} instances of the table are not in {arguments.def_path}, "
                         f"first {absent[0]}")
    unlisted = [name for name in layout.components if name not in rows]
    if unlisted:
        raise SplitError(f"{len(unlisted)} components of {arguments.def_path} are not in the table, "
                         f"first {unlisted[0]}")
    for name, row in rows.items():
        if layout.components[name] != row["cell"]:
            raise SplitError(f"{name} is {row['cell']} in the table and {layout.components[name]} in the layout")
        if row["cell"] not in masters:
            raise SplitError(f"master {row['cell']} is in no LEF file")

    # Macro assumption and totals
    macro_counts = defaultdict(int)
    for row in rows.values():
        if masters[row["cell"]].kind == "macro":
            macro_counts[row["cell"]] += 1
    for cell in macro_counts:
        if cell not in macro_mw:
            raise SplitError(f"{arguments.config}: no power.macro_mw entry for {cell}")
    assumption = sum(count * macro_mw[cell] for cell, count in macro_counts.items())
    table_mw = sum(row["total"] for row in rows.values())
    expected = power_mw - assumption
    if abs(table_mw - expected) > SUM_TOLERANCE * expected:
        raise SplitError(f"the table sums to {table_mw:.4f} mW, report.json gives {power_mw:.4f} - "
                         f"{assumption:.3f} = {expected:.4f} mW")
    table_macro_mw = sum(row["total"] for row in rows.values() if masters[row["cell"]].kind == "macro")
    if abs(table_macro_mw - (macro_power_mw - assumption)) > SUM_TOLERANCE * expected:
        raise SplitError(f"the SRAMs of the table sum to {table_macro_mw:.4f} mW, report.json gives "
                         f"{macro_power_mw:.4f} - {assumption:.3f} mW")

    trace = trace_clocks(layout, masters, roots)
    if trace.crossed:
        raise SplitError(f"{len(trace.crossed)} cells are reached from two clock roots, first {trace.crossed[0]}")
    frequency = {}
    for root in roots:
        if root not in activity or activity[root] <= 0:
            raise SplitError(f"no toggle rate for clock root {root} in the activity")
        frequency[root] = activity[root] / 2

    # Classes
    cell_class = {}
    for name, row in rows.items():
        kind = masters[row["cell"]].kind
        if kind in ("macro", "physical"):
            cell_class[name] = kind
        elif kind == "gate" or name in trace.tree:
            cell_class[name] = "clock tree"
        elif kind == "register":
            cell_class[name] = "sequential"
        else:
            cell_class[name] = "combinational"
    combinational = {name for name, value in cell_class.items() if value == "combinational"}
    fan_in = fan_in_domains(layout, masters, trace, combinational)

    cell_mw = sum(row["total"] for name, row in rows.items() if cell_class[name] != "macro")
    result = {"roots": roots, "frequency": frequency, "power_mw": power_mw, "macro_power_mw": macro_power_mw,
              "assumption": assumption, "macro_counts": dict(macro_counts), "macro_mw": macro_mw,
              "table_mw": table_mw, "cell_mw": cell_mw, "other_loads": trace.other_loads}

    classes = defaultdict(Sum)
    units = defaultdict(Sum)
    trees = defaultdict(Sum)
    domains = defaultdict(Sum)
    hold = defaultdict(Sum)
    groups = {}
    no_activity = 0
    unrated = []
    holding = defaultdict(Sum)
    domain_of = {}
    for name, row in rows.items():
        kind = cell_class[name]
        classes[kind].add(row)
        if kind == "physical":
            domain_of[name] = "-"
            continue
        if kind == "macro":
            clocks = trace.macro_clocks.get(name, {})
            domain = "+".join(sorted({root for root, _ in clocks.values()})) or "no clock"
            domains[(domain, "SRAM macros")].add(row)
            domain_of[name] = domain
            continue
        units[unit_of(name, kind)].add(row)

        if kind == "clock tree":
            root = trace.tree.get(name, "no clock")
            part = "clock gates" if masters[row["cell"]].kind == "gate" else "buffers and inverters"
            trees[(root, part)].add(row)
            domains[(root, "clock tree")].add(row)
            domain = root
        elif kind == "sequential":
            root, gated = trace.sinks.get(name, ("no clock", False))
            domains[(root, "registers, gated clock" if gated else "registers, ungated clock")].add(row)
            domain = root
            toggles = None
            for pin in masters[row["cell"]].outputs():
                rate = activity.get(f"{name}.{pin}")
                if rate is None:
                    rate = activity.get(layout.pin_net.get((name, pin)))
                if rate is not None:
                    toggles = rate if toggles is None else max(toggles, rate)
            if toggles is None or root not in frequency:
                no_activity += 1
                per_cycle = None
                if root in frequency and not gated:
                    unrated.append(name)
            else:
                per_cycle = toggles / frequency[root]
            key = register_group(name)
            group = groups.setdefault(key, {"sum": Sum(), "held": {False: Sum(), True: Sum()}, "roots": set(),
                                            "gated": set(), "toggles": [], "held_toggles": {False: [], True: []}})
            group["sum"].add(row)
            group["roots"].add(root)
            group["gated"].add(gated)
            if per_cycle is not None:
                group["toggles"].append(per_cycle)
                if per_cycle < HOLDING_LIMIT:
                    group["held"][gated].add(row)
                    group["held_toggles"][gated].append(per_cycle)
                    if not gated:
                        holding[root].add(row)
        else:
            reached = fan_in.get(name, set())
            if len(reached) == 1:
                domain = next(iter(reached))
                domains[(domain, "combinational")].add(row)
            elif reached:
                domain = "both"
                domains[("both", "combinational feeding both domains")].add(row)
            else:
                domain = "none"
                domains[("none", "combinational feeding no register or SRAM")].add(row)
        domain_of[name] = domain

        if HOLD_BUFFER.match(name):
            hold["all"].add(row)
            if reaches_macro_input(layout, masters, name):
                hold["to SRAM inputs through buffers"].add(row)
            reached_macros = reaches_macro_input(layout, masters, name, inverters=True)
            if reached_macros:
                hold["to SRAM inputs through buffers and inverters"].add(row)
            for cell in reached_macros:
                hold[f"to {cell} inputs through buffers and inverters"].add(row)

    # The load rate of a group on an ungated clock needs every bit's toggle rate.
    if unrated:
        raise SplitError(f"{len(unrated)} registers on an ungated clock have no toggle rate, first {unrated[0]}")

    result.update(classes=classes, units=units, trees=trees, domains=domains, hold=hold, groups=groups,
                  no_activity=no_activity, cell_class=cell_class, domain_of=domain_of, rows=rows, holding=holding)
    result.update(repair_split(rows, masters, layout, cell_class, units))
    result.update(clock_levels(rows, trace, cell_class, classes, domains, roots))
    result.update(register_masters(rows, cell_class, classes))
    if arguments.slack:
        result.update(threshold_split(rows, masters, cell_class, read_slack(arguments.slack)))
        result["setup_slack_ps"] = read_setup_slack(os.path.join(arguments.run, "report.json"))
    return result


def repair_split(rows, masters, layout, cell_class, units):
    repair = {name for name in rows if repair_reason(name)}
    for name in repair:
        if masters[rows[name]["cell"]].kind != "buffer":
            raise SplitError(f"repair cell {name} is {rows[name]['cell']}, not a buffer or inverter")
        if cell_class[name] != "combinational":
            raise SplitError(f"repair cell {name} is counted as {cell_class[name]}")
    roots = buffer_roots(layout, masters, repair)

    reasons = defaultdict(Sum)
    buffer_trees = {}
    for name in sorted(repair):
        row = rows[name]
        reason = repair_reason(name)
        reasons[reason].add(row)
        net, driver = roots[name]
        tree = buffer_trees.get(net)
        if tree is None:
            if driver is None:
                unit = "ports"
            else:
                unit = unit_of(driver, cell_class[driver])
            tree = buffer_trees[net] = {"sum": Sum(), "driver": driver, "unit": unit, "reasons": defaultdict(int)}
        tree["sum"].add(row)
        tree["reasons"][reason] += 1

    # Sums
    by_unit = Sum()
    by_unit.merge(units.get("repair buffers", Sum()))
    by_unit.merge(units.get("hold buffers", Sum()))
    by_reason = Sum()
    for value in reasons.values():
        by_reason.merge(value)
    check_sum("repair buffers by reason", by_reason, by_unit)
    by_tree = Sum()
    for tree in buffer_trees.values():
        by_tree.merge(tree["sum"])
    check_sum("repair buffer trees", by_tree, by_reason)
    return {"reasons": reasons, "buffer_trees": buffer_trees}


def clock_levels(rows, trace, cell_class, classes, domains, roots):
    unlevelled = [name for name, kind in cell_class.items() if kind == "clock tree" and name not in trace.level]
    if unlevelled:
        raise SplitError(f"{len(unlevelled)} clock tree cells are reached from no clock root, first {unlevelled[0]}")
    levels = {}
    for name, level in trace.level.items():
        entry = levels.setdefault((trace.tree[name], level), {"cells": Sum(), "masters": defaultdict(int),
                                                             "registers": Sum(), "gated": 0})
        entry["cells"].add(rows[name])
        entry["masters"][short_master(rows[name]["cell"])] += 1
    for name, level in trace.sink_level.items():
        root, gated = trace.sinks[name]
        entry = levels.setdefault((root, level), {"cells": Sum(), "masters": defaultdict(int),
                                                  "registers": Sum(), "gated": 0})
        entry["registers"].add(rows[name])
        entry["gated"] += gated

    # Sums
    all_cells = Sum()
    for root in roots:
        cells = Sum()
        registers = Sum()
        for (level_root, _), entry in levels.items():
            if level_root == root:
                cells.merge(entry["cells"])
                registers.merge(entry["registers"])
        all_cells.merge(cells)
        clocked = Sum()
        for part in ("registers, ungated clock", "registers, gated clock"):
            clocked.merge(domains.get((root, part), Sum()))
        check_sum(f"registers at the leaves of {root}", registers, clocked)
    check_sum("clock tree levels", all_cells, classes.get("clock tree", Sum()))
    return {"levels": levels}


def register_masters(rows, cell_class, classes):
    by_master = defaultdict(Sum)
    for name, row in rows.items():
        if cell_class[name] == "sequential":
            by_master[row["cell"]].add(row)
    parts = Sum()
    for value in by_master.values():
        parts.merge(value)
    check_sum("registers by master", parts, classes.get("sequential", Sum()))
    return {"register_masters": by_master}


def threshold_split(rows, masters, cell_class, slack):
    low = {}
    whole = {suffix: Sum() for suffix in LOW_THRESHOLD}
    for name, row in rows.items():
        if cell_class[name] in ("macro", "physical"):
            continue
        match = THRESHOLD_SUFFIX.search(row["cell"])
        if not match:
            raise SplitError(f"{name}: no threshold voltage in master {row['cell']}")
        if match.group(1) in LOW_THRESHOLD:
            low[name] = match.group(1)
            whole[match.group(1)].add(row)
    missing = [name for name in low if name not in slack]
    if missing:
        raise SplitError(f"{len(missing)} low-Vt cells have no slack in the slack file, first {missing[0]}")
    for name in low:
        if slack[name][0] != rows[name]["cell"]:
            raise SplitError(f"{name} is {rows[name]['cell']} in the table and {slack[name][0]} in the slack file")

    by_unit = defaultdict(lambda: {"sum": Sum(), "bins": defaultdict(int)})
    by_bin = defaultdict(Sum)
    for name, suffix in low.items():
        row = rows[name]
        label = slack_bin(slack[name][1])
        entry = by_unit[(unit_of(name, cell_class[name]), suffix)]
        entry["sum"].add(row)
        entry["bins"][label] += 1
        by_bin[(label, suffix)].add(row)

    # Sums
    for suffix in LOW_THRESHOLD:
        units = Sum()
        bins = Sum()
        for (_, unit_suffix), entry in by_unit.items():
            if unit_suffix == suffix:
                units.merge(entry["sum"])
        for (_, bin_suffix), value in by_bin.items():
            if bin_suffix == suffix:
                bins.merge(value)
        check_sum(f"{LOW_THRESHOLD[suffix]} cells by unit", units, whole[suffix])
        check_sum(f"{LOW_THRESHOLD[suffix]} cells by slack", bins, whole[suffix])
    timed = [value for _, value in slack.values() if value is not None]
    if not timed:
        raise SplitError("no cell in the slack file is on a timed path")
    return {"low_threshold": by_unit, "low_bins": by_bin, "low_whole": whole, "least_slack_ps": min(timed)}


# TABLES
def percent(value, whole):
    return f"{100 * value / whole:.1f}" if whole else "-"


def line_values(total, whole):
    return [str(total.count), f"{total.internal:.3f}", f"{total.switching:.3f}", f"{total.leakage:.3f}",
            f"{total.total:.3f}", percent(total.total, whole)]


def markdown_table(header, lines):
    text = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    text += ["| " + " | ".join(line) + " |" for line in lines]
    return "\n".join(text) + "\n"


POWER_HEADER = ["cells", "internal mW", "switching mW", "leakage mW", "total mW", "% of cell power"]


def tables(result):
    whole = result["cell_mw"]
    sections = []                               # (title, header, lines, tsv rows)

    # Classes
    lines, tsv = [], []
    cell_sum = Sum()
    for name, label in (("clock tree", "clock tree"), ("sequential", "sequential"),
                        ("combinational", "combinational"), ("physical", "fill, decap and taps")):
        value = result["classes"].get(name, Sum())
        cell_sum.merge(value)
        lines.append([label] + line_values(value, whole))
        tsv.append(("class", label, "", value, ""))
    lines.append(["cells, total"] + line_values(cell_sum, whole))
    tsv.append(("class", "cells, total", "", cell_sum, ""))
    macro = result["classes"].get("macro", Sum())
    lines.append(["SRAM macros, apart"] + line_values(macro, whole)[:-1] + ["-"])
    tsv.append(("class", "SRAM macros", "", macro, ""))
    sections.append(("By class", ["class"] + POWER_HEADER, lines, tsv))

    # Units
    lines, tsv = [], []
    special = ("clock tree", "repair buffers", "hold buffers", "spares", "others")
    ordered = sorted((name for name in result["units"] if name not in special),
                     key=lambda name: -result["units"][name].total)
    for name in ordered + [name for name in special if name in result["units"]]:
        lines.append([name] + line_values(result["units"][name], whole))
        tsv.append(("unit", name, "", result["units"][name], ""))
    sections.append(("By unit", ["unit"] + POWER_HEADER, lines, tsv))

    # Clock trees
    lines, tsv = [], []
    for root in result["roots"] + ["no clock"]:
        parts = [(part, result["trees"][(root, part)]) for part in ("buffers and inverters", "clock gates")
                 if (root, part) in result["trees"]]
        if not parts:
            continue
        tree_sum = Sum()
        for part, value in parts:
            tree_sum.merge(value)
            lines.append([root, part] + line_values(value, whole))
            tsv.append(("clock tree", part, root, value, ""))
        lines.append([root, "total"] + line_values(tree_sum, whole))
        tsv.append(("clock tree", "total", root, tree_sum, ""))
    sections.append(("Clock trees", ["root", "part"] + POWER_HEADER, lines, tsv))

    # Domains
    lines, tsv = [], []
    order = ["clock tree", "registers, ungated clock", "registers, gated clock", "combinational"]
    for root in result["roots"] + ["no clock"]:
        parts = [(part, result["domains"][(root, part)]) for part in order if (root, part) in result["domains"]]
        if not parts:
            continue
        domain_sum = Sum()
        for part, value in parts:
            domain_sum.merge(value)
            lines.append([root, part] + line_values(value, whole))
            tsv.append(("domain", part, root, value, ""))
        lines.append([root, "total"] + line_values(domain_sum, whole))
        tsv.append(("domain", "total", root, domain_sum, ""))
    for (domain, part), value in sorted(result["domains"].items()):
        if domain in ("both", "none"):
            lines.append(["-", part] + line_values(value, whole))
            tsv.append(("domain", part, domain, value, ""))
    for (domain, part), value in sorted(result["domains"].items()):
        if part == "SRAM macros":
            lines.append([domain, "SRAM macros, apart"] + line_values(value, whole)[:-1] + ["-"])
            tsv.append(("domain", part, domain, value, ""))
    sections.append(("Clock domains", ["domain", "part"] + POWER_HEADER, lines, tsv))

    # Hold buffers
    lines, tsv = [], []
    shares = ["all", "to SRAM inputs through buffers", "to SRAM inputs through buffers and inverters"]
    for name in shares + sorted(key for key in result["hold"] if key not in shares):
        value = result["hold"].get(name, Sum())
        lines.append([name] + line_values(value, whole))
        tsv.append(("hold buffers", name, "", value, ""))
    sections.append(("Hold buffers", ["hold buffers"] + POWER_HEADER, lines, tsv))

    # Registers holding their value
    groups = result["groups"]
    for gated, title in ((False, "Ungated registers holding their value"),
                         (True, "Gated registers holding their value")):
        chosen = [(name, group) for name, group in groups.items() if group["held"][gated].count]
        chosen.sort(key=lambda item: -item[1]["held"][gated].total)
        all_sum = Sum()
        for _, group in chosen:
            all_sum.merge(group["held"][gated])
        lines = [[f"all {len(chosen)} groups", "", f"{all_sum.count}"] + line_values(all_sum, whole)[1:] + [""]]
        tsv = [("holding, " + ("gated" if gated else "ungated"), "all groups", "", all_sum, "")]
        for name, group in chosen:
            toggles = group["held_toggles"][gated]
            mean = sum(toggles) / len(toggles)
            clock = "+".join(sorted(group["roots"]))
            held = group["held"][gated]
            tsv.append(("holding, " + ("gated" if gated else "ungated"), name, clock, held, f"{100 * mean:.3f}"))
            if len(lines) <= TOP_GROUPS:
                lines.append([name, clock, f"{held.count}/{group['sum'].count}"] + line_values(held, whole)[1:]
                             + [f"{100 * mean:.3f}"])
        header = ["register group", "clock", "holding/all", "internal mW", "switching mW", "leakage mW",
                  "total mW", "% of cell power", "toggles per cycle % (holding)"]
        sections.append((title, header, lines, tsv))

    # Register groups by power
    lines, tsv = [], []
    ranked = sorted(groups.items(), key=lambda item: -item[1]["sum"].total)
    for name, group in ranked:
        clock = "+".join(sorted(group["roots"]))
        gating = {frozenset({False}): "ungated", frozenset({True}): "gated"}.get(frozenset(group["gated"]), "mixed")
        mean = sum(group["toggles"]) / len(group["toggles"]) if group["toggles"] else 0.0
        tsv.append(("register groups", name, f"{clock} {gating}", group["sum"], f"{100 * mean:.3f}"))
        if len(lines) < TOP_GROUPS:
            lines.append([name, clock, gating] + line_values(group["sum"], whole) + [f"{100 * mean:.3f}"])
    sections.append(("Register groups by power", ["register group", "clock", "clock gating"] + POWER_HEADER
                     + ["mean toggles per cycle %"], lines, tsv))

    # Ungated holding groups by size
    lines, tsv = [], []
    for root in result["roots"]:
        for size in GROUP_SIZES:
            chosen = [group for group in groups.values()
                      if group["roots"] == {root} and group["held"][False].count >= size]
            value = Sum()
            for group in chosen:
                value.merge(group["held"][False])
            if size == 1:
                check_sum(f"ungated holding registers of {root}", value, result["holding"].get(root, Sum()))
            label = f"groups of {size} or more holding registers"
            lines.append([root, label, str(len(chosen))] + line_values(value, whole))
            tsv.append(("holding groups by size", label, root, value, str(len(chosen))))
    sections.append(("Ungated holding registers by group size", ["clock", "groups", "count", "registers"]
                     + POWER_HEADER[1:], lines, tsv))

    # Repair buffers by reason
    lines, tsv = [], []
    patterns = {reason: pattern.pattern.strip("^$").replace("\\d+", "*") for reason, pattern in REPAIR_REASONS}
    repair_sum = Sum()
    for reason, _ in REPAIR_REASONS:
        value = result["reasons"].get(reason, Sum())
        repair_sum.merge(value)
        lines.append([reason, patterns[reason]] + line_values(value, whole))
        tsv.append(("repair buffers", reason, "", value, ""))
    lines.append(["all", ""] + line_values(repair_sum, whole))
    tsv.append(("repair buffers", "all", "", repair_sum, ""))
    sections.append(("Repair buffers by reason", ["reason", "instance names"] + POWER_HEADER, lines, tsv))

    # Repair buffer trees
    ranked = sorted(result["buffer_trees"].items(), key=lambda item: -item[1]["sum"].total)
    tree_sum = Sum()
    for _, tree in ranked:
        tree_sum.merge(tree["sum"])
    lines = [[f"all {len(ranked)} trees", "", "", ""] + line_values(tree_sum, whole)]
    tsv = [("repair trees", "all trees", "", tree_sum, "")]
    for net, tree in ranked[:TOP_TREES]:
        driver = short_master(result["rows"][tree["driver"]]["cell"]) if tree["driver"] else "port"
        lines.append([net, tree["unit"], driver, reason_mix(tree["reasons"])] + line_values(tree["sum"], whole))
        tsv.append(("repair trees", net, tree["unit"], tree["sum"], ""))
    sections.append((f"Repair buffer trees, top {TOP_TREES}", ["root net", "unit", "driver", "buffers by reason"]
                     + POWER_HEADER, lines, tsv))

    # Clock tree levels
    lines, tsv = [], []
    for root in result["roots"]:
        depth = max((level for level_root, level in result["levels"] if level_root == root), default=0)
        for level in range(1, depth + 1):
            entry = result["levels"].get((root, level))
            if entry is None:
                continue
            cells, registers = entry["cells"], entry["registers"]
            mix = ", ".join(f"{master} {count}" for master, count in
                            sorted(entry["masters"].items(), key=lambda item: (-item[1], item[0])))
            lines.append([root, str(level)] + line_values(cells, whole) + [mix or "-", str(registers.count),
                                                                        str(entry["gated"]), f"{registers.total:.3f}"])
            tsv.append(("clock levels", f"level {level}", root, cells, ""))
            tsv.append(("clock level registers", f"level {level}", root, registers, ""))
    sections.append(("Clock tree levels", ["clock", "level"] + POWER_HEADER
                     + ["masters", "registers clocked", "of which gated", "registers total mW"], lines, tsv))

    # Registers by master
    lines, tsv = [], []
    for master, value in sorted(result["register_masters"].items(), key=lambda item: -item[1].total):
        lines.append([short_master(master)] + line_values(value, whole))
        tsv.append(("registers by master", master, "", value, ""))
    sections.append(("Registers by master", ["master"] + POWER_HEADER, lines, tsv))

    # Low threshold voltage cells
    if "low_threshold" in result:
        labels = [label for _, _, label in SLACK_BINS] + [UNCONSTRAINED]
        lines, tsv = [], []
        for suffix in LOW_THRESHOLD:
            chosen = sorted(((unit, entry) for (unit, unit_suffix), entry in result["low_threshold"].items()
                             if unit_suffix == suffix), key=lambda item: -item[1]["sum"].total)
            for unit, entry in chosen:
                lines.append([LOW_THRESHOLD[suffix], unit] + line_values(entry["sum"], whole)
                             + [str(entry["bins"].get(label, 0)) for label in labels])
                tsv.append(("low threshold", unit, LOW_THRESHOLD[suffix], entry["sum"], ""))
            value = result["low_whole"][suffix]
            bins = [sum(entry["bins"].get(label, 0) for (_, unit_suffix), entry in result["low_threshold"].items()
                        if unit_suffix == suffix) for label in labels]
            lines.append([LOW_THRESHOLD[suffix], "all"] + line_values(value, whole) + [str(count) for count in bins])
            tsv.append(("low threshold", "all", LOW_THRESHOLD[suffix], value, ""))
        sections.append(("Low threshold voltage cells by unit, cells by worst setup slack at SS",
                         ["Vt", "unit"] + POWER_HEADER + labels, lines, tsv))
        lines, tsv = [], []
        for suffix in LOW_THRESHOLD:
            for label in labels:
                value = result["low_bins"].get((label, suffix), Sum())
                lines.append([LOW_THRESHOLD[suffix], label] + line_values(value, whole))
                tsv.append(("low threshold by slack", label, LOW_THRESHOLD[suffix], value, ""))
        sections.append(("Low threshold voltage cells by worst setup slack at SS", ["Vt", "slack"] + POWER_HEADER,
                         lines, tsv))
    return sections


def reason_mix(reasons):
    return ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items(), key=lambda item: -item[1]))


def write_outputs(result, sections, out, leakage):
    os.makedirs(out, exist_ok=True)
    whole = result["cell_mw"]
    counts = ", ".join(f"{count} x {result['macro_mw'][cell]} mW ({cell})"
                       for cell, count in sorted(result["macro_counts"].items()))
    text = ["# Power split\n",
            f"Cell power is {whole:.3f} mW: report.json gives power_mw {result['power_mw']:.3f} and "
            f"macro_power_mw {result['macro_power_mw']:.3f}. The table of instances sums to "
            f"{result['table_mw']:.3f} mW, which is power_mw less the SRAM assumption of "
            f"{result['assumption']:.3f} mW ({counts}). Percentages are of cell power, and the SRAMs "
            "are listed apart.\n",
            "Combinational cells are given to the clock domain of the registers and SRAM inputs that they "
            "feed, through combinational cells only. A register holds its value when its output toggles in "
            f"fewer than {100 * HOLDING_LIMIT:.0f}% of the cycles of its clock ("
            + ", ".join(f"{root} {result['frequency'][root] / 1e6:.1f} MHz" for root in result["roots"])
            + " in the activity). Ungated means that the clock pin is reached from the root through "
            "buffers and inverters only. Register groups are named without bit index and synthesis suffix.\n"]
    if result["no_activity"]:
        text.append(f"{result['no_activity']} registers have no toggle rate on their output and are left out "
                    "of the holding groups.\n")
    if result["other_loads"]:
        text.append(f"{len(result['other_loads'])} other pins are loads of clock nets (for example "
                    f"{result['other_loads'][0][0]} pin {result['other_loads'][0][1]}).\n")
    if "least_slack_ps" in result:
        text.append(f"Setup slack is the worst at the output pins of each cell, func mode at SS on the extracted "
                    f"layout. The least over all cells is {result['least_slack_ps']:.1f} ps, and report.json gives "
                    f"{result['setup_slack_ps']:.1f} ps (setup_slack_func_SS_ns), an offset of "
                    f"{result['least_slack_ps'] - result['setup_slack_ps']:+.1f} ps.\n")
    if leakage:
        tt_cells = result["classes"]["clock tree"].leakage + result["classes"]["sequential"].leakage \
            + result["classes"]["combinational"].leakage
        tt_macros = result["classes"]["macro"].leakage
        text.append("## Leakage\n")
        text.append(markdown_table(["", "cells mW", "SRAM macros mW"], [
            ["TT, workload (this table)", f"{tt_cells:.4f}", f"{tt_macros:.4f}"],
            ["slow corner", leakage["cells_mw"], leakage["macros_mw"]]]))
        text.append(f"Slow-corner libraries, by conditions and count: {leakage.get('conditions', 'not given')}. "
                    "The SRAMs have typical views only, which every corner shares.\n")
    for title, header, lines, _ in sections:
        text.append(f"## {title}\n")
        text.append(markdown_table(header, lines))
    with open(os.path.join(out, "split.md"), "w") as stream:
        stream.write("\n".join(text))

    with open(os.path.join(out, "split.tsv"), "w") as stream:
        stream.write("table\trow\tclock\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\t"
                     "cell_percent\ttoggles_per_cycle_percent\n")
        for _, _, _, tsv in sections:
            for table, row, clock, value, toggles in tsv:
                share = "" if row.startswith("SRAM") else percent(value.total, whole)
                stream.write("\t".join([table, row, clock, str(value.count), f"{value.internal:.6f}",
                                        f"{value.switching:.6f}", f"{value.leakage:.6f}", f"{value.total:.6f}",
                                        share, toggles]) + "\n")

    with open(os.path.join(out, "holding_ungated.tsv"), "w") as stream:
        stream.write("clock\tgroup\tholding_registers\tgroup_registers\tinternal_mw\tswitching_mw\tleakage_mw\t"
                     "total_mw\tmean_toggles_per_cycle_percent\tmost_toggles_per_cycle_percent\t"
                     "load_cycles_at_most_percent\n")
        chosen = [(name, group) for name, group in result["groups"].items() if group["held"][False].count]
        chosen.sort(key=lambda item: ("+".join(sorted(item[1]["roots"])), -item[1]["held"][False].total))
        for name, group in chosen:
            held = group["held"][False]
            toggles = group["held_toggles"][False]
            stream.write("\t".join([
                "+".join(sorted(group["roots"])), name, str(held.count), str(group["sum"].count),
                f"{held.internal:.6f}", f"{held.switching:.6f}", f"{held.leakage:.6f}", f"{held.total:.6f}",
                f"{100 * sum(toggles) / len(toggles):.4f}", f"{100 * max(toggles):.4f}",
                f"{min(100.0, 100 * sum(toggles)):.4f}"]) + "\n")

    with open(os.path.join(out, "repair_trees.tsv"), "w") as stream:
        stream.write("root_net\tunit\tdriver\tdriver_cell\tbuffers\treasons\tinternal_mw\tswitching_mw\t"
                     "leakage_mw\ttotal_mw\n")
        for net, tree in sorted(result["buffer_trees"].items(), key=lambda item: -item[1]["sum"].total):
            driver = tree["driver"] or "port"
            cell = result["rows"][tree["driver"]]["cell"] if tree["driver"] else "-"
            value = tree["sum"]
            stream.write("\t".join([net, tree["unit"], driver, cell, str(value.count), reason_mix(tree["reasons"]),
                                    f"{value.internal:.6f}", f"{value.switching:.6f}", f"{value.leakage:.6f}",
                                    f"{value.total:.6f}"]) + "\n")

    with open(os.path.join(out, "instances.tsv"), "w") as stream:
        stream.write("instance\tcell\tclass\tunit\tdomain\ttotal_mw\n")
        for name, row in result["rows"].items():
            kind = result["cell_class"][name]
            unit = "SRAM macros" if kind == "macro" else unit_of(name, kind)
            stream.write(f"{name}\t{row['cell']}\t{kind}\t{unit}\t{result['domain_of'][name]}\t{row['total']:.9f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder with power/, activity/ and report.json")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", default="signoff/porphyry_fac.toml")
    parser.add_argument("--leakage", help="output of flow/report_leakage.tcl")
    parser.add_argument("--slack", help="output of flow/report_cell_slack.tcl")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        leakage = read_leakage(arguments.leakage) if arguments.leakage else None
        result = analyse(arguments)
        sections = tables(result)
        write_outputs(result, sections, arguments.out, leakage)
    except (SplitError, LayoutError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"power split failed: {error}", file=sys.stderr)
        return 1
    print(f"cell power {result['cell_mw']:.3f} mW, table {result['table_mw']:.3f} mW, "
          f"written to {arguments.out}/split.md and split.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
