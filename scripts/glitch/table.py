#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "power"))
from layout import LayoutError, read_def, read_lef, trace_clocks  # noqa: E402
from split import unit_of  # noqa: E402

RUNS = ("zero", "annotated")
LABELS = {"zero": "zero-delay", "annotated": "annotated"}
CLOCK_ROOTS = ("core_clk", "lane_clk")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
WINDOW_LINE = re.compile(r"^GLITCH WINDOW from_ps (\d+) to_ps (\d+) core_cycles (\d+) replayed_cycles (\d+)$")
ANNOTATION_LINE = re.compile(r"^annotation cells (\d+) of (\d+), missing (\d+), wrong type (\d+), "
                             r"paths (\d+) of (\d+), errors (\d+)$")
VIOLATION_LINE = re.compile(r"^timing violations (\d+)$")
SRAM_LINE = re.compile(r"^GLITCH SRAM unknown (\d+) loaded (\d+) compared (\d+) different (\d+) first (\S+(?: \S+)?)$")
NAMED_PINS = 5
SAIF_ENTRY = re.compile(r"\(TX (\d+)\) \(TC (\d+)\)\)$")
LEAST_ANNOTATED = 0.99
GROUP_DEPTH = 12
OWN_GROUPS = ("clock tree", "spares", "others")


class TableError(Exception):
    pass


# WINDOW AND SIMULATIONS
def read_window(path):
    try:
        with open(path) as stream:
            window = json.load(stream)
        values = {key: int(window[key]) for key in ("first_cycle", "cycles", "from_ps", "to_ps", "sram_words",
                                                    "sram_words_unknown", "sram_words_compared")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise TableError(f"{path}: cannot read the window ({error})") from None
    if values["cycles"] <= 0 or values["to_ps"] <= values["from_ps"]:
        raise TableError(f"{path}: the window is empty")
    return {**window, **values}


def check_replay(path, window, run):
    with open(path) as stream:
        found = [WINDOW_LINE.match(line.strip()) for line in stream]
    found = [match for match in found if match]
    if len(found) != 1:
        raise TableError(f"{path}: {len(found)} window lines, expected one (the {LABELS[run]} replay did not finish)")
    start, end, cycles, replayed = (int(value) for value in found[0].groups())
    if (start, end) != (window["from_ps"], window["to_ps"]):
        raise TableError(f"{path}: the {LABELS[run]} replay covered {start} to {end} ps, the window is "
                         f"{window['from_ps']} to {window['to_ps']} ps")
    if cycles != window["cycles"] or replayed != window["first_cycle"] + window["cycles"]:
        asked = window["first_cycle"] + window["cycles"]
        raise TableError(f"{path}: the {LABELS[run]} replay ran {cycles} core cycles in the window "
                         f"({replayed} in all), {window['cycles']} were asked ({asked} in all)")


def check_annotation(path, run):
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    summaries = [ANNOTATION_LINE.match(line) for line in lines]
    summaries = [match for match in summaries if match]
    violations = [VIOLATION_LINE.match(line) for line in lines]
    violations = [int(match.group(1)) for match in violations if match]
    if run == "zero":
        if summaries:
            raise TableError(f"{path}: the zero-delay run was annotated with delays")
        return None
    if len(summaries) != 1:
        raise TableError(f"{path}: no delay annotation summary for the {LABELS[run]} run")
    cells, cells_total, missing, wrong, paths, paths_total, errors = (int(value) for value in summaries[0].groups())
    if cells_total == 0 or cells != cells_total or missing or wrong or errors or paths != paths_total or not paths:
        raise TableError(f"{path}: incomplete delay annotation: {summaries[0].group(0)}")
    if len(violations) != 1:
        raise TableError(f"{path}: no count of timing violations")
    return {"cells": cells, "paths": paths, "violations": violations[0]}


# SRAM STATE
# Each replay loads the SRAMs after its preamble and compares them with the RTL at the window start.
def check_sram(path, window, run):
    with open(path) as stream:
        found = [SRAM_LINE.match(line.strip()) for line in stream]
    found = [match for match in found if match]
    if len(found) != 1:
        raise TableError(f"{path}: {len(found)} SRAM lines, expected one (the {LABELS[run]} replay did not load "
                         f"or check its SRAMs)")
    unknown, loaded, compared, different = (int(value) for value in found[0].groups()[:4])
    if loaded != window["sram_words"]:
        raise TableError(f"{path}: the {LABELS[run]} replay loaded {loaded} SRAM words, the RTL saved "
                         f"{window['sram_words']}")
    if compared != window["sram_words_compared"]:
        raise TableError(f"{path}: the {LABELS[run]} replay compared {compared} SRAM words with the RTL, "
                         f"{window['sram_words_compared']} are known there")
    if different:
        raise TableError(f"{path}: {different} SRAM word(s) of the {LABELS[run]} replay differ from the RTL at the "
                         f"window start, first {found[0].group(5)}")
    return {"unknown_before_load": unknown, "loaded": loaded, "compared": compared}


# OUTPUTS AGAINST THE RTL
def read_samples(path, column):
    samples = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) <= column or not words[0].isdigit():
                raise TableError(f"{path}:{number}: cannot read the line")
            samples[int(words[0])] = words[column]
    return samples


