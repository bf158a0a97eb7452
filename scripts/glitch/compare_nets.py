#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shutil
import sys
import tempfile
from collections import defaultdict

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "power"))
from layout import NON_INVERTING, LayoutError, open_text, read_def, read_lef, unescape  # noqa: E402
from pin_saif import SaifError, read_nets  # noqa: E402
from table import TableError, group_cells, read_power  # noqa: E402

SCOPE = ["glitch_replay", "dut"]
SUPPLIES = ("VDD", "VSS")
LEAST_NET_SHARE = 0.99
THRESHOLD = re.compile(r"_(SL|L|R)$")
REGISTER_SUFFIX = re.compile(r"\$_.*$")             # enable flops lose the E when clock-gated
SIZE = re.compile(r"(x\d+p?\d*f?|xp\d+)$")
THRESHOLD_RANK = {"SL": 0, "L": 1, "R": 2}     # higher rank, higher threshold
FOCUS_UNITS = ("u_replica", "u_syndrome", "u_locator")
SKIP_GROUPS = ("clock tree", "SRAM macros", "spares", "others")
TOP_NETS = 15
LENGTH_GROWTH = 1.2
CAP_GROWTH = 1.2
SKEW_GROWTH_PS = 5.0
WIDE_SKEW_PS = 30.0
SUM_TOLERANCE_MW = 0.002
SKEW_BINS = ((0, 10, "< 10"), (10, 30, "10-30"), (30, 60, "30-60"), (60, 100, "60-100"), (100, math.inf, ">= 100"))
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class CompareError(Exception):
    pass


def threshold_of(cell):
    match = THRESHOLD.search(cell or "")
    return match.group(1) if match else None


# ROUTED GEOMETRY
# Routed length sums the segments of every wiring statement of a net, vias and patches excluded.
def read_geometry(path):
    places = {}
    lengths = {}
    scale = None
    section = None
    net = None
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                for keyword in ("PLACED", "FIXED"):
                    if keyword in words:
                        at = words.index(keyword)
                        try:
                            places[unescape(words[1])] = (int(words[at + 2]), int(words[at + 3]))
                        except (IndexError, ValueError):
                            raise CompareError(f"{path}:{number}: cannot read the placement") from None
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    lengths[net] = 0
                keyword = next((word for word in ("ROUTED", "NEW") if word in words), None)
                if net is None or keyword is None:
                    continue
                body = line.split(keyword, 1)[1].split("RECT")[0]
                points = POINT.findall(body)
                previous = None
                for x, y in points:
                    if previous is None:
                        try:
                            previous = (int(x), int(y))
                        except ValueError:
                            raise CompareError(f"{path}:{number}: cannot read the wire of net {net}") from None
                        continue
                    try:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    except ValueError:
                        raise CompareError(f"{path}:{number}: cannot read the wire of net {net}") from None
                    lengths[net] += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                    previous = current
    if scale is None:
        raise CompareError(f"{path}: no DEF distance units")
    if not places or not lengths:
        raise CompareError(f"{path}: no placed components or no nets")
    if not any(lengths.values()):
        raise CompareError(f"{path}: no routed wires (not a routed layout)")
    return ({name: (x / scale, y / scale) for name, (x, y) in places.items()},
            {name: length / scale for name, length in lengths.items()})


# EXTRACTED CAPACITANCE
def read_spef(path):
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                scales = {"PF": 1e3, "FF": 1.0}
                if len(words) != 3 or words[2].upper() not in scales:
                    raise CompareError(f"{path}:{number}: cannot read the capacitance unit")
                unit = float(words[1]) * scales[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = unescape(words[1])
                else:
                    in_map = False
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise CompareError(f"{path}:{number}: cannot read the net line")
                try:
                    caps[unescape(names.get(words[1], words[1]))] = float(words[2])
                except ValueError:
                    raise CompareError(f"{path}:{number}: the net capacitance is not a number") from None
    if unit is None:
        raise CompareError(f"{path}: no capacitance unit")
    if not caps:
        raise CompareError(f"{path}: no extracted nets")
    return {name: cap * unit for name, cap in caps.items()}


# INPUT ARRIVALS
def read_arrivals(path):
    arrivals = defaultdict(dict)
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "pin", "arrival_ps"]:
            raise CompareError(f"{path}: the header is not instance cell pin arrival_ps")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                arrivals[fields[0]][fields[2]] = float(fields[3])
            except (IndexError, ValueError):
                raise CompareError(f"{path}:{number}: cannot read the line") from None
    if not arrivals:
        raise CompareError(f"{path}: no arrivals")
    return arrivals


def skew(arrivals, instance):
    values = list(arrivals.get(instance, {}).values())
    return max(values) - min(values) if len(values) > 1 else None


