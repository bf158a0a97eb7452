#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

# Interfaces by port, in the order of the tables. Supplies are straps over the block.
INTERFACES = (
    ("Capture data", ("cap_data",)),
    ("Capture control", ("cap_valid", "cap_start")),
    ("Lane clock and reset", ("lane_clk", "lane_rst_n")),
    ("Setting output", ("set_valid", "set_ready", "set_lane", "set_data")),
    ("Configuration", ("cfg_in_valid", "cfg_in_ready", "cfg_in_data", "cfg_out_valid", "cfg_out_ready", "cfg_out_data")),
    ("Scan enable and inputs", ("scan_en", "scan_in")),
    ("Core clock and reset", ("core_clk", "core_rst_n")),
    ("Scan outputs", ("scan_out",)),
    ("Supplies", ("VDD", "VSS")),
)
SUPPLIES = ("VDD", "VSS")
BANK = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.u_sram$")
BANK_MASTER = "fakeregfile_128x64"
PAIRS = 8
SLICE_BITS = 64


class MapError(Exception):
    pass


def read_file(path):
    if not os.path.isfile(path):
        raise MapError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def split_name(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(names):
    """Consecutive rising bits of one bus as a single entry, such as cap_data[0..63]."""
    groups = []
    for name in names:
        bus, bit = split_name(name)
        last = groups[-1] if groups else None
        if last and bit is not None and last[0] == bus and last[2] == bit - 1:
            last[2] = bit
        else:
            groups.append([bus, bit, bit])
    text = []
    for bus, first, last in groups:
        if first is None:
            text.append(bus)
        elif first == last:
            text.append(f"{bus}[{first}]")
        else:
            text.append(f"{bus}[{first}..{last}]")
    return text


def table(header, rows):
    lines = [header] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(line[column]) for line in lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in lines[1:]]
    out.append(rule)
    return "\n".join(out)


# LEF
def read_lef(path, cell=None):
    """Size and pins {name: (direction, [(layer, x0, y0, x1, y1)])} in file order, of one macro."""
    text = read_file(path)
    macros = list(re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S))
    if cell:
        macros = [macro for macro in macros if macro.group(1) == cell]
    if len(macros) != 1:
        raise MapError(f"{path}: {len(macros)} macros{' named ' + cell if cell else ''}, expected one")
    body = macros[0].group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise MapError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 5:
                    raise MapError(f"{path}: unparsed shape of pin {match.group(1)}: {line.strip()}")
                shapes.append((layer, *(float(value) for value in words[1:5])))
        if not direction or not shapes:
            raise MapError(f"{path}: pin {match.group(1)} has no direction or no shape")
        pins[match.group(1)] = (direction.group(1), shapes)
    if not pins:
        raise MapError(f"{path}: no pins")
    return macros[0].group(1), (float(size.group(1)), float(size.group(2))), pins


# DEF
def read_def(path):
    """Die, core origin and the placed banks {index: x in um}."""
    units = die = None
    rows = []
    banks = {}
    section = None
    for line in read_file(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4])))
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[0] == "-":
            match = BANK.match(words[1].replace("\\", ""))
            if not match:
                continue
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if words[2] != BANK_MASTER or not place:
                raise MapError(f"unparsed bank line: {line.strip()}")
            banks[int(match.group(1))] = int(place.group(1))
    if units is None or die is None or not rows:
        raise MapError(f"{path}: no units, die area or rows")
    if sorted(banks) != list(range(2 * PAIRS)):
        raise MapError(f"{path}: banks {sorted(banks)} placed, expected 0 to {2 * PAIRS - 1}")
    core = (min(x for x, _ in rows) / units, min(y for _, y in rows) / units)
    return [value / units for value in die], core, {index: x / units for index, x in banks.items()}


# POWER GRID
def read_grid(pdn_path, settings_path):
    """Stripes of the core grid and the macro grid from the grid script, with its variables."""
    values = {}
    for match in re.finditer(r"^set (\w+) ([-\d.]+)\s*$", read_file(settings_path), re.M):
        values[match.group(1)] = match.group(2)
    stripes = []
    for line in read_file(pdn_path).splitlines():
        if not line.startswith("add_pdn_stripe"):
            continue
        options = dict(re.findall(r"-(\w+) ([^-\s]\S*)", line))
        for key, value in options.items():
            if value.startswith("$"):
                if value[1:] not in values:
                    raise MapError(f"{pdn_path}: {value} is not set in {settings_path}")
                options[key] = values[value[1:]]
        if "-followpins" in line.split():
            options["followpins"] = True
        if "grid" not in options or "layer" not in options or "width" not in options:
            raise MapError(f"{pdn_path}: unparsed stripe: {line}")
        stripes.append(options)
    if not stripes:
        raise MapError(f"{pdn_path}: no stripes")
    return stripes