def compare_outputs(record, samples, window, run):
    expected = read_samples(record, 4)
    observed = read_samples(samples, 2)
    last = window["first_cycle"] + window["cycles"]
    compared = 0
    for cycle in range(last):
        if cycle not in observed or cycle not in expected:
            raise TableError(f"{samples}: no outputs of core cycle {cycle} from the {LABELS[run]} replay or the RTL")
        want, got = expected[cycle], observed[cycle]
        if len(want) != len(got):
            raise TableError(f"{samples}: {len(got)} output bits in cycle {cycle}, the RTL has {len(want)}")
        for bit, (value, seen) in enumerate(zip(want, got)):
            if value in "01":
                if seen != value:
                    raise TableError(f"{samples}: the {LABELS[run]} netlist differs from the RTL in core cycle "
                                     f"{cycle}, output bit {len(want) - 1 - bit}")
                compared += cycle >= window["first_cycle"]
    if compared == 0:
        raise TableError(f"{samples}: no known output bit in the window to compare")
    return compared


# ACTIVITY
def check_activity(path, window, run):
    duration = None
    toggles = 0
    unknown = []
    instance = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE "):
                instance = line.split()[1]
            match = SAIF_ENTRY.search(line)
            if match:
                toggles += int(match.group(2))
                if int(match.group(1)):
                    unknown.append(f"{instance}/{line.split()[0].lstrip('(')}")
    if duration != window["to_ps"] - window["from_ps"]:
        raise TableError(f"{path}: the {LABELS[run]} activity lasts {duration} ps, the window "
                         f"{window['to_ps'] - window['from_ps']} ps")
    if toggles == 0:
        raise TableError(f"{path}: the {LABELS[run]} activity has no toggles")
    # Toggles through an unknown value are not counted, so any unknown time spoils the figure.
    if unknown:
        more = f" and {len(unknown) - NAMED_PINS} more" if len(unknown) > NAMED_PINS else ""
        raise TableError(f"{path}: {len(unknown)} pin(s) unknown for part of the {LABELS[run]} window: "
                         f"{', '.join(unknown[:NAMED_PINS])}{more}")
    return toggles


# POWER
def read_power(path, run):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise TableError(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise TableError(f"{path}:{number}: a power value is not a number") from None
            if any(not math.isfinite(value) or value < 0 for value in values):
                raise TableError(f"{path}:{number}: a power value is negative or not finite")
            rows[fields[0]] = (fields[1], values[0] + values[1], values[2])
    if not rows:
        raise TableError(f"{path}: no instances in the {LABELS[run]} power table")
    return rows


def check_power_log(path, run):
    with open(path) as stream:
        text = stream.read()
    annotated = re.search(r"^saif\s+(\d+)$", text, flags=re.M)
    left = re.search(r"^unannotated\s+(\d+)$", text, flags=re.M)
    if not annotated or not left:
        raise TableError(f"{path}: no activity annotation report in the {LABELS[run]} power run")
    share = int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(left.group(1)))
    if share < LEAST_ANNOTATED:
        raise TableError(f"{path}: {100 * share:.1f}% of the pins have activity in the {LABELS[run]} power run")
    return share


# GROUPS
def expected_units(path):
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    units = set(re.findall(r"\b\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(u_\w+)\s*\(", text))
    units |= set(re.findall(r"\bbegin\s*:\s*(g_\w+)", text))
    if not units:
        raise TableError(f"{path}: no unit instances")
    return units


