#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
from decimal import Decimal, InvalidOperation

CORNERS = ("ss", "tt", "ff")
PORTS = ("core_rst_n", "lane_rst_n")
# The report gives 0.1 ps, so a delay may lie up to half of that above its bound for rounding.
TOLERANCE = Decimal("0.05")

INPUT = re.compile(r"^reset input (\S+) (\S+): (\S+) ps inside to (\S+) \(")


class InputError(Exception):
    pass


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise InputError(f"{where}: '{text}' is no number")
    if not value.is_finite():
        raise InputError(f"{where}: '{text}' is no number")
    return value


def read_lines(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def store(figures, key, value, where):
    if key in figures:
        raise InputError(f"{where}: {' '.join(key)} given twice")
    figures[key] = value


# REFERENCE
def read_reference(path):
    figures = {}
    for index, line in enumerate(read_lines(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {index}"
        if words[0] == "input" and len(words) == 4 and words[1] in CORNERS and words[2] in PORTS:
            store(figures, (words[1], words[2]), number(words[3], where), where)
        else:
            raise InputError(f"{where}: cannot read '{line}'")
    missing = [f"{corner} {port}" for corner in CORNERS for port in PORTS if (corner, port) not in figures]
    if missing:
        raise InputError(f"{path}: no figure for {', '.join(missing)}")
    return figures


# MEASURED DELAYS
def read_reports(paths):
    figures = {}
    for path in paths:
        for index, line in enumerate(read_lines(path), 1):
            if not line.startswith("reset input "):
                continue
            where = f"{path} line {index}"
            match = INPUT.match(line)
            if not match:
                raise InputError(f"{where}: cannot read '{line}'")
            corner, port, inside, _ = match.groups()
            store(figures, (corner, port), number(inside, where), where)
    return figures


# COMPARISON
def run(reference_path, report_paths):
    try:
        reference = read_reference(reference_path)
    except InputError as error:
        print(f"FAIL  reference: {error}")
        return 1
    try:
        measured = read_reports(report_paths)
    except InputError as error:
        print(f"FAIL  input: {error}")
        return 1
    lines = []
    for key, bound in reference.items():
        label = f"{key[0]} {key[1]}"
        if key not in measured:
            lines.append(f"FAIL  {label}: missing, bound {bound} ps")
            continue
        value = measured[key]
        status = "PASS" if value <= bound + TOLERANCE else "FAIL"
        lines.append(f"{status}  {label}: {value} ps, bound {bound} ps, difference {value - bound:+} ps")
    for key in sorted(measured):
        if key not in reference:
            lines.append(f"FAIL  {key[0]} {key[1]}: {measured[key]} ps, no bound")
    print("\n".join(lines))
    failed = any(line.startswith("FAIL") for line in lines)
    passed = sum(line.startswith("PASS") for line in lines)
    print(f"reset inputs {'FAIL' if failed else 'PASS'}: {passed} of {len(reference)} delays at or below "
          f"{reference_path}, {TOLERANCE} ps allowed for rounding")
    return 1 if failed else 0


# SELF-TEST
# Reports written from the bounds themselves, so that a broken case fails whatever margin a
# real layout has.
def report_text(reference, corner, changes=None):
    lines = [f"reset inputs at {corner}"]
    for port in PORTS:
        inside = (changes or {}).get(port, reference[(corner, port)])
        if inside is None:
            continue
        lines.append(f"reset input {corner} {port}: {inside} ps inside to u_sync/first_reg/D "
                     f"(100.0 ps of wire and cells, 10.0 ps setup), 600 ps left of the bound")
    return "\n".join(lines) + "\n"


def self_test(folder, reference_path):
    os.makedirs(folder, exist_ok=True)
    reference = read_reference(reference_path)
    slower = reference[("tt", "core_rst_n")] + Decimal("0.1")
    rounded = reference[("ss", "lane_rst_n")] + Decimal("0.04")
    cases = {
        "good": ({}, 0),
        "within_rounding": ({"ss": {"lane_rst_n": rounded}}, 0),
        "slower_by_0.1ps": ({"tt": {"core_rst_n": slower}}, 1),
        "missing_port": ({"ff": {"lane_rst_n": None}}, 1),
        "no_figure": ({"ss": {"core_rst_n": "none"}}, 1),
        "missing_report": ({"tt": None}, 1),
    }
    failures = []
    for name, (changes, expected) in cases.items():
        paths = []
        for corner in CORNERS:
            path = os.path.join(folder, f"{name}_reset_inputs_{corner}.log")
            paths.append(path)
            if os.path.exists(path):
                os.remove(path)
            if corner in changes and changes[corner] is None:
                continue
            with open(path, "w") as handle:
                handle.write(report_text(reference, corner, changes.get(corner)))
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            code = run(reference_path, paths)
        print(f"self-test {name}: exit {code}, expected {expected}")
        for line in output.getvalue().splitlines():
            if not line.startswith("PASS"):
                print(f"    {line}")
        if code != expected:
            failures.append(name)
    if failures:
        print(f"self-test failed: {', '.join(failures)}")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Own delays from the reset ports to their synchronizers "
                                                 "against the bounds of a release.")
    parser.add_argument("reports", nargs="*", help="reset-inputs logs, one a corner")
    parser.add_argument("--reference", required=True, help="bounds file of the product")
    parser.add_argument("--self-test", metavar="FOLDER", help="write broken reports into FOLDER and check each")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            return self_test(arguments.self_test, arguments.reference)
        except InputError as error:
            print(f"self-test failed: {error}")
            return 1
    if not arguments.reports:
        parser.error("name the reset-inputs logs, or give --self-test")
    return run(arguments.reference, arguments.reports)


if __name__ == "__main__":
    sys.exit(main())
