#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation

CELLS = re.compile(r"^leakage cells_mw (\S+)$")
CORNER = re.compile(r"^leakage corner (\S+)$")
SLVT = re.compile(r"^(?:PASS|FAIL)  SLVT share (\S+)% ")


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


def only(path, pattern, what):
    """The one match of a pattern in a file, which must hold exactly one."""
    found = [(index, match) for index, line in enumerate(read_lines(path), 1) for match in [pattern.match(line)] if match]
    if len(found) != 1:
        raise InputError(f"{path}: {len(found)} lines of {what}, expected one")
    index, match = found[0]
    return match.group(1), f"{path} line {index}"


# READING
def read_leakage(path):
    corner, _ = only(path, CORNER, "corner")
    if corner != "ss":
        raise InputError(f"{path}: leakage at corner {corner}, expected ss")
    text, where = only(path, CELLS, "cell leakage")
    return number(text, where)


def read_slvt_share(path):
    text, where = only(path, SLVT, "SLVT share")
    return number(text, where)


# COMPARISON
# The bound is the release's figure as recorded, so a figure that rounds to it (0.4043 mW
# against 0.404 mW) meets it.
def run(arguments):
    failed = False
    bound = arguments.bound
    try:
        cells = read_leakage(arguments.leakage)
        good = cells.quantize(bound, rounding=ROUND_HALF_UP) <= bound
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'}  cell leakage at SS, 100 C: {cells} mW, bound {bound} mW, "
              f"difference {cells - bound:+} mW")
    except InputError as error:
        print(f"FAIL  leakage: {error}")
        failed = True
    try:
        share = read_slvt_share(arguments.vt_share)
        print(f"INFO  SLVT share {share}%, release {arguments.slvt_release}%, no bound here")
    except InputError as error:
        print(f"FAIL  SLVT share: {error}")
        failed = True
    print(f"hot leakage {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


# SELF-TEST
# Files written around the bound itself, so that a broken case fails whatever margin a real
# layout has.
def leakage_text(cells, corner="ss", twice=False):
    lines = ["leakage database selftest.odb", f"leakage corner {corner}", "leakage conditions 0.63V/100C:15 0.7V/25C:2"]
    if cells is not None:
        lines.append(f"leakage cells_mw {cells}")
    if twice:
        lines.append(f"leakage cells_mw {cells}")
    lines += ["leakage macros_mw 2.3202", "leakage total_mw 2.7245"]
    return "\n".join(lines) + "\n"


def vt_share_text(share):
    lines = ["threshold voltage share of selftest.def", "18 macros left out"]
    if share is not None:
        lines.append(f"PASS  SLVT share {share}% (limit 25%, LVT unrestricted)")
    return "\n".join(lines) + "\n"


def self_test(arguments):
    folder = arguments.self_test
    os.makedirs(folder, exist_ok=True)
    bound = arguments.bound
    unit = Decimal(1).scaleb(bound.as_tuple().exponent)
    below_half = bound + unit * Decimal("0.4")
    above_half = bound + unit * Decimal("0.5")
    share = arguments.slvt_release
    cases = {
        "good": (leakage_text(bound), vt_share_text(share), 0),
        "rounds_to_bound": (leakage_text(below_half), vt_share_text(share), 0),
        "above_bound": (leakage_text(above_half), vt_share_text(share), 1),
        "figure_missing": (leakage_text(None), vt_share_text(share), 1),
        "figure_twice": (leakage_text(bound, twice=True), vt_share_text(share), 1),
        "no_number": (leakage_text("nan"), vt_share_text(share), 1),
        "other_corner": (leakage_text(bound, corner="tt"), vt_share_text(share), 1),
        "no_slvt_share": (leakage_text(bound), vt_share_text(None), 1),
        "missing_file": (None, vt_share_text(share), 1),
    }
    failures = []
    for name, (leakage, vt_share, expected) in cases.items():
        case = argparse.Namespace(**vars(arguments))
        case.leakage = os.path.join(folder, f"{name}_leakage.txt")
        case.vt_share = os.path.join(folder, f"{name}_vt_share.txt")
        if os.path.exists(case.leakage):
            os.remove(case.leakage)
        if leakage is not None:
            with open(case.leakage, "w") as handle:
                handle.write(leakage)
        with open(case.vt_share, "w") as handle:
            handle.write(vt_share)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            code = run(case)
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


def decimal(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise argparse.ArgumentTypeError(f"'{text}' is no number")
    if not value.is_finite():
        raise argparse.ArgumentTypeError(f"'{text}' is no number")
    return value


def main():
    parser = argparse.ArgumentParser(description="Cell leakage at SS, 100 C of a layout against a release's figure.")
    parser.add_argument("leakage", nargs="?", help="leakage figures written by make leakage-hot")
    parser.add_argument("--vt-share", help="output of check_vt_share.py on the same layout")
    parser.add_argument("--bound", type=decimal, required=True, help="cell leakage of the release, mW")
    parser.add_argument("--slvt-release", type=decimal, required=True, help="SLVT share of the release, %%")
    parser.add_argument("--self-test", metavar="FOLDER", help="write broken copies into FOLDER and check each")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    if not arguments.leakage or not arguments.vt_share:
        parser.error("name the leakage figures and --vt-share, or give --self-test")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