# Cells that synthesis or the layout added at the top (repair and hold buffers, glue) are counted
# with the unit whose cells they drive, or failing that the unit that drives them.
def group_cells(layout, masters):
    trace = trace_clocks(layout, masters, [root for root in CLOCK_ROOTS if root in layout.ports])
    kind = {name: masters[cell].kind for name, cell in layout.components.items()}
    group = {}
    loose = []
    for name in layout.components:
        if kind[name] in ("macro", "physical"):
            group[name] = "SRAM macros" if kind[name] == "macro" else None
        elif kind[name] == "gate" or name in trace.tree:
            group[name] = "clock tree"
        else:
            unit = unit_of(name, kind[name])
            if unit in ("hold buffers", "repair buffers", "others"):
                loose.append(name)
            else:
                group[name] = unit

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    driving = defaultdict(list)
    driven = defaultdict(list)
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if component is None or kind.get(component) in (None, "physical"):
                continue
            if masters[layout.components[component]].pins.get(pin) == "OUTPUT":
                outputs[component].append(net)
                driving[net].append(component)
            else:
                inputs[component].append(net)
                driven[net].append(component)

    def search(start, forward):
        seen = {start}
        queue = deque([(start, 0)])
        found = Counter()
        while queue:
            name, depth = queue.popleft()
            nets = outputs[name] if forward else inputs[name]
            for net in nets:
                for other in (driven if forward else driving)[net]:
                    if other in seen:
                        continue
                    seen.add(other)
                    owner = group.get(other)
                    if owner and owner not in OWN_GROUPS and owner != "SRAM macros":
                        found[owner] += 1
                    elif owner is None and kind[other] not in ("macro", "physical") and depth < GROUP_DEPTH:
                        queue.append((other, depth + 1))
            if found:
                break
        return found.most_common(1)[0][0] if found else None

    for name in loose:
        group[name] = search(name, True) or search(name, False) or "others"
    return group, len(loose)


# TABLE
def sums(rows, group, run, path):
    totals = defaultdict(lambda: [0.0, 0.0])
    absent = [name for name, owner in group.items() if owner and name not in rows]
    if absent:
        raise TableError(f"{path}: {len(absent)} cells of the layout are missing from the {LABELS[run]} "
                         f"power table, first {absent[0]}")
    unknown = [name for name in rows if name not in group]
    if unknown:
        raise TableError(f"{path}: {len(unknown)} instances of the {LABELS[run]} power table are not in the "
                         f"layout, first {unknown[0]}")
    for name, (_, dynamic, leakage) in rows.items():
        owner = group[name]
        if owner:
            totals[owner][0] += dynamic
            totals[owner][1] += leakage
    return totals


def build_table(arguments):
    window = read_window(arguments.window)
    facts = {"window": window, "runs": {}}
    for run in RUNS:
        check_replay(getattr(arguments, f"{run}_log"), window, run)
        annotation = check_annotation(getattr(arguments, f"{run}_annotation"), run)
        compared = compare_outputs(arguments.record, getattr(arguments, f"{run}_samples"), window, run)
        toggles = check_activity(getattr(arguments, f"{run}_saif"), window, run)
        sram = check_sram(getattr(arguments, f"{run}_log"), window, run)
        share = check_power_log(getattr(arguments, f"{run}_power_log"), run)
        facts["runs"][run] = {"annotation": annotation, "output_bits_compared": compared, "toggles": toggles,
                              "sram": sram, "pins_annotated": share}

    layout = read_def(arguments.def_path)
    masters = read_lef(arguments.lef)
    missing_masters = sorted({cell for cell in layout.components.values() if cell not in masters})
    if missing_masters:
        raise TableError(f"master {missing_masters[0]} is in no LEF file")
    group, loose = group_cells(layout, masters)
    facts["cells_outside_units"] = loose
    facts["cells_left_in_others"] = sum(owner == "others" for owner in group.values())
    totals = {run: sums(read_power(getattr(arguments, f"{run}_power"), run), group, run,
                        getattr(arguments, f"{run}_power")) for run in RUNS}

    units = expected_units(arguments.rtl)
    present = {owner for owner in group.values() if owner}
    expected = sorted(unit for unit in units if any(
        owner == unit and masters[layout.components[name]].kind in ("register", "logic", "buffer")
        and not layout.components[name].startswith("TIE") for name, owner in group.items()))
    if not expected:
        raise TableError("no unit of the RTL has cells in the layout")
    for run in RUNS:
        for unit in expected:
            if totals[run].get(unit, [0.0, 0.0])[0] <= 0:
                raise TableError(f"unit {unit} has no dynamic power in the {LABELS[run]} run")
    strays = sorted(present - units - set(OWN_GROUPS) - {"SRAM macros"})
    if strays:
        raise TableError(f"cells of the layout fall in groups that are no unit of the RTL: {', '.join(strays)}")

    order = sorted(present - set(OWN_GROUPS) - {"SRAM macros"}) + [name for name in OWN_GROUPS if name in present]
    lines = []
    for name in order:
        zero = sum(totals["zero"][name])
        annotated = sum(totals["annotated"][name])
        if zero <= 0:
            raise TableError(f"group {name} draws no power in the zero-delay run")
        lines.append((name, zero, annotated))
    zero_sum = sum(line[1] for line in lines)
    annotated_sum = sum(line[2] for line in lines)
    macros = [sum(totals[run].get("SRAM macros", [0.0, 0.0])) for run in RUNS]
    facts["expected_units"] = expected
    return lines, (zero_sum, annotated_sum), macros, facts


