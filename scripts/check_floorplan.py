#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import tkinter

SETTINGS = "flow/settings.tcl"
CASE_GENERATOR = "tests/cases/floorplan/make_case.py"

SOUTH_PORTS = re.compile(r"^(cap_valid|cap_start|cap_data\[\d+\]|lane_clk|lane_rst_n|set_valid|set_ready|set_data\[\d+\]|set_lane\[\d+\])$")
NORTH_PORTS = re.compile(r"^(cfg_\w+(\[\d+\])?|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|core_clk|core_rst_n)$")
SUPPLY_PORTS = {"VDD", "VSS"}
PIN_COUNT = 688
TAP_CELLS = re.compile(r"^TAPCELL_")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP)")
CELL_GROWTH_LIMIT = 0.24        # repair and clock tree, over the cell area frozen with the outline


# SETTINGS
def read_settings(path=SETTINGS):
    """Sources the flow settings in a bare Tcl interpreter, so the check sees the flow's own numbers."""
    tcl = tkinter.Tcl()
    tcl.eval("proc set_thread_count {args} {}")
    tcl.eval("set ::env(FLOW_DIR) {}")
    tcl.eval("if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }")
    tcl.eval(f"source {{{path}}}")
    settings = {}
    for name in tcl.eval("info globals").split():
        if tcl.eval(f"array exists ::{name}") == "1":
            settings[name] = {key: tcl.eval(f"set ::{name}({key})").split() for key in tcl.eval(f"array names ::{name}").split()}
        elif not name.startswith("tcl") and name not in ("env", "argv", "argv0", "argc", "auto_path", "auto_index"):
            settings[name] = tcl.eval(f"set ::{name}")
    return settings


def number(settings, name):
    return float(settings[name])


# LEF
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF
class Layout:
    def __init__(self, path):
        self.components = {}      # name: [master, x, y, orient, status]
        self.pins = {}            # name: [layer, x, y, (x0, y0, x1, y1)]
        self.nets = {}            # name: [(component or "PIN", pin)]
        self.rows = []            # (x, y, count, step)
        self.die = None
        self.units = 1000
        self.read(path)

    def read(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in box.groups()]
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, count, step / self.units))
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = [master, int(x) / self.units, int(y) / self.units, orient, status]
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                self.components[name] = [master, None, None, None, "UNPLACED"]
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not name:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if layer and place:
                shape = tuple(int(value) / self.units for value in layer.groups()[1:])
                self.pins[name.group(1)] = [layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units, shape]
            else:
                self.pins[name.group(1)] = None
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            body = entry.split("+")[0]
            self.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


# CHECKS
class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, what):
        print(("PASS  " if ok else "FAIL  ") + what)
        if not ok:
            self.failures.append(what)


