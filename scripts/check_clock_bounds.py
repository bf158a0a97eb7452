#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import shutil
import sys
from decimal import Decimal, InvalidOperation

CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "lane_clk")
MEAN_LIMIT = Decimal("5.0")

SINKS = re.compile(r"^sinks (\S+) (\S+) (\S+): (\d+) pins, mean (\S+) ps, least \S+ ps, most \S+ ps$")
MODE = re.compile(r"^mode (\S+) corner (\S+)$")
CLOCK_TO_CLOCK = re.compile(r"^clock to clock (\S+) to (\S+) (max|min) (\S+): (\S+) ps$")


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
        if words[0] == "mean" and len(words) == 4 and words[1] in CORNERS and words[2] in CLOCKS:
            store(figures, ("mean", words[1], words[2]), number(words[3], where), where)
        elif (words[0] == "skew" and len(words) == 5 and words[1] in CORNERS
              and {words[2], words[3]} == set(CLOCKS)):
            store(figures, ("skew", words[1], words[2], words[3]), number(words[4], where), where)
        else:
            raise InputError(f"{where}: cannot read '{line}'")
    if not figures:
        raise InputError(f"{path}: no figures")
    return figures


# MEASURED FIGURES
def read_insertion(path):
    figures = {}
    for index, line in enumerate(read_lines(path), 1):
        if not line.startswith("sinks "):
            continue
        where = f"{path} line {index}"
        match = SINKS.match(line)
        if not match:
            raise InputError(f"{where}: cannot read '{line}'")
        corner, clock, group, _, mean = match.groups()
        if group == "flops":
            store(figures, ("mean", corner, clock), number(mean, where), where)
    return figures


# The least hold slack from the earlier clock's registers to the later clock's is how much
# later the later clock may reach its port.
def read_shift_log(path):
    figures = {}
    mode = corner = None
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path} line {index}"
        match = MODE.match(line)
        if match:
            mode, corner = match.groups()
            continue
        if not line.startswith("clock to clock "):
            continue
        match = CLOCK_TO_CLOCK.match(line)
        if not match:
            raise InputError(f"{where}: cannot read '{line}'")
        earlier, later, delay, line_corner, slack = match.groups()
        if mode != "shift" or line_corner != corner:
            raise InputError(f"{where}: corner {line_corner} under 'mode {mode} corner {corner}'")
        if delay == "min":
            store(figures, ("skew", line_corner, later, earlier), number(slack, where), where)
    return figures


# COMPARISON
def describe(key):
    if key[0] == "mean":
        return f"mean {key[1]} {key[2]}"
    return f"skew {key[1]} {key[2]} later than {key[3]}"


# The bounds are given to 0.1 ps, so a measured slack counts as meeting a bound once it
# rounds to it (32.47 ps meets 32.5 ps).
def rounding_margin(reference):
    return Decimal(5).scaleb(reference.as_tuple().exponent - 1)


def compare(reference, measured, enforced_corners):
    lines = []
    failed = False
    for key, expected in reference.items():
        label = describe(key)
        if key not in measured:
            lines.append(f"FAIL  {label}: missing, reference {expected} ps")
            failed = True
            continue
        value = measured[key]
        difference = value - expected
        if key[0] == "mean":
            good = abs(difference) <= MEAN_LIMIT
            bound = f"within {MEAN_LIMIT} ps"
            enforced = True
        else:
            least = expected - rounding_margin(expected)
            good = value >= least
            bound = f"at least {least} ps"
            enforced = key[1] in enforced_corners
            if not enforced:
                bound += ", not enforced"
        status = "PASS" if good else "FAIL" if enforced else "WARN"
        failed |= status == "FAIL"
        lines.append(f"{status}  {label}: {value} ps, reference {expected} ps, "
                     f"difference {difference:+} ps, bound {bound}")
    return lines, failed