# STRUCTURAL KEYS
# Synthesis numbers its nets afresh in every release, so two nets of the same name can be
# unrelated. A net is keyed by the function of its driver and the keys of the driver's inputs,
# back to registers, macros and ports, which keep their names. Drive strength and threshold are
# left out of the function, and a non-inverting buffer passes its input's key on, so that
# resizing, recovery and repair buffers do not break a match. Keys that several nets share in a
# layout (a buffer tree, cloned gates) match nothing. A register keeps its name without the
# suffix of its kind, which changes where an enable became a clock gate.
def function_of(cell):
    return SIZE.sub("", THRESHOLD.sub("", cell.replace("_ASAP7_75t", "")))


def structural_keys(layout, masters, signal):
    driver = {}
    inputs = defaultdict(list)
    for net in signal:
        for component, pin in layout.nets[net]:
            if component is None:
                if layout.ports.get(pin) == "INPUT":
                    driver[net] = (None, pin)
            elif masters[layout.components[component]].pins.get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                inputs[component].append((pin, net))
    keys = {}
    expanded = set()
    for start in signal:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in keys:
                stack.pop()
                continue
            component, pin = driver.get(net, (None, None))
            if component is None:
                keys[net] = hash(("port", pin) if pin else ("undriven", net))
                stack.pop()
                continue
            master = masters[layout.components[component]]
            if master.kind in ("register", "macro", "gate"):
                keys[net] = hash((master.kind, REGISTER_SUFFIX.sub("", component), pin))
                stack.pop()
                continue
            if net not in expanded:
                expanded.add(net)
                pending = [source for _, source in inputs[component] if source not in keys and source not in expanded]
                if pending:
                    stack.extend(pending)
                    continue
            # An input still without a key closes a loop through logic
            sources = sorted(keys.get(source, hash(("loop", source))) for _, source in inputs[component])
            if master.kind == "buffer" and NON_INVERTING.match(master.name) and len(sources) == 1:
                keys[net] = sources[0]
            else:
                keys[net] = hash((function_of(master.name), pin, tuple(sources)))
            stack.pop()
    return keys, driver