def supply_straps(pins, core, grid):
    """The supply pins' straps, checked against the grid script's top layer."""
    rows = []
    for net in SUPPLIES:
        if net not in pins:
            raise MapError(f"no {net} pin")
        shapes = pins[net][1]
        layers = {shape[0] for shape in shapes}
        if len(layers) != 1:
            raise MapError(f"{net} has pins on {sorted(layers)}")
        layer = layers.pop()
        horizontal = all(x1 - x0 > y1 - y0 for _, x0, y0, x1, y1 in shapes)
        widths = {round((y1 - y0) if horizontal else (x1 - x0), 4) for _, x0, y0, x1, y1 in shapes}
        centres = sorted(round(((y0 + y1) if horizontal else (x0 + x1)) / 2, 4) for _, x0, y0, x1, y1 in shapes)
        spans = {(round(x0, 3), round(x1, 3)) if horizontal else (round(y0, 3), round(y1, 3)) for _, x0, y0, x1, y1 in shapes}
        pitches = {round(b - a, 4) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) > 1 or len(spans) != 1:
            raise MapError(f"{net} straps are uneven: widths {widths}, pitches {pitches}")
        rows.append((net, layer, "horizontal" if horizontal else "vertical", len(shapes), widths.pop(),
                     pitches.pop() if pitches else "-", centres, spans.pop()))

    top = [stripe for stripe in grid if stripe["grid"] == "core" and stripe["layer"] == rows[0][1]]
    if len(top) != 1:
        raise MapError(f"the grid script has {len(top)} core stripes on {rows[0][1]}")
    top = top[0]
    origin = core[1] if rows[0][2] == "horizontal" else core[0]
    first = origin + float(top["offset"])
    second = first + float(top["width"]) + float(top["spacing"])
    for net, layer, _, _, width, pitch, centres, _ in rows:
        if abs(width - float(top["width"])) > 1e-3 or (pitch != "-" and abs(pitch - float(top["pitch"])) > 1e-3):
            raise MapError(f"{net} pins ({width} wide, {pitch} pitch) differ from the grid script's {layer}")
        if min(abs(centres[0] - first), abs(centres[0] - second)) > 1e-3:
            raise MapError(f"{net} pins start at {centres[0]}, not where the grid script puts {layer}")
    return rows