def write_table(lines, total, macros, facts, out):
    rows = [(name, zero, annotated, annotated - zero, 100 * (annotated - zero) / zero)
            for name, zero, annotated in lines]
    rows.append(("total", total[0], total[1], total[1] - total[0], 100 * (total[1] - total[0]) / total[0]))
    header = ("unit", "zero_delay_mw", "annotated_mw", "difference_mw", "share_pct")
    tsv = ["\t".join(header)] + ["\t".join([row[0]] + [f"{value:.4f}" for value in row[1:4]] + [f"{row[4]:.2f}"])
                                 for row in rows]
    markdown = ["| unit | zero-delay mW | annotated mW | difference mW | glitch share |",
                "| --- | ---: | ---: | ---: | ---: |"]
    markdown += [f"| {row[0]} | {row[1]:.3f} | {row[2]:.3f} | {row[3]:+.3f} | {row[4]:+.1f}% |" for row in rows]
    window = facts["window"]
    start = window.get("record_start_ps", 0)
    annotated = facts["runs"]["annotated"]["annotation"]
    notes = [
        "",
        f"Window: core cycles {window['first_cycle']} to {window['first_cycle'] + window['cycles']} of the workload "
        f"({window['cycles']} cycles, {window['from_ps'] - start} to {window['to_ps'] - start} ps of the workload), "
        f"{window['first_cycle'] - window.get('search_start_cycle', 0)} cycles into the search, after a scan "
        f"shift of {window.get('preamble_cycles', 0)} cycles that leaves every register known.",
        f"After the scan shift both replays load every SRAM word and read data register with the RTL's value at "
        f"the window start ({window['sram_words']} in all, "
        f"{facts['runs']['annotated']['sram']['unknown_before_load']} of them unknown in the annotated replay until "
        f"then). The {window['sram_words_unknown']} that the RTL leaves unknown are loaded as zero. At the window "
        f"start both replays equal the RTL in the {window['sram_words_compared']} words it knows.",
        f"Standard cells at TT in func, leakage included. SRAM macros from their Liberty views, not in the "
        f"total: {macros[0]:.3f} mW zero-delay, {macros[1]:.3f} mW annotated.",
        f"Delays on {annotated['cells']} cells and {annotated['paths']} paths; "
        f"{annotated['violations']} timing check violations reported.",
        f"{facts['cells_outside_units']} cells outside the units (repair and hold buffers, glue) are counted with "
        f"the unit they drive, or else the one that drives them; {facts['cells_left_in_others']} stay in others.",
    ]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "glitch.tsv"), "w") as stream:
        stream.write("\n".join(tsv) + "\n")
    with open(os.path.join(out, "glitch.md"), "w") as stream:
        stream.write("\n".join(markdown + notes) + "\n")
    with open(os.path.join(out, "checks.json"), "w") as stream:
        json.dump(facts, stream, indent=1)
    print("\n".join(markdown + notes))


def main():
    parser = argparse.ArgumentParser(description="Glitch power by unit from a zero-delay and an annotated run.")
    parser.add_argument("--window", required=True)
    parser.add_argument("--record", required=True, help="outputs of the RTL run")
    for run in RUNS:
        for item in ("log", "annotation", "samples", "saif", "power", "power_log"):
            option = f"--{run}-{item.replace('_', '-')}"
            parser.add_argument(option, dest=f"{run}_{item}", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True, help="top-level RTL, for the unit instances")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        lines, total, macros, facts = build_table(arguments)
    except (TableError, LayoutError, OSError) as error:
        print(f"glitch table: FAIL: {error}")
        return 1
    write_table(lines, total, macros, facts, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