# ONE RUN ON ITS LAYOUT
def read_run(run, layout_dir, arrivals_path, lef, label):
    files = {name: os.path.join(run, name) for name in ("zero.saif", "annotated.saif", "zero_power.tsv",
                                                       "annotated_power.tsv", "window.json")}
    files.update({name: os.path.join(layout_dir, name) for name in ("final.def", "final.spef")})
    files["arrivals"] = arrivals_path
    for name, path in files.items():
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CompareError(f"the {label} run lacks {path} (missing or empty)")
    with open(files["window.json"]) as stream:
        try:
            window = json.load(stream)
            span = int(window["to_ps"]) - int(window["from_ps"])
        except (ValueError, KeyError, TypeError):
            raise CompareError(f"{files['window.json']}: cannot read the window") from None
    toggles = {}
    for kind in ("zero", "annotated"):
        duration, nets = read_nets(files[f"{kind}.saif"], SCOPE)
        if duration != span:
            raise CompareError(f"{files[kind + '.saif']}: lasts {duration} ps, the window {span} ps")
        toggles[kind] = nets
    power = {kind: read_power(files[f"{kind}_power.tsv"], kind) for kind in ("zero", "annotated")}

    layout = read_def(files["final.def"])
    places, lengths = read_geometry(files["final.def"])
    caps = read_spef(files["final.spef"])
    arrivals = read_arrivals(files["arrivals"])
    masters = read_lef(lef)
    missing = sorted({cell for cell in layout.components.values() if cell not in masters})
    if missing:
        raise CompareError(f"master {missing[0]} is in no LEF file")

    # The run must come from this layout
    signal = [net for net in layout.nets if net not in SUPPLIES]
    for kind in ("zero", "annotated"):
        found = sum(net in toggles[kind] for net in signal)
        if found < LEAST_NET_SHARE * len(signal):
            raise CompareError(f"{label}: only {found} of {len(signal)} nets of {files['final.def']} have "
                               f"{kind} activity, so the run was not made on this layout")
        absent = [name for name in power[kind] if name not in layout.components]
        if absent:
            raise CompareError(f"{label}: {len(absent)} instances of the {kind} power table are not in "
                               f"{files['final.def']}, first {absent[0]}")
    logic = [name for name in layout.components if masters[layout.components[name]].kind in
             ("logic", "buffer", "register")]
    timed = sum(name in arrivals for name in logic)
    if timed < 0.9 * len(logic):
        raise CompareError(f"{label}: {files['arrivals']} times {timed} of {len(logic)} cells of the layout")
    group, _ = group_cells(layout, masters)
    keys, _ = structural_keys(layout, masters, signal)
    shared = defaultdict(int)
    for key in keys.values():
        shared[key] += 1

    # Glitch power by driver, split over its output nets by annotated toggles
    outputs = defaultdict(list)
    drivers = defaultdict(list)
    register_inputs = defaultdict(list)
    for net in signal:
        for component, pin in layout.nets[net]:
            if component is None:
                continue
            master = masters[layout.components[component]]
            if master.pins.get(pin) == "OUTPUT":
                outputs[component].append(net)
                drivers[net].append(component)
            elif master.kind == "register" and pin != "CLK":
                register_inputs[component].append(net)
    nets = {}
    rest = defaultdict(float)
    for instance, (cell, zero_mw, _) in power["zero"].items():
        delta = power["annotated"][instance][1] - zero_mw
        owner = group.get(instance) or "others"
        # A register's output does not glitch, its change comes from glitches at its inputs
        if masters[cell].kind == "register":
            driven = [net for net in register_inputs.get(instance, []) if net in toggles["annotated"]
                      and toggles["annotated"][net][3] > toggles["zero"].get(net, (0, 0, 0, 0))[3]]
        else:
            driven = [net for net in outputs.get(instance, []) if net in toggles["annotated"]]
        if not driven:
            rest[owner] += delta
            continue
        weights = [toggles["annotated"][net][3] - (toggles["zero"].get(net, (0, 0, 0, 0))[3]
                   if masters[cell].kind == "register" else 0) for net in driven]
        total = sum(weights)
        for net, weight in zip(driven, weights):
            share = weight / total if total else 1 / len(driven)
            record = nets.setdefault(net, {"power_mw": 0.0})
            record["power_mw"] += delta * share
    for net in signal:
        record = nets.setdefault(net, {"power_mw": 0.0})
        driver = drivers[net][0] if drivers[net] else None
        cell = layout.components.get(driver) if driver else None
        zero = toggles["zero"].get(net, (0, 0, 0, 0))[3]
        annotated = toggles["annotated"].get(net, (0, 0, 0, 0))[3]
        record.update({
            "unit": (group.get(driver) or "others") if driver else "ports", "driver": driver, "cell": cell,
            "vt": threshold_of(cell), "zero": zero, "annotated": annotated, "glitch": annotated - zero,
            "length_um": lengths.get(net, 0.0), "cap_ff": caps.get(net),
            "skew_ps": skew(arrivals, driver) if driver and masters[cell].kind in ("logic", "buffer") else None,
            "key": keys[net] if shared[keys[net]] == 1 else None,
            "local": (driver, function_of(cell)) if driver else None})
    units = defaultdict(lambda: {"cells": [], "length": 0.0, "nets": 0, "cap": 0.0})
    for name, owner in group.items():
        if owner and owner not in SKIP_GROUPS and name in places:
            units[owner]["cells"].append(places[name])
    for net, record in nets.items():
        if record["unit"] in units:
            units[record["unit"]]["length"] += record["length_um"]
            units[record["unit"]]["cap"] += record["cap_ff"] or 0.0
            units[record["unit"]]["nets"] += 1

    # Registers keep their names across releases, so the glitches at their data inputs compare
    # where the logic before them was mapped anew.
    registers = {}
    for instance, cell in layout.components.items():
        if masters[cell].kind != "register" or instance not in power["zero"]:
            continue
        data = [net for net in register_inputs.get(instance, []) if net in nets]
        registers[REGISTER_SUFFIX.sub("", instance)] = {
            "unit": group.get(instance) or "others", "cell": cell,
            "glitch": sum(max(nets[net]["glitch"], 0) for net in data),
            "power_mw": power["annotated"][instance][1] - power["zero"][instance][1],
            "arrival_ps": arrivals.get(instance, {}).get("D")}
    return {"nets": nets, "rest": dict(rest), "units": units, "span_ps": span, "registers": registers}


# COMPARISON
def unit_totals(run):
    totals = defaultdict(float)
    for record in run["nets"].values():
        totals[record["unit"]] += record["power_mw"]
    for unit, value in run["rest"].items():
        totals[unit] += value
    return totals


def check_totals(run, path, label):
    if not os.path.isfile(path):
        return None
    reported = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                continue
            try:
                reported[fields[0]] = float(fields[3])
            except (IndexError, ValueError):
                raise CompareError(f"{path}:{number}: cannot read the line") from None
    totals = unit_totals(run)
    for unit in FOCUS_UNITS:
        if unit in reported and abs(totals.get(unit, 0.0) - reported[unit]) > SUM_TOLERANCE_MW:
            raise CompareError(f"{label}: nets of {unit} sum to {totals.get(unit, 0.0):.4f} mW of glitch power, "
                               f"{path} has {reported[unit]:.4f} mW")
    return reported


def grew(new, old, factor):
    return new is not None and old is not None and old > 0 and new > factor * old


def flags(reference, current):
    result = []
    old_vt, new_vt = reference["vt"], current["vt"]
    if old_vt and new_vt and old_vt != new_vt:
        raised = THRESHOLD_RANK[new_vt] > THRESHOLD_RANK[old_vt]
        result.append("driver Vt raised" if raised else "driver Vt lowered")
        if raised and (current["skew_ps"] or 0.0) >= WIDE_SKEW_PS:
            result.append(f"Vt raised, inputs >= {WIDE_SKEW_PS:.0f} ps apart")
    if reference["cell"] and current["cell"]:
        if THRESHOLD.sub("", reference["cell"]) != THRESHOLD.sub("", current["cell"]):
            result.append("driver master changed")
    if grew(current["length_um"], reference["length_um"], LENGTH_GROWTH):
        result.append("wire length grew > 20%")
    if grew(current["cap_ff"], reference["cap_ff"], CAP_GROWTH):
        result.append("capacitance grew > 20%")
    if current["skew_ps"] is not None and reference["skew_ps"] is not None:
        if current["skew_ps"] > reference["skew_ps"] + SKEW_GROWTH_PS:
            result.append(f"input skew grew > {SKEW_GROWTH_PS:.0f} ps")
    return result