def bounding_box(component, sizes):
    master, x, y, orient, _ = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_layout(layout, settings, report, final=False):
    sizes = read_sizes(settings["lef_files"].split())
    margin = number(settings, "core_margin")
    core = (margin, margin, margin + number(settings, "core_width"), margin + number(settings, "core_height"))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    spans = {name: tuple(float(value) for value in span) for name, span in settings["region_span"].items()}

    # OUTLINE
    die = layout.die
    report.check(abs(die[2] - number(settings, "die_width")) < 0.01 and abs(die[3] - number(settings, "die_height")) < 0.01,
                 f"die {die[2]:.3f} x {die[3]:.3f} um as the settings derive it")

    missing = sorted({component[0] for component in layout.components.values()} - set(sizes))
    report.check(not missing, f"every master has a LEF size {missing[:5] if missing else ''}")
    if missing:
        return
    unplaced = [name for name, component in layout.components.items() if component[4] == "UNPLACED"]
    report.check(not unplaced, f"every instance is placed ({len(unplaced)} not)")
    if unplaced:
        return

    # MACROS
    macros = {name: component for name, component in layout.components.items()
              if component[0] in ("fakeregfile_128x64", "fakeram_256x64")}
    report.check(len(macros) == 18, f"18 macros ({len(macros)} found)")
    banks = {}
    for name, component in macros.items():
        match = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
        if component[0] == "fakeregfile_128x64" and match:
            banks[int(match.group(1))] = component
    report.check(sorted(banks) == list(range(16)), "16 banks named by index")
    for name, component in macros.items():
        report.check(component[3] in ("N", "FN"), f"{name} is not rotated ({component[3]})")
        box = bounding_box(component, sizes)
        report.check(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                     f"{name} lies inside the core")
    names = sorted(macros)
    overlaps = []
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = bounding_box(macros[names[first]], sizes)
            b = bounding_box(macros[names[second]], sizes)
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                overlaps.append((names[first], names[second]))
    report.check(not overlaps, f"no macros overlap {overlaps[:3] if overlaps else ''}")

    bank_rows = {round(component[2], 3) for component in banks.values()}
    middle = (core[1] + core[3]) / 2
    bank_height = number(settings, "bank_height")
    report.check(len(bank_rows) == 1 and abs(min(bank_rows) + bank_height / 2 - middle) < 1.0,
                 "banks stand in one row at mid-height")
    pair_spans = {}
    for pair in range(8):
        if pair not in banks or pair + 8 not in banks:
            continue
        west, east = banks[pair], banks[pair + 8]
        report.check(west[3] == "FN" and east[3] == "N", f"pair {pair}: bank {pair} MY, bank {pair + 8} R0")
        west_box, east_box = bounding_box(west, sizes), bounding_box(east, sizes)
        channel = east_box[0] - west_box[2]
        report.check(7.0 <= channel <= 9.0, f"pair {pair}: channel of {channel:.2f} um between facing pins")
        cluster = spans["west_cluster" if pair < 4 else "east_cluster"]
        report.check(west_box[0] >= cluster[0] - 1e-3 and east_box[2] <= cluster[1] + 1e-3,
                     f"pair {pair} lies in the {'west' if pair < 4 else 'east'} cluster")
        pair_spans[pair] = (west_box[0], east_box[2])
    for name, component in macros.items():
        if name.startswith("u_trial_ram"):
            box = bounding_box(component, sizes)
            report.check(component[3] == "FN" and box[2] <= spans["west_end"][1] + 1e-3,
                         f"{name} is MY in the west end")
        if name.startswith("u_result_ram"):
            box = bounding_box(component, sizes)
            report.check(component[3] == "N" and abs(box[2] - core[2]) < 0.5 and box[0] >= spans["east_end"][0] - 1e-3,
                         f"{name} is R0 at the east edge")

    # KEEP-OUTS
    halo_x, halo_y = number(settings, "macro_halo_x"), number(settings, "macro_halo_y")
    intruders = []
    for name, component in layout.components.items():
        if name in macros:
            continue
        box = bounding_box(component, sizes)
        for macro_name, macro in macros.items():
            keep = bounding_box(macro, sizes)
            keep = (keep[0] - halo_x, keep[1] - halo_y, keep[2] + halo_x, keep[3] + halo_y)
            if box[0] < keep[2] - 1e-3 and keep[0] < box[2] - 1e-3 and box[1] < keep[3] - 1e-3 and keep[1] < box[3] - 1e-3:
                intruders.append((name, macro_name))
    report.check(not intruders, f"no cell within a macro's halo ({len(intruders)} do{', e.g. ' + str(intruders[0]) if intruders else ''})")

    # UTILIZATION AND REGIONS
    cell_area = 0.0
    macro_area = 0.0
    region_cells = {name: 0.0 for name in spans}
    region_spares = {name: 0.0 for name in spans}
    for name, component in layout.components.items():
        if PHYSICAL_CELLS.match(component[0]):
            continue
        box = bounding_box(component, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if name in macros:
            macro_area += area
            continue
        cell_area += area
        centre = (box[0] + box[2]) / 2
        for region, (west, east) in spans.items():
            if west <= centre < east:
                region_cells[region] += area
                if name.startswith("spare_"):
                    region_spares[region] += area
    utilization = (cell_area + macro_area) / core_area
    limit = number(settings, "utilization")
    if final:
        # The outline was sized before repair and the clock tree, whose cells the final layout
        # holds, so its cell area is held to the growth that the plan allows for them.
        growth = cell_area / number(settings, "cell_area") - 1
        report.check(growth <= CELL_GROWTH_LIMIT,
                     f"utilization {100 * utilization:.1f}% without fill and decap, cells and taps {cell_area:,.0f} um2, "
                     f"{100 * growth:+.1f}% on the {number(settings, 'cell_area'):,.0f} um2 frozen with the outline "
                     f"(limit {100 * CELL_GROWTH_LIMIT:+.0f}%)")
    else:
        report.check(utilization <= limit + 0.02, f"utilization {100 * utilization:.1f}% (sized for {100 * limit:.0f}%)")
    bounds = settings.get("region_density_bound", {})
    for region, (west, east) in spans.items():
        density_limit = float(bounds[region][0]) if region in bounds else number(settings, "region_density_limit")
        free = (east - west) * (core[3] - core[1])
        for macro in macros.values():
            box = bounding_box(macro, sizes)
            overlap = max(0.0, min(east, box[2]) - max(west, box[0]))
            free -= overlap * (box[3] - box[1])
        density = region_cells[region] / free
        report.check(density <= density_limit, f"region {region}: density {100 * density:.1f}% (limit {100 * density_limit:.0f}%), "
                                               f"spare cells {region_spares[region]:.2f} um2")

    # PINS
    pins = {name: pin for name, pin in layout.pins.items() if name not in SUPPLY_PORTS}
    report.check(len(pins) == PIN_COUNT, f"{PIN_COUNT} signal pins ({len(pins)} found)")
    unplaced = sorted(name for name, pin in pins.items() if pin is None)
    report.check(not unplaced, f"every signal pin is placed {unplaced[:5] if unplaced else ''}")
    wrong = []
    for name, pin in pins.items():
        if pin is None:
            continue
        layer, x, y, _ = pin
        if SOUTH_PORTS.match(name):
            edge_ok = y <= die[1] + 0.5
        elif NORTH_PORTS.match(name):
            edge_ok = y >= die[3] - 0.5
        else:
            edge_ok = False
        if not edge_ok or layer != settings["pin_layer_north_south"]:
            wrong.append(name)
    report.check(not wrong, f"each port on its edge and layer ({len(wrong)} not{', e.g. ' + wrong[0] if wrong else ''})")
    astray = []
    for bit in range(512):
        pin = pins.get(f"cap_data[{bit}]")
        span = pair_spans.get(bit // 64)
        if pin is None or span is None or not span[0] <= pin[1] <= span[1]:
            astray.append(bit)
    report.check(not astray, f"cap_data slice k lies under bank pair k ({len(astray)} bits astray{', e.g. ' + str(astray[0]) if astray else ''})")
    for name, (west, east) in (("lane_clk", spans["hub"]), ("core_clk", spans["hub"]), ("set_valid", spans["east_end"]),
                               ("cfg_in_valid", spans["west_cluster"])):
        pin = pins.get(name)
        report.check(pin is not None and west <= pin[1] <= east, f"{name} lies over its region")

    # SUPPLY PINS AND LAYERS
    report.check(settings["max_routing_layer"] == "M7" and settings["min_routing_layer"] == "M2",
                 "signal routing on M2 to M7")
    supply = [pin for name, pin in layout.pins.items() if name in SUPPLY_PORTS]
    report.check(len(supply) == 2 and all(pin and pin[0] == "M8" for pin in supply), "supply pins on M8")

    check_chains(layout, settings, report)


def check_chains(layout, settings, report):
    """Traces each chain from scan_in[i] to scan_out[i] through scan flops, buffers and lockup latches."""
    loads = {}
    drives = {}
    for net, terminals in layout.nets.items():
        for component, pin in terminals:
            drives.setdefault(component, {})[pin] = net
    for net, terminals in layout.nets.items():
        loads[net] = terminals

    def master(name):
        return layout.components[name][0] if name in layout.components else ""

    def next_element(net, seen):
        found = []
        for component, pin in loads.get(net, []):
            kind = master(component)
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif kind.startswith("SDFH") and pin == "SI":
                found.append((component, "QN"))
            elif kind.startswith("DLL") and pin == "D":
                found.append((component, "Q"))
            elif re.match(r"^(BUF|INV|HB)", kind) and pin == "A" and component not in seen:
                seen.add(component)
                out = drives.get(component, {}).get("Y")
                if out:
                    found.extend(next_element(out, seen))
        return found

    chains = int(settings["scan_chains"])
    lengths = []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = next((net for net, terminals in layout.nets.items() if ("PIN", port) in terminals), None)
        flops, lockups, end, last = 0, 0, None, None
        ok = net is not None
        while ok:
            scan_steps = next_element(net, set())
            if len(scan_steps) != 1:
                ok = False
                break
            component, out = scan_steps[0]
            if component == "PIN":
                end = out
                break
            if master(component).startswith("DLL"):
                lockups += 1
            else:
                flops += 1
                last = component
            net = drives.get(component, {}).get(out)
            if net is None or flops > 100000:
                ok = False
                break
        good = ok and end == f"scan_out[{chain}]"
        report.check(good, f"chain {chain}: {flops} flops, {lockups} lockup latch from scan_in to {end}")
        if good:
            lengths.append(flops)
            report.check(lockups <= 1, f"chain {chain} passes between clocks once at most")
            report.check(last is not None and "stage_first" not in last, f"chain {chain} does not end on a synchronizer's first stage")
    report.check(len(lengths) == chains and max(lengths) - min(lengths) <= 1,
                 f"{chains} chains balanced within one flop ({min(lengths, default=0)} to {max(lengths, default=0)})")


# SELF-TEST
def self_test():
    """Every fault planted in a generated good case must fail the check, and the good case must pass."""
    settings = read_settings()
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        cases = {}
        for fault in ("none", "flipped_macro", "moved_pin", "unbalanced_chain", "crowded_hub"):
            path = os.path.join(folder, f"{fault}.def")
            subprocess.run([sys.executable, CASE_GENERATOR, "--fault", fault, "-o", path], check=True)
            cases[fault] = path
        for fault, path in cases.items():
            print(f"== case {fault}")
            report = Report()
            check_layout(Layout(path), settings, report)
            expected_pass = fault == "none"
            if (not report.failures) != expected_pass:
                failed.append(fault)
    print(f"self-test: {len(cases) - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="placed DEF, or the final one with --final")
    parser.add_argument("--final", action="store_true", help="routed and filled layout, repair and clock tree included")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.layout:
        parser.error("name a DEF or give --self-test")
    report = Report()
    check_layout(Layout(arguments.layout), read_settings(), report, arguments.final)
    print(f"{len(report.failures)} failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
