#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

SLVT_LIMIT = 0.25
FLAVOURS = ("R", "L", "SL", "SRAM")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MASTER = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
SELF_TEST_DIR = "build/selftest/vt_share"


# LAYOUT
def read_masters(path):
    """Returns the master of every instance in a DEF or a flat Verilog netlist."""
    text = open(path).read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        masters = []
        for entry in section.group(2).split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if not match:
                raise ValueError(f"unparsed component entry: {entry.strip()[:80]}")
            masters.append(match.group(2))
        if len(masters) != int(section.group(1)):
            raise ValueError(f"COMPONENTS says {section.group(1)}, {len(masters)} entries read")
        return masters
    masters = []
    for line in text.splitlines():
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
        if match and match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    if not masters:
        raise ValueError(f"{path} has no instances")
    return masters


# COUNT
def count(masters, macros):
    """Counts cells by flavour, with and without the taps, fill and decap cells."""
    every = dict.fromkeys(FLAVOURS, 0)
    logic = dict.fromkeys(FLAVOURS, 0)
    macro_count = 0
    unknown = set()
    for master in masters:
        if master in macros:
            macro_count += 1
            continue
        match = MASTER.match(master)
        if not match:
            unknown.add(master)
            continue
        every[match.group(1)] += 1
        if not PHYSICAL.match(master):
            logic[match.group(1)] += 1
    return every, logic, macro_count, sorted(unknown)


def judge(path, macros):
    print(f"threshold voltage share of {path}")
    try:
        masters = read_masters(path)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read the layout: {error}")
        return False
    every, logic, macro_count, unknown = count(masters, macros)
    if unknown:
        print(f"FAIL  no known flavour for {len(unknown)} master(s), e.g. {unknown[:3]}")
        return False

    # Taps, fill and decap are cells of the layout with an implant of their own, so the share is
    # taken both with and without them, and the larger one is judged.
    shares = []
    print(f"{'':26}" + "".join(f"{FLAVOUR_NAMES[flavour]:>9}" for flavour in FLAVOURS) + f"{'total':>9}{'SLVT':>8}")
    for label, counts in (("logic cells", logic), ("with taps, fill, decap", every)):
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL  no standard cells counted ({label})")
            return False
        share = counts["SL"] / total
        shares.append(share)
        print(f"{label:26}" + "".join(f"{counts[flavour]:9d}" for flavour in FLAVOURS) + f"{total:9d}{100 * share:7.1f}%")
    print(f"{macro_count} macros left out")
    worst = max(shares)
    ok = worst <= SLVT_LIMIT
    print(f"{'PASS' if ok else 'FAIL'}  SLVT share {100 * worst:.1f}% (limit {100 * SLVT_LIMIT:.0f}%, LVT unrestricted)")
    return ok


def design_macros():
    return set(json.load(open("design.json"))["macros"])


# SELF-TEST
def write_case(path, cells):
    lines = [f"COMPONENTS {sum(number for _, number in cells)} ;"]
    index = 0
    for master, number in cells:
        for _ in range(number):
            lines.append(f"    - cell_{index} {master} + PLACED ( {index * 54} 0 ) N ;")
            index += 1
    lines.append("END COMPONENTS")
    with open(path, "w") as output:
        output.write("VERSION 5.8 ;\nDESIGN case ;\n" + "\n".join(lines) + "\nEND DESIGN\n")


def self_test():
    """A good case must pass, and each broken case must fail."""
    shutil.rmtree(SELF_TEST_DIR, ignore_errors=True)
    os.makedirs(SELF_TEST_DIR)
    macros = {"fakeregfile_128x64"}
    base = [("fakeregfile_128x64", 2), ("TAPCELL_ASAP7_75t_R", 20), ("FILLER_ASAP7_75t_R", 100)]
    cases = {
        "good": (base + [("INVx1_ASAP7_75t_R", 60), ("NAND2x1_ASAP7_75t_L", 30), ("BUFx2_ASAP7_75t_SL", 10)], True),
        # 30% of the logic cells are SLVT, but under 25% once the RVT fill counts.
        "slvt_logic": (base + [("INVx1_ASAP7_75t_R", 70), ("BUFx2_ASAP7_75t_SL", 30)], False),
        "slvt_fill": (base + [("INVx1_ASAP7_75t_R", 90), ("BUFx2_ASAP7_75t_SL", 10), ("DECAPx10_ASAP7_75t_SL", 80)], False),
        "unknown_master": (base + [("INVx1_ASAP7_75t_R", 90), ("INVx1_OTHER", 1)], False),
    }
    failed = []
    for name, (cells, expected) in cases.items():
        path = os.path.join(SELF_TEST_DIR, f"{name}.def")
        write_case(path, cells)
        print(f"== case {name}")
        if judge(path, macros) != expected:
            failed.append(name)

    print("== case missing_file")
    if judge(os.path.join(SELF_TEST_DIR, "missing.def"), macros):
        failed.append("missing_file")
    print("== case no_components")
    path = os.path.join(SELF_TEST_DIR, "no_components.def")
    with open(path, "w") as output:
        output.write("VERSION 5.8 ;\nDESIGN case ;\nEND DESIGN\n")
    if judge(path, macros):
        failed.append("no_components")

    total = len(cases) + 2
    print(f"self-test: {total - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", help="final DEF or netlist")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.layout:
        parser.error("name a DEF or netlist, or give --self-test")
    return 0 if judge(arguments.layout, design_macros()) else 1


if __name__ == "__main__":
    sys.exit(main())
