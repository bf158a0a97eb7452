#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation

HEADER = ("unit", "zero_delay_mw", "annotated_mw", "difference_mw", "share_pct")
LARGEST = 3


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


# BOUND
def read_bound(path):
    bounds = []
    for index, line in enumerate(read_lines(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path} line {index}"
        if words[0] == "total" and len(words) == 2:
            bounds.append(number(words[1], where))
        else:
            raise InputError(f"{where}: cannot read '{line}'")
    if len(bounds) != 1:
        raise InputError(f"{path}: {len(bounds)} total bounds, expected one")
    return bounds[0]


# GLITCH TABLE
def read_table(path):
    lines = [line for line in read_lines(path) if line.strip()]
    if not lines or tuple(lines[0].split("\t")) != HEADER:
        raise InputError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    total = None
    units = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if len(fields) != len(HEADER):
            raise InputError(f"{where}: {len(fields)} fields, expected {len(HEADER)}")
        if fields[0] == "total":
            if total is not None:
                raise InputError(f"{where}: a second total row")
            total = number(fields[3], where)
        else:
            units.append((fields[0], number(fields[3], where)))
    if total is None:
        raise InputError(f"{path}: no total row")
    return total, units


# PENDING LIST
# A missing list counts as empty, as it does for sign-off. Only a row under exactly the key
# counts, so the locked row '*' holds nothing open.
def read_pending(paths, key):
    rows = []
    for path in paths:
        if not os.path.exists(path):
            continue
        for index, line in enumerate(read_lines(path), 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or words[0] != key:
                continue
            rows.append((f"{path} line {index}", words[1].strip() if len(words) > 1 else ""))
    if len(rows) > 1:
        raise InputError(f"row {key} given {len(rows)} times: {', '.join(where for where, _ in rows)}")
    if rows and not rows[0][1]:
        raise InputError(f"{rows[0][0]}: row {key} gives no reason")
    return rows[0][1] if rows else None


# COMPARISON
# The bound is the release's figure as recorded, so a figure that rounds to it (1.8838 mW
# against 1.884 mW) meets it.
def judge(arguments):
    """Status (PASS, OPEN or FAIL) and the lines that explain it."""
    try:
        bound = read_bound(arguments.bound)
        total, units = read_table(arguments.table)
        reason = read_pending(arguments.pending, arguments.key)
    except InputError as error:
        return "FAIL", [f"FAIL  {error}"]
    within = total.quantize(bound, rounding=ROUND_HALF_UP) <= bound
    figure = f"glitch power {total:+} mW, bound {bound:+} mW, difference {total - bound:+} mW"
    largest = sorted(units, key=lambda unit: unit[1], reverse=True)[:LARGEST]
    lines = [f"INFO  largest differences: {', '.join(f'{name} {value:+} mW' for name, value in largest)}"]
    lists = f"in {' or '.join(arguments.pending)}" if arguments.pending else "(no pending list given)"
    if within and reason is None:
        return "PASS", [f"PASS  {figure}"] + lines
    if within:
        return "FAIL", [f"FAIL  {figure}, so the pending row {arguments.key} must be removed"] + lines
    if reason is None:
        return "FAIL", [f"FAIL  {figure}, and no row {arguments.key} {lists}"] + lines
    return "OPEN", [f"OPEN  {figure}", f"      pending {arguments.key}: {reason}"] + lines


def run(arguments):
    status, lines = judge(arguments)
    print("\n".join(lines))
    print(f"glitch power {status}" + (f" ({arguments.key})" if status == "OPEN" else ""))
    if status == "OPEN" and arguments.open_list:
        with open(arguments.open_list, "a") as handle:
            handle.write(arguments.key + "\n")
    return 1 if status == "FAIL" else 0


# SELF-TEST
# Tables and lists written around the bound itself, so that a broken case fails whatever
# margin a real layout has.
def table_text(total, header=HEADER, twice=False):
    rows = [("u_replica", "5.9346", "6.9667", "1.0321", "17.39"), ("u_syndrome", "1.9494", "2.5468", "0.5974", "30.65"),
            ("clock tree", "1.8882", "1.8881", "-0.0001", "-0.00")]
    if total is not None:
        rows += [("total", "13.5689", "15.5151", str(total), "14.34")] * (2 if twice else 1)
    return "\n".join("\t".join(row) for row in [header] + rows) + "\n"


def pending_text(key, reason="glitch power over the release's on the same replay"):
    rows = ["*  open items of the project, each with its reason",
            "port_setup_base       configuration port group below the release's margin"]
    if key is not None:
        rows.append(f"{key}  {reason}".rstrip())
    return "\n".join(rows) + "\n"


def self_test(arguments):
    folder = arguments.self_test
    os.makedirs(folder, exist_ok=True)
    bound = read_bound(arguments.bound)
    unit = Decimal(1).scaleb(bound.as_tuple().exponent)
    below_half = bound + unit * Decimal("0.4")
    above_half = bound + unit * Decimal("0.5")
    over = bound + Decimal("0.062")
    key = arguments.key
    other = "glitch_power_other"
    cases = {
        "within_no_row": (table_text(bound), pending_text(None), "PASS"),
        "rounds_to_bound_no_row": (table_text(below_half), pending_text(None), "PASS"),
        "over_with_row": (table_text(over), pending_text(key), "OPEN"),
        "over_by_rounding_with_row": (table_text(above_half), pending_text(key), "OPEN"),
        "over_no_row": (table_text(over), pending_text(None), "FAIL"),
        "over_by_rounding_no_row": (table_text(above_half), pending_text(None), "FAIL"),
        "over_other_key_only": (table_text(over), pending_text(other), "FAIL"),
        "over_row_without_reason": (table_text(over), pending_text(key, reason=""), "FAIL"),
        "within_row_left": (table_text(bound), pending_text(key), "FAIL"),
        "missing_table": (None, pending_text(key), "FAIL"),
        "no_total_row": (table_text(None), pending_text(key), "FAIL"),
        "total_twice": (table_text(over, twice=True), pending_text(key), "FAIL"),
        "unparsable_total": (table_text("n/a"), pending_text(key), "FAIL"),
        "total_nan": (table_text("nan"), pending_text(None), "FAIL"),
        "other_header": (table_text(bound, header=("unit", "zero_mw", "annotated_mw", "glitch_mw", "share_pct")),
                         pending_text(None), "FAIL"),
    }
    failures = []
    for name, (table, pending, expected) in cases.items():
        case = argparse.Namespace(**vars(arguments))
        case.table = os.path.join(folder, f"{name}_glitch.tsv")
        case.pending = [os.path.join(folder, f"{name}_pending")]
        case.open_list = os.path.join(folder, f"{name}_open.txt")
        for path in (case.table, case.open_list):
            if os.path.exists(path):
                os.remove(path)
        if table is not None:
            with open(case.table, "w") as handle:
                handle.write(table)
        with open(case.pending[0], "w") as handle:
            handle.write(pending)
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            code = run(case)
        listed = read_lines(case.open_list) if os.path.exists(case.open_list) else []
        status = output.getvalue().splitlines()[-1].split()[2]
        good = (status == expected and code == (1 if expected == "FAIL" else 0)
                and listed == ([key] if expected == "OPEN" else []))
        print(f"self-test {name}: {status}, exit {code}, open list {listed or 'empty'}, expected {expected}")
        for line in output.getvalue().splitlines()[:-1]:
            if not line.startswith(("PASS", "INFO")):
                print(f"    {line}")
        if not good:
            failures.append(name)
    if failures:
        print(f"self-test failed: {', '.join(failures)}")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Glitch power of a layout against a release's, with the "
                                                 "project's pending list.")
    parser.add_argument("table", nargs="?", help="glitch.tsv written by make glitch-power")
    parser.add_argument("--bound", required=True, help="bound file of the product")
    parser.add_argument("--key", required=True, help="the product's row in the pending list")
    parser.add_argument("--pending", action="append", default=[], help="pending list, missing counts as empty")
    parser.add_argument("--open-list", help="file to which the key is added when the check is open")
    parser.add_argument("--self-test", metavar="FOLDER", help="write broken tables into FOLDER and check each")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            return self_test(arguments)
        except InputError as error:
            print(f"self-test failed: {error}")
            return 1
    if not arguments.table:
        parser.error("name the glitch table, or give --self-test")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