def skew_bin(value):
    if value is None:
        return "one input"
    return next(label for low, high, label in SKEW_BINS if value < high)


def pearson(pairs):
    if len(pairs) < 3:
        return None
    count = len(pairs)
    mean_x = sum(x for x, _ in pairs) / count
    mean_y = sum(y for _, y in pairs) / count
    cov = sum((x - mean_x) * (y - mean_y) for x, y in pairs)
    var_x = sum((x - mean_x) ** 2 for x, _ in pairs)
    var_y = sum((y - mean_y) ** 2 for _, y in pairs)
    return cov / math.sqrt(var_x * var_y) if var_x and var_y else None


def spread(unit):
    cells = unit["cells"]
    if not cells:
        return None
    xs = [x for x, _ in cells]
    ys = [y for _, y in cells]
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    return {"cells": len(cells), "width": max(xs) - min(xs), "height": max(ys) - min(ys),
            "mean_distance": sum(math.hypot(x - centre[0], y - centre[1]) for x, y in cells) / len(cells),
            "mean_length": unit["length"] / unit["nets"] if unit["nets"] else 0.0, "length": unit["length"],
            "cap": unit["cap"]}


def match(reference, current):
    old, new = reference["nets"], current["nets"]
    old_keys = {record["key"]: net for net, record in old.items() if record["key"] is not None}
    new_keys = {record["key"]: net for net, record in new.items() if record["key"] is not None}
    pairs = [(old_keys[key], new_keys[key]) for key in set(old_keys) & set(new_keys)]
    named = set(old) & set(new)
    same = sum(old[net]["key"] is not None and old[net]["key"] == new[net]["key"] for net in named)
    # Where the cones differ, a net keeps its match by name if the same instance drives it with
    # the same function in both layouts.
    taken = {net for pair in pairs for net in pair}
    local = [(net, net) for net in named if net not in taken and old[net]["local"] is not None
             and old[net]["local"] == new[net]["local"]]
    return sorted(pairs + local), len(named), same, len(local)


def compare(reference, current):
    old, new = reference["nets"], current["nets"]
    matched, _, _, _ = match(reference, current)
    summary = defaultdict(lambda: defaultdict(float))
    buckets = defaultdict(lambda: defaultdict(lambda: [0, 0.0, 0]))
    rows = defaultdict(list)
    structure = defaultdict(lambda: {"pairs": [], "both_mw": 0.0, "new_only_mw": 0.0})
    for old_net, net in matched:
        a, b = old[old_net], new[net]
        unit = b["unit"]
        delta = b["power_mw"] - a["power_mw"]
        summary[unit]["matched_nets"] += 1
        summary[unit]["matched_delta"] += delta
        causes = flags(a, b)
        for cause in causes or ["no change flagged"]:
            entry = buckets[unit][cause]
            entry[0] += 1
            entry[1] += delta
            entry[2] += b["glitch"] - a["glitch"]
        structure[unit]["pairs"].append((a["glitch"], b["glitch"]))
        if b["glitch"] > 0:
            structure[unit]["both_mw" if a["glitch"] > 0 else "new_only_mw"] += b["power_mw"]
        rows[unit].append((delta, net if net == old_net else f"{net} ({old_net})", a, b, causes))
    for net in set(new) - {pair[1] for pair in matched}:
        summary[new[net]["unit"]]["new_nets"] += 1
        summary[new[net]["unit"]]["new_mw"] += new[net]["power_mw"]
    for net in set(old) - {pair[0] for pair in matched}:
        summary[old[net]["unit"]]["old_nets"] += 1
        summary[old[net]["unit"]]["old_mw"] += old[net]["power_mw"]
    for unit, value in reference["rest"].items():
        summary[unit]["old_rest"] += value
    for unit, value in current["rest"].items():
        summary[unit]["new_rest"] += value
    return matched, summary, buckets, rows, structure