# REPORT
def report(lef_path, def_path, bank_lef_path, pdn_path, settings_path):
    cell, (width, height), pins = read_lef(lef_path)
    _, (bank_width, _), _ = read_lef(bank_lef_path, BANK_MASTER)
    die, core, banks = read_def(def_path)
    if abs(die[2] - die[0] - width) > 1e-3 or abs(die[3] - die[1] - height) > 1e-3:
        raise MapError(f"the abstract is {width} x {height} um, the DEF's die {die}")
    grid = read_grid(pdn_path, settings_path)

    # INTERFACES
    owner = {}
    for interface, ports in INTERFACES:
        for port in ports:
            owner[port] = interface
    members = {interface: [] for interface, _ in INTERFACES}
    for name in pins:
        bus, _ = split_name(name)
        if bus not in owner:
            raise MapError(f"pin {name} belongs to no interface")
        members[owner[bus]].append(name)

    def edge(shape):
        _, x0, y0, x1, y1 = shape
        sides = [side for side, on in (("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3),
                                       ("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3)) if on]
        return sides[0] if len(sides) == 1 else None

    print(f"Pins of {cell} ({width} x {height} um), from {lef_path}")
    print()
    rows = []
    for interface, _ in INTERFACES:
        names = members[interface]
        if not names:
            raise MapError(f"interface {interface} has no pins")
        if interface == "Supplies":
            continue
        shapes = {name: pins[name][1] for name in names}
        if any(len(found) != 1 for found in shapes.values()):
            raise MapError(f"{interface}: a pin with more than one shape")
        edges = {edge(found[0]) for found in shapes.values()}
        if None in edges or len(edges) != 1:
            raise MapError(f"{interface}: pins on {edges}, not on one edge")
        layers = {found[0][0] for found in shapes.values()}
        centres = sorted(((found[0][1] + found[0][3]) / 2, name) for name, found in shapes.items())
        gaps = [b[0] - a[0] for a, b in zip(centres, centres[1:])]
        rows.append((interface, len(names), edges.pop(), "/".join(sorted(layers)),
                     f"{min(s[0][1] for s in shapes.values()):.3f} to {max(s[0][3] for s in shapes.values()):.3f}",
                     f"{min(gaps):.3f}" if gaps else "-", ", ".join(runs([name for _, name in centres]))))
    print(table(("Interface", "Pins", "Edge", "Layer", "x (um)", "Least pitch", "West to east"), rows))
    print()

    # CAPTURE SLICES
    print("Capture slices under the bank pairs (pair k: banks k and k + 8)")
    print()
    rows = []
    for pair in range(PAIRS):
        lows = [banks[pair], banks[pair + PAIRS]]
        west, east = min(lows), max(lows) + bank_width
        bits = [f"cap_data[{bit}]" for bit in range(SLICE_BITS * pair, SLICE_BITS * (pair + 1))]
        missing = [name for name in bits if name not in pins]
        if missing:
            raise MapError(f"no pins for {missing[:3]}")
        x0 = min(pins[name][1][0][1] for name in bits)
        x1 = max(pins[name][1][0][3] for name in bits)
        under = "yes" if west <= x0 and x1 <= east else "no"
        rows.append((pair, f"{banks[pair]:.3f} and {banks[pair + PAIRS]:.3f}", f"{west:.3f} to {east:.3f}",
                     f"cap_data[{bits[-1][9:-1]}:{bits[0][9:-1]}]", f"{x0:.3f} to {x1:.3f}", under))
    print(table(("Pair", "Banks at x (um)", "Pair x (um)", "Slice", "Pins x (um)", "Under the pair"), rows))
    print()

    # PIN ORDER
    print("Pin order of the abstract")
    print()
    order = runs(list(pins))
    rows = []
    at = 0
    for entry in order:
        match = re.match(r"^(\w+)\[(\d+)\.\.(\d+)\]$", entry)
        count = int(match.group(3)) - int(match.group(2)) + 1 if match else 1
        rows.append((f"{at + 1}" if count == 1 else f"{at + 1} to {at + count}", entry))
        at += count
    print(table(("Position", "Pins"), rows))
    print()

    # SUPPLIES
    print(f"Supply pins (origin of the core at {core[0]:.3f}, {core[1]:.3f} um)")
    print()
    rows = []
    for net, layer, direction, count, strap_width, pitch, centres, span in supply_straps(pins, core, grid):
        rows.append((net, layer, direction, count, f"{strap_width:.3f}", pitch,
                     ", ".join(f"{centre:.2f}" for centre in centres), f"{span[0]:.3f} to {span[1]:.3f}"))
    print(table(("Net", "Layer", "Straps", "Count", "Width (um)", "Pitch (um)", "Centres (um)", "Length (um)"), rows))
    print()
    print("Power grid inside the block, from the grid script")
    print()
    rows = [(stripe["grid"], stripe["layer"], stripe["width"], stripe.get("pitch", "-"), stripe.get("offset", "-"),
             "rails" if "followpins" in stripe else stripe.get("spacing", "-")) for stripe in grid]
    print(table(("Grid", "Layer", "Width (um)", "Pitch (um)", "Offset (um)", "Spacing (um)"), rows))
    print()
    print(f"pins: {len(pins)}, signal pins: {len(pins) - len(SUPPLIES)}")


def run(arguments):
    try:
        report(arguments.lef, arguments.def_file, arguments.bank_lef, arguments.pdn, arguments.settings)
    except MapError as error:
        print(f"pin map: {error}", file=sys.stderr)
        return 1
    return 0


# SELF-TEST
def test_pin(name, direction, x, y, layer="M5"):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n      LAYER {layer} ;\n"
            f"        RECT  {x:.3f} {y:.3f} {x + 0.024:.3f} {y + 0.24:.3f} ;\n    END\n  END {name}\n")


def test_views(work, extra=""):
    work = tempfile.mkdtemp(dir=work)
    pins = ""
    for bit in range(PAIRS * SLICE_BITS):
        pair, index = divmod(bit, SLICE_BITS)
        pins += test_pin(f"cap_data[{bit}]", "INPUT", 10 + 30 * pair + 0.3 * index, 0)
    singles = [("cap_valid", 260, 0), ("cap_start", 261, 0), ("lane_clk", 262, 0), ("lane_rst_n", 263, 0),
               ("set_valid", 270, 0), ("set_ready", 271, 0), ("set_lane[0]", 272, 0), ("set_data[0]", 273, 0),
               ("cfg_in_valid", 20, 59.76), ("cfg_in_ready", 21, 59.76), ("cfg_in_data[0]", 22, 59.76),
               ("cfg_out_valid", 23, 59.76), ("cfg_out_ready", 24, 59.76), ("cfg_out_data[0]", 25, 59.76),
               ("scan_en", 120, 59.76), ("scan_in[0]", 121, 59.76), ("core_clk", 130, 59.76),
               ("core_rst_n", 131, 59.76), ("scan_out[0]", 140, 59.76)]
    for name, x, y in singles:
        pins += test_pin(name, "OUTPUT" if "out" in name or name == "set_valid" else "INPUT", x, y)
    pins += extra
    for net, y in (("VDD", 8.56), ("VSS", 5.36)):
        pins += (f"  PIN {net}\n    DIRECTION INOUT ;\n    USE POWER ;\n    PORT\n      LAYER M8 ;\n"
                 f"        RECT  2.16 {y:.2f} 297.84 {y + 1.6:.2f} ;\n        RECT  2.16 {y + 20:.2f} 297.84 {y + 21.6:.2f} ;\n"
                 f"    END\n  END {net}\n")
    lef = f"VERSION 5.8 ;\nMACRO porphyry_fac\n  CLASS BLOCK ;\n  SIZE 300 BY 60 ;\n{pins}END porphyry_fac\nEND LIBRARY\n"
    bank_lef = "MACRO fakeregfile_128x64\n  SIZE 8.36 BY 33.6 ;\n  PIN clk\n    DIRECTION INPUT ;\n    PORT\n" \
               "      LAYER M4 ;\n        RECT 0 0 1 1 ;\n    END\n  END clk\nEND fakeregfile_128x64\n"
    components = "".join(f"    - g_bank\\[{bank}\\].u_bank.u_sram fakeregfile_128x64 + FIXED ( "
                         f"{(10 + 30 * (bank % PAIRS) + (bank // PAIRS) * 12) * 1000} 14000 ) N ;\n"
                         for bank in range(2 * PAIRS))
    design = (f"VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 300000 60000 ) ;\n"
              f"ROW ROW_0 asap7sc7p5t 2160 2160 N DO 10 BY 1 STEP 54 0 ;\n"
              f"COMPONENTS 16 ;\n{components}END COMPONENTS\n")
    settings = "set pdn_m8_pitch 20.000\n"
    pdn = "add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch $pdn_m8_pitch -offset 4.000\n"
    paths = {}
    for name, text in (("block.lef", lef), ("bank.lef", bank_lef), ("final.def", design),
                       ("settings.tcl", settings), ("pdn.tcl", pdn)):
        paths[name] = os.path.join(work, name)
        open(paths[name], "w").write(text)
    return argparse.Namespace(lef=paths["block.lef"], def_file=paths["final.def"], bank_lef=paths["bank.lef"],
                              pdn=paths["pdn.tcl"], settings=paths["settings.tcl"])


def self_test():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        cases = (
            ("good", test_views(work), 0),
            ("pin in no interface", test_views(work, test_pin("debug_out", "OUTPUT", 150, 59.76)), 1),
            ("pin off the edges", test_views(work, test_pin("scan_in[1]", "INPUT", 150, 30)), 1),
            ("missing DEF", argparse.Namespace(**{**vars(test_views(work)), "def_file": os.path.join(work, "none.def")}), 1),
        )
        for name, arguments, expected in cases:
            with contextlib.redirect_stdout(io.StringIO()):
                code = run(arguments)
            print(f"self-test {name}: exit {code}, expected {expected}")
            if code != expected:
                failures.append(name)
    if failures:
        print(f"self-test failed: {', '.join(failures)}")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin map of a block abstract: interfaces, capture slices, order, supplies.")
    parser.add_argument("lef", nargs="?")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--bank-lef", help="LEF of the bank SRAM (default: the kit's)")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.lef or not arguments.def_file:
        parser.error("name the LEF abstract and the DEF")
    if not arguments.bank_lef:
        home = os.environ.get("FLOW_HOME")
        if not home:
            parser.error("give --bank-lef or set FLOW_HOME")
        arguments.bank_lef = os.path.join(home, "platforms/asap7/lef", BANK_MASTER + ".lef")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