def run(arguments):
    try:
        reference = read_reference(arguments.reference)
    except InputError as error:
        print(f"FAIL  reference: {error}")
        return 1
    measured = {}
    failed = False
    for reader, path in ((read_insertion, arguments.insertion), (read_shift_log, arguments.shift_log)):
        try:
            measured.update(reader(path))
        except InputError as error:
            print(f"FAIL  input: {error}")
            failed = True
    lines, missed = compare(reference, measured, arguments.enforce_skew)
    print("\n".join(lines))
    # Means that the reference leaves out are reported and hold no bound.
    for key in sorted(measured):
        if key[0] == "mean" and key not in reference:
            print(f"INFO  {describe(key)}: {measured[key]} ps, no bound")
    failed |= missed
    print(f"clock bounds {'FAIL' if failed else 'PASS'}: {sum(line.startswith('PASS') for line in lines)} "
          f"of {len(lines)} figures pass, skew bounds enforced at {' '.join(arguments.enforce_skew)}")
    return 1 if failed else 0


# SELF-TEST
# Broken copies of good measured files, each set against the reference so that a case fails
# whatever margin the good files have.
def edit(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise InputError(f"self-test: no line matches '{pattern}'")
    return changed


def self_test(arguments):
    folder = arguments.self_test
    os.makedirs(folder, exist_ok=True)
    reference = read_reference(arguments.reference)
    insertion = "\n".join(read_lines(arguments.insertion)) + "\n"
    shift_log = "\n".join(read_lines(arguments.shift_log)) + "\n"
    moved = reference[("mean", "tt", "lane_clk")] + 6
    if ("mean", "ff", "core_clk") not in reference:
        raise InputError(f"self-test: {arguments.reference} holds no core_clk mean at ff")
    earlier = reference[("mean", "ff", "core_clk")] - 6
    tighter = reference[("skew", "ff", "lane_clk", "core_clk")] - Decimal("0.1")
    cases = {
        "good": (insertion, shift_log, 0),
        "lane_mean_moved_6ps": (edit(insertion, r"^(sinks tt lane_clk flops: \d+ pins, mean )\S+", rf"\g<1>{moved}"),
                                shift_log, 1),
        "core_mean_moved_6ps": (edit(insertion, r"^(sinks ff core_clk flops: \d+ pins, mean )\S+", rf"\g<1>{earlier}"),
                                shift_log, 1),
        "tighter_ff_bound": (insertion, edit(shift_log, r"^(clock to clock core_clk to lane_clk min ff: )\S+",
                                             rf"\g<1>{tighter}"), 1),
        "missing_corner_line": (edit(insertion, r"^sinks ss lane_clk flops: .*\n", ""), shift_log, 1),
        "missing_shift_corner": (insertion, edit(shift_log, r"^mode shift corner ff\n(.*\n)*", ""), 1),
        "no_slack": (insertion, edit(shift_log, r"^(clock to clock lane_clk to core_clk min tt: )\S+",
                                     r"\g<1>none"), 1),
    }
    failures = []
    for name, (insertion_text, shift_text, expected) in cases.items():
        case = argparse.Namespace(**vars(arguments))
        case.insertion = os.path.join(folder, f"{name}_clock_insertion.txt")
        case.shift_log = os.path.join(folder, f"{name}_routed_shift.log")
        with open(case.insertion, "w") as handle:
            handle.write(insertion_text)
        with open(case.shift_log, "w") as handle:
            handle.write(shift_text)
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


def corner_list(text):
    corners = text.split(",")
    if not corners or any(corner not in CORNERS for corner in corners):
        raise argparse.ArgumentTypeError(f"corners are {', '.join(CORNERS)}, not '{text}'")
    return corners


def main():
    parser = argparse.ArgumentParser(description="Clock insertion means and shift port skew bounds "
                                                 "of a layout against a reference release.")
    parser.add_argument("insertion", help="clock insertion figures (sinks lines)")
    parser.add_argument("shift_log", help="routed timing log of mode shift")
    parser.add_argument("--reference", required=True, help="bounds file of the product")
    parser.add_argument("--enforce-skew", type=corner_list, default=["ff"],
                        help="corners whose skew bounds fail the check, comma separated (default: ff)")
    parser.add_argument("--self-test", metavar="FOLDER",
                        help="write broken copies of the given files into FOLDER and check each")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            return self_test(arguments)
        except InputError as error:
            print(f"self-test failed: {error}")
            return 1
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