# REPORT
def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def write_report(reference, current, names, out):
    matched, summary, buckets, rows, structure = compare(reference, current)
    old_totals, new_totals = unit_totals(reference), unit_totals(current)
    units = sorted(unit for unit in set(old_totals) | set(new_totals)
                   if abs(old_totals.get(unit, 0.0)) > 0.001 or abs(new_totals.get(unit, 0.0)) > 0.001)
    _, named, same, local = match(reference, current)
    lines = [f"# Glitch power by net, {names[0]} to {names[1]}", ""]
    lines += [f"Nets matched: {len(matched)} of {len(reference['nets'])} in {names[0]} and "
              f"{len(current['nets'])} in {names[1]}, by the structural key of each net (its driver's function "
              f"and inputs back to named registers, macros and ports), or else by name where the same instance "
              f"drives the net with the same function ({local} nets). By name alone {named} nets match, and {same} "
              f"of them have the same key in both layouts. The rest are nets whose input cones differ (repair, "
              f"another mapping by synthesis) or unrelated nets that synthesis numbered alike.", "",
              "Glitch power of a net is the change from the zero-delay to the annotated run in the power of its "
              "driver (internal and switching, from the power table by instance), split over the driver's outputs "
              "by toggles. A register's change comes from glitches at its inputs, so it is put on its glitching "
              "input nets. Input skew is the latest minus the earliest latest-arrival at the driver's inputs, from "
              "the timer at TT in func.", ""]
    transitions = [defaultdict(int), defaultdict(int)]
    for side, run in enumerate((reference, current)):
        for record in run["nets"].values():
            transitions[side][record["unit"]] += record["glitch"]

    def energy(power_mw, count, span_ps):
        return power_mw * span_ps / count if count > 0 else None

    lines += ["## Units", "",
              "Energy is glitch power times the window over glitch transitions. The change of a unit is split "
              "into the change of its glitch transitions at the earlier energy per transition, and the change of "
              "that energy.", "",
              "| unit | glitch mW before | after | change | glitch transitions before | after | fJ per transition "
              "before | after | change from transitions | from energy | matched nets | change on matched | "
              "unmatched after (nets, mW) | unmatched before (nets, mW) | cells without nets |",
              "| --- " + "| ---: " * 14 + "|"]
    for unit in units:
        entry = summary[unit]
        before, after = old_totals.get(unit, 0.0), new_totals.get(unit, 0.0)
        counts = (transitions[0][unit], transitions[1][unit])
        part = (counts[1] - counts[0]) * before / counts[0] if counts[0] > 0 else 0.0
        lines.append(f"| {unit} | {before:.3f} | {after:.3f} | {after - before:+.3f} | {counts[0]} | {counts[1]} | "
                     f"{number(energy(before, counts[0], reference['span_ps']), 2)} | "
                     f"{number(energy(after, counts[1], current['span_ps']), 2)} | {part:+.3f} | "
                     f"{after - before - part:+.3f} | {int(entry['matched_nets'])} | {entry['matched_delta']:+.3f} | "
                     f"{int(entry['new_nets'])}, {entry['new_mw']:.3f} | {int(entry['old_nets'])}, "
                     f"{entry['old_mw']:.3f} | {entry['new_rest'] - entry['old_rest']:+.3f} |")
    lines += ["", "## Causes on matched nets", "",
              "A net can carry several causes, so rows of a unit overlap.", "",
              "| unit | cause | nets | glitch mW change | glitch transitions change |",
              "| --- | --- | ---: | ---: | ---: |"]
    for unit in FOCUS_UNITS:
        for cause, (count, delta, transitions) in sorted(buckets[unit].items(), key=lambda item: -item[1][1]):
            lines.append(f"| {unit} | {cause} | {count} | {delta:+.4f} | {transitions:+d} |")
    lines += ["", "## Same nets glitching", "",
              "| unit | correlation of glitch transitions | after, on nets glitching before mW | "
              "after, on nets new to glitching mW |", "| --- | ---: | ---: | ---: |"]
    for unit in FOCUS_UNITS:
        entry = structure[unit]
        lines.append(f"| {unit} | {number(pearson(entry['pairs']), 3)} | {entry['both_mw']:.3f} | "
                     f"{entry['new_only_mw']:.3f} |")
    lines += ["", "## Glitches at register inputs", "",
              "Registers are matched by name. Their own power change comes from the glitches at their data "
              "inputs.", "",
              "| unit | registers matched | glitch transitions at inputs before | after | correlation | "
              "register power change mW before | after | data arrival ps before, mean | after, mean |",
              "| --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |"]
    old_registers, new_registers = reference["registers"], current["registers"]
    both = sorted(set(old_registers) & set(new_registers))
    for unit in FOCUS_UNITS:
        members = [name for name in both if new_registers[name]["unit"] == unit]
        if not members:
            continue
        pairs = [(old_registers[name]["glitch"], new_registers[name]["glitch"]) for name in members]
        arrivals = [[side[name]["arrival_ps"] for name in members if side[name]["arrival_ps"] is not None]
                    for side in (old_registers, new_registers)]
        lines.append(f"| {unit} | {len(members)} | {sum(a for a, _ in pairs)} | {sum(b for _, b in pairs)} | "
                     f"{number(pearson(pairs), 3)} | "
                     f"{sum(old_registers[name]['power_mw'] for name in members):.4f} | "
                     f"{sum(new_registers[name]['power_mw'] for name in members):.4f} | "
                     f"{number(sum(arrivals[0]) / len(arrivals[0]) if arrivals[0] else None)} | "
                     f"{number(sum(arrivals[1]) / len(arrivals[1]) if arrivals[1] else None)} |")
    for unit in FOCUS_UNITS:
        members = sorted((name for name in both if new_registers[name]["unit"] == unit),
                       key=lambda name: old_registers[name]["glitch"] - new_registers[name]["glitch"])[:TOP_NETS]
        if not members:
            continue
        lines += ["", f"### Registers of {unit} with the largest rise of input glitches", "",
                  "| register | glitch transitions at inputs | power change uW | data arrival ps |",
                  "| --- | ---: | ---: | ---: |"]
        for name in members:
            a, b = old_registers[name], new_registers[name]
            lines.append(f"| {name} | {a['glitch']} to {b['glitch']} | {1e3 * a['power_mw']:.2f} to "
                         f"{1e3 * b['power_mw']:.2f} | {number(a['arrival_ps'])} to {number(b['arrival_ps'])} |")
    lines += ["", "## Glitch by driver function", "",
              "Functions with at least 1 uW of glitch power in either layout, all nets of the unit.", "",
              "| unit | function | nets before | after | glitch transitions before | after | glitch mW before | "
              "after |",
              "| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |"]
    for unit in FOCUS_UNITS:
        table = defaultdict(lambda: [0, 0, 0, 0, 0.0, 0.0])
        for side, run in enumerate((reference, current)):
            for record in run["nets"].values():
                if record["unit"] == unit and record["cell"]:
                    entry = table[function_of(record["cell"])]
                    entry[side] += 1
                    entry[2 + side] += record["glitch"]
                    entry[4 + side] += record["power_mw"]
        for function, entry in sorted(table.items(), key=lambda item: -max(item[1][4], item[1][5])):
            if max(entry[4], entry[5]) >= 0.001:
                lines.append(f"| {unit} | {function} | {entry[0]} | {entry[1]} | {entry[2]} | {entry[3]} | "
                             f"{entry[4]:.4f} | {entry[5]:.4f} |")
    lines += ["", "## Glitch by input skew of the driver", "",
              "| unit | skew ps | nets before | after | glitch mW before | after |",
              "| --- | --- | ---: | ---: | ---: | ---: |"]
    for unit in FOCUS_UNITS:
        table = defaultdict(lambda: [0, 0, 0.0, 0.0])
        for side, run in enumerate((reference, current)):
            for record in run["nets"].values():
                if record["unit"] == unit:
                    entry = table[skew_bin(record["skew_ps"])]
                    entry[side] += 1
                    entry[2 + side] += record["power_mw"]
        for label in [bin_label for _, _, bin_label in SKEW_BINS] + ["one input"]:
            entry = table[label]
            lines.append(f"| {unit} | {label} | {entry[0]} | {entry[1]} | {entry[2]:.4f} | {entry[3]:.4f} |")
    lines += ["", "## Placement", "",
              "| unit | layout | cells | box width um | box height um | mean distance to centre um | nets | "
              "mean routed length um | routed length um | capacitance pF |",
              "| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: | ---: | ---: |"]
    for unit in FOCUS_UNITS:
        for name, run in zip(names, (reference, current)):
            shape = spread(run["units"][unit])
            if shape:
                lines.append(f"| {unit} | {name} | {shape['cells']} | {shape['width']:.1f} | {shape['height']:.1f} | "
                             f"{shape['mean_distance']:.1f} | {run['units'][unit]['nets']} | "
                             f"{shape['mean_length']:.2f} | {shape['length']:.0f} | {shape['cap'] / 1e3:.2f} |")
    lines += ["", "## Driver thresholds", "", "| unit | layout | SL | L | R | glitch mW on SL | on L | on R |",
              "| --- | --- | ---: | ---: | ---: | ---: | ---: | ---: |"]
    for unit in FOCUS_UNITS:
        for name, run in zip(names, (reference, current)):
            counts = defaultdict(int)
            power = defaultdict(float)
            for record in run["nets"].values():
                if record["unit"] == unit and record["vt"]:
                    counts[record["vt"]] += 1
                    power[record["vt"]] += record["power_mw"]
            lines.append(f"| {unit} | {name} | {counts['SL']} | {counts['L']} | {counts['R']} | {power['SL']:.3f} | "
                         f"{power['L']:.3f} | {power['R']:.3f} |")
    for unit in FOCUS_UNITS:
        lines += ["", f"## Largest rises in {unit}", "",
                  "| net | driver before, after | glitch transitions | glitch uW | length um | capacitance fF | "
                  "input skew ps | causes |", "| --- | --- | ---: | ---: | ---: | ---: | ---: | --- |"]
        for delta, net, a, b, causes in sorted(rows[unit], key=lambda row: -row[0])[:TOP_NETS]:
            lines.append(f"| {net} | {a['cell']}, {b['cell']} | {a['glitch']} to {b['glitch']} | "
                         f"{1e3 * a['power_mw']:.1f} to {1e3 * b['power_mw']:.1f} | {a['length_um']:.1f} to "
                         f"{b['length_um']:.1f} | {number(a['cap_ff'])} to {number(b['cap_ff'])} | "
                         f"{number(a['skew_ps'])} to {number(b['skew_ps'])} | {', '.join(causes) or '-'} |")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "compare.md"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    header = ["net", "unit", "reference_net"] + [f"{field}_{side}" for side in ("before", "after") for field in
                                           ("cell", "zero", "annotated", "glitch", "power_uw", "length_um",
                                            "cap_ff", "skew_ps")]
    with open(os.path.join(out, "nets.tsv"), "w") as stream:
        stream.write("\t".join(header) + "\n")
        partner = {new_net: old_net for old_net, new_net in matched}
        entries = [(partner.get(net), net) for net in current["nets"]]
        entries += [(net, None) for net in set(reference["nets"]) - set(partner.values())]
        for old_net, new_net in sorted(entries, key=lambda entry: entry[1] or entry[0]):
            a, b = reference["nets"].get(old_net), current["nets"].get(new_net)
            fields = [new_net or old_net, (b or a)["unit"], old_net if a and b else "no"]
            for record in (a, b):
                if record is None:
                    fields += [""] * 8
                else:
                    fields += [record["cell"] or "", str(record["zero"]), str(record["annotated"]),
                               str(record["glitch"]), f"{1e3 * record['power_mw']:.3f}", f"{record['length_um']:.2f}",
                               number(record["cap_ff"], 3), number(record["skew_ps"], 1)]
            stream.write("\t".join(fields) + "\n")
    return lines


