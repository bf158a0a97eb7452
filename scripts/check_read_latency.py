#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

BANKS = 16
STAGES = ("request", "address", "sram", "return")
CORNERS = ("ss", "tt", "ff")
REGISTERS = 5                     # request, pair address, SRAM, pair data, output
LATENCY_LIMIT = 7
PACKAGE = "rtl/porphyry_pkg.sv"
SELF_TEST_DIR = "build/selftest/read_latency"

HEADER = re.compile(r"^read latency corner (\w+)$")
FOOTER = "read latency done"
ENTRY = re.compile(r"^bank (\d+) stage (\w+) corner (\w+): setup (-?\d+(?:\.\d+)?) ps, hold (-?\d+(?:\.\d+)?) ps "
                   r"\((\d+) from, (\d+) to\)$")


# REPORT
def read_report(path):
    """Returns {(bank, stage, corner): (setup, hold)} from the log of every corner's session."""
    slacks = {}
    corner = None
    finished = set()
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        if header:
            corner = header.group(1)
            continue
        if line == FOOTER:
            finished.add(corner)
            continue
        if not line.startswith("bank "):
            continue
        entry = ENTRY.match(line)
        if not entry:
            raise ValueError(f"line {number} unparsed: {line}")
        bank, stage, entry_corner = int(entry.group(1)), entry.group(2), entry.group(3)
        if entry_corner != corner or stage not in STAGES or int(entry.group(6)) == 0 or int(entry.group(7)) == 0:
            raise ValueError(f"line {number} out of place: {line}")
        slacks[(bank, stage, corner)] = (float(entry.group(4)), float(entry.group(5)))
    missing = [corner for corner in CORNERS if corner not in finished]
    if missing:
        raise ValueError(f"no finished section for corner {', '.join(missing)}")
    absent = [key for key in ((bank, stage, corner) for bank in range(BANKS) for stage in STAGES for corner in CORNERS)
              if key not in slacks]
    if absent:
        raise ValueError(f"{len(absent)} bank, stage and corner entries missing, e.g. {absent[0]}")
    return slacks


def rtl_latency(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+READ_LATENCY\s*=\s*(\d+)\s*;", open(path).read())
    if not match:
        raise ValueError(f"no READ_LATENCY in {path}")
    return int(match.group(1))


# VERDICT
def judge(path, package=PACKAGE):
    print(f"routed read latency from {path}")
    try:
        slacks = read_report(path)
        promised = rtl_latency(package)
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot read the report: {error}")
        return False

    # Worst setup and hold of each stage over the corners, with the corner that sets each.
    print("worst slack in ps over SS, TT and FF, setup / hold")
    print(f"{'bank':>4}" + "".join(f"{stage:>22}" for stage in STAGES) + f"{'latency':>9}")
    latencies = {}
    misses = []
    for bank in range(BANKS):
        cells = []
        met = True
        for stage in STAGES:
            setup = min((slacks[(bank, stage, corner)][0], corner) for corner in CORNERS)
            hold = min((slacks[(bank, stage, corner)][1], corner) for corner in CORNERS)
            cells.append(f"{setup[0]:7.1f} {setup[1]} / {hold[0]:6.1f} {hold[1]}")
            for kind, (slack, corner) in (("setup", setup), ("hold", hold)):
                if slack < 0:
                    met = False
                    misses.append(f"bank {bank} {stage} {kind} {slack:.1f} ps at {corner.upper()}")
        latencies[bank] = REGISTERS if met else None
        print(f"{bank:4d}" + "".join(f"{cell:>22}" for cell in cells) + f"{latencies[bank] if met else '?':>9}")

    for miss in misses:
        print(f"FAIL  {miss}")
    known = {latency for latency in latencies.values() if latency is not None}
    ok = not misses and known == {promised} and promised <= LATENCY_LIMIT
    if not misses and known != {promised}:
        print(f"FAIL  the RTL promises {promised} cycles and the layout gives {REGISTERS}")
    if ok:
        print(f"PASS  every stage of all {BANKS} banks meets setup and hold at SS, TT and FF: "
              f"read latency {REGISTERS} cycles for every bank (limit {LATENCY_LIMIT})")
    return ok


# SELF-TEST
def write_report(path, slack_of, corners=CORNERS, extra=""):
    with open(path, "w") as report:
        for corner in corners:
            report.write(f"read latency corner {corner}\n")
            for bank in range(BANKS):
                for stage in STAGES:
                    setup, hold = slack_of(bank, stage, corner)
                    report.write(f"bank {bank} stage {stage} corner {corner}: setup {setup} ps, hold {hold} ps (8 from, 9 to)\n")
            report.write(extra)
            report.write(f"{FOOTER}\n")


def self_test():
    """A clean report must pass, and each broken one must fail."""
    shutil.rmtree(SELF_TEST_DIR, ignore_errors=True)
    os.makedirs(SELF_TEST_DIR)

    def clean(bank, stage, corner):
        return 500.0 + bank, 40.0 + bank

    def hold_miss(bank, stage, corner):
        return (500.0, -3.2) if (bank, stage, corner) == (13, "address", "ff") else clean(bank, stage, corner)

    def setup_miss(bank, stage, corner):
        return (-12.5, 60.0) if (bank, stage, corner) == (7, "return", "ss") else clean(bank, stage, corner)

    cases = {
        "clean": (lambda path: write_report(path, clean), True),
        "hold_miss": (lambda path: write_report(path, hold_miss), False),
        "setup_miss": (lambda path: write_report(path, setup_miss), False),
        "missing_corner": (lambda path: write_report(path, clean, corners=("ss", "tt")), False),
        "unparsed_line": (lambda path: write_report(path, clean, extra="bank 3 stage sram corner tt: setup none ps\n"), False),
        "missing_file": (lambda path: None, False),
    }
    failed = []
    for name, (build, expected) in cases.items():
        path = os.path.join(SELF_TEST_DIR, f"{name}.log")
        build(path)
        print(f"== case {name}")
        if judge(path) != expected:
            failed.append(name)
    print(f"self-test: {len(cases) - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="log of flow/report_read_latency.tcl, every corner")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.report:
        parser.error("name a report or give --self-test")
    return 0 if judge(arguments.report) else 1


if __name__ == "__main__":
    sys.exit(main())