def run_compare(arguments):
    reference = read_run(arguments.reference, arguments.reference_layout, arguments.reference_arrivals, arguments.lef,
                         "reference")
    current = read_run(arguments.current, arguments.current_layout, arguments.current_arrivals, arguments.lef,
                       "current")
    for run, path, label in ((reference, arguments.reference, "reference"), (current, arguments.current, "current")):
        check_totals(run, os.path.join(path, "glitch.tsv"), label)
    names = (os.path.basename(os.path.normpath(arguments.reference)),
             os.path.basename(os.path.normpath(arguments.current)))
    return write_report(reference, current, names, arguments.out)


# SELF-TEST
# A two-cell layout whose NAND glitches more after its driver moved to RVT and its wire grew.
SELF_LEF = """MACRO NAND2xp33_ASAP7_75t_{vt}
 PIN A
  DIRECTION INPUT ;
 END A
 PIN B
  DIRECTION INPUT ;
 END B
 PIN Y
  DIRECTION OUTPUT ;
 END Y
END NAND2xp33_ASAP7_75t_{vt}
"""
SELF_DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
 - u_replica.g1 NAND2xp33_ASAP7_75t_{vt} + PLACED ( 0 0 ) N ;
 - u_replica.g2 NAND2xp33_ASAP7_75t_L + PLACED ( {x} 270 ) N ;
END COMPONENTS
PINS 2 ;
 - a + NET a + DIRECTION INPUT ;
 - y + NET y + DIRECTION OUTPUT ;
END PINS
NETS 3 ;
 - a ( PIN a ) ( u_replica.g1 A ) ( u_replica.g1 B ) ( u_replica.g2 B ) + USE SIGNAL
   + ROUTED M2 ( 0 0 ) ( 500 * ) ;
 - n1 ( u_replica.g1 Y ) ( u_replica.g2 A ) + USE SIGNAL
   + ROUTED M2 ( 0 0 ) ( {x} * ) NEW M3 ( {x} 0 ) ( * 270 ) ;
 - y ( u_replica.g2 Y ) ( PIN y ) + USE SIGNAL
   + ROUTED M2 ( {x} 270 ) ( * 540 ) ;
END NETS
END DESIGN
"""
SELF_SPEF = """*SPEF "ieee 1481-1999"
*C_UNIT 1 PF
*NAME_MAP
*1 a
*2 n1
*3 y
*D_NET *1 0.0005
*END
*D_NET *2 {cap}
*END
*D_NET *3 0.0004
*END
"""


def self_saif(toggles, scope="dut"):
    lines = ["(SAIFILE", "(DURATION 1000)", "(INSTANCE glitch_replay", f"(INSTANCE {scope}", "(NET"]
    lines += [f"({net} (T0 500) (T1 500) (TX 0) (TC {count}))" for net, count in toggles.items()]
    return "\n".join(lines + [")", ")", ")", ")"]) + "\n"


def self_power(glitch_w):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"u_replica.g1\tNAND2xp33_ASAP7_75t_R\t1e-6\t{1e-6 + glitch_w}\t1e-9\t0",
             "u_replica.g2\tNAND2xp33_ASAP7_75t_L\t1e-6\t1e-6\t1e-9\t0"]
    return "\n".join(rows) + "\n"


def self_case(root, name, vt, x, cap, zero, annotated, glitch_w):
    run = os.path.join(root, name)
    os.makedirs(run)
    files = {"zero.saif": self_saif(zero), "annotated.saif": self_saif(annotated),
             "zero_power.tsv": self_power(0.0), "annotated_power.tsv": self_power(glitch_w),
             "window.json": json.dumps({"from_ps": 0, "to_ps": 1000}), "final.def": SELF_DEF.format(vt=vt, x=x),
             "final.spef": SELF_SPEF.format(cap=cap),
             "arrivals.tsv": "instance\tcell\tpin\tarrival_ps\nu_replica.g1\tc\tA\t10\nu_replica.g1\tc\tB\t50\n"
                             "u_replica.g2\tc\tA\t80\nu_replica.g2\tc\tB\t20\n"}
    for file, text in files.items():
        with open(os.path.join(run, file), "w") as stream:
            stream.write(text)
    return run


def self_test():
    cases = []
    with tempfile.TemporaryDirectory() as root:
        lef = os.path.join(root, "cells.lef")
        with open(lef, "w") as stream:
            stream.write("".join(SELF_LEF.format(vt=vt) for vt in ("SL", "L", "R")))
        old = self_case(root, "old", "L", 1000, "0.0003", {"a": 10, "n1": 10, "y": 10}, {"a": 10, "n1": 14, "y": 12},
                        1e-6)
        new = self_case(root, "new", "R", 2000, "0.0006", {"a": 10, "n1": 10, "y": 10}, {"a": 10, "n1": 30, "y": 12},
                        4e-6)

        def arguments(reference=old, current=new, reference_arrivals=None):
            return argparse.Namespace(reference=reference, current=current, reference_layout=reference,
                                      current_layout=current, lef=[lef], out=os.path.join(root, "out"),
                                      reference_arrivals=reference_arrivals or os.path.join(reference, "arrivals.tsv"),
                                      current_arrivals=os.path.join(current, "arrivals.tsv"))

        def spoil(run, file, text):
            copy = os.path.join(root, f"spoilt_{len(cases)}")
            shutil.copytree(run, copy)
            with open(os.path.join(copy, file), "w") as stream:
                stream.write(text)
            return copy

        cases.append(("good pair", arguments(), True))
        cases.append(("empty SAIF", arguments(current=spoil(new, "annotated.saif", "")), False))
        cases.append(("SAIF without the scope", arguments(
            current=spoil(new, "zero.saif", self_saif({"a": 10, "n1": 10, "y": 10}, "other"))), False))
        cases.append(("SAIF cut short", arguments(current=spoil(new, "zero.saif", self_saif({"a": 1})[:-8])), False))
        cases.append(("power table header", arguments(current=spoil(new, "zero_power.tsv", "a\tb\n")), False))
        cases.append(("SPEF without nets", arguments(current=spoil(new, "final.spef", "*C_UNIT 1 PF\n")), False))
        cases.append(("DEF without wires", arguments(
            current=spoil(new, "final.def", re.sub(r"\+ ROUTED.*", ";", SELF_DEF.format(vt="R", x=1)))), False))
        cases.append(("no arrivals", arguments(reference_arrivals=os.path.join(root, "none.tsv")), False))
        cases.append(("arrivals without lines", arguments(
            reference_arrivals=os.path.join(spoil(old, "arrivals.tsv", "instance\tcell\tpin\tarrival_ps\n"),
                                            "arrivals.tsv")), False))
        cases.append(("unreadable unit table", arguments(current=spoil(new, "glitch.tsv", "unit\nu_replica\tx\n")),
                      False))
        cases.append(("run of another layout", arguments(
            current=spoil(new, "annotated.saif", self_saif({"b": 1, "c": 2, "d": 3}))), False))
        failed = []
        for name, case, good in cases:
            try:
                lines = run_compare(case)
                passed = any("| u_replica | driver Vt raised | 1 |" in line for line in lines)
            except (CompareError, SaifError, TableError, LayoutError, OSError) as error:
                print(f"self-test {name}: {error}")
                passed = False
            if passed != good:
                failed.append(name)
    print(f"self-test: {len(cases) - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Glitch power by net of two glitch-power runs and what changed at "
                                                 "each net between their layouts.")
    for side in ("reference", "current"):
        parser.add_argument(f"--{side}", help=f"glitch-power run folder of the {side} layout")
        parser.add_argument(f"--{side}-layout", help="its layout folder (final.def, final.spef)")
        parser.add_argument(f"--{side}-arrivals", help="input arrivals of its layout at TT")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    needed = ("reference", "current", "reference_layout", "current_layout", "reference_arrivals", "current_arrivals",
              "lef", "out")
    if any(getattr(arguments, name) is None for name in needed):
        parser.error("name both runs, their layouts and arrivals, --lef and --out, or give --self-test")
    try:
        lines = run_compare(arguments)
    except (CompareError, SaifError, TableError, LayoutError, OSError) as error:
        print(f"glitch compare: FAIL: {error}")
        return 1
    print("\n".join(lines[:40]))
    print(f"glitch compare: {os.path.join(arguments.out, 'compare.md')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
