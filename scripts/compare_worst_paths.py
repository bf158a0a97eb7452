#!/usr/bin/env python3
"""Worst endpoints of two layouts side by side, from endpoint dumps of make endpoint-slacks."""
import argparse
import os
import sys
import tempfile


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"no endpoint dump at {path}")
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in {"max", "min"}:
            raise SystemExit(f"{path}:{number}: unread line")
        try:
            slack = float(fields[1]) * 1000.0
        except ValueError:
            raise SystemExit(f"{path}:{number}: unread slack")
        found[(fields[0], fields[2])] = (slack, fields[3])
    for side in ("max", "min"):
        if not any(key[0] == side for key in found):
            raise SystemExit(f"{path} holds no {side} endpoint")
    return found


def compare(before, after, side, count, limit):
    """Lines for the worst endpoints of either layout, and the number that moved beyond limit."""
    worst = set()
    for dump in (before, after):
        keys = sorted((value[0], key) for key, value in dump.items() if key[0] == side)
        worst.update(key for _, key in keys[:count])
    rows = []
    moved = 0
    for key in sorted(worst, key=lambda key: min(dump[key][0] for dump in (before, after) if key in dump)):
        old = before.get(key)
        new = after.get(key)
        change = new[0] - old[0] if old and new else None
        flag = change is not None and abs(change) > limit
        moved += flag
        rows.append(f"  {'*' if flag else ' '} {old[0] if old else float('nan'):9.2f} {new[0] if new else float('nan'):9.2f} "
                    f"{'' if change is None else f'{change:+8.2f}':>8}  {key[1]}  from {(new or old)[1]}")
    best_old = min(value[0] for key, value in before.items() if key[0] == side)
    best_new = min(value[0] for key, value in after.items() if key[0] == side)
    head = f"{'setup' if side == 'max' else 'hold'}: worst {best_old:.2f} -> {best_new:.2f} ps; " \
           f"the {count} worst of each, before and after (ps), * moved by more than {limit:g} ps"
    return [head] + rows, moved


def self_test():
    with tempfile.TemporaryDirectory() as folder:
        first = os.path.join(folder, "first.tsv")
        second = os.path.join(folder, "second.tsv")
        open(first, "w").write("max\t0.050\ta/D\tb/CLK\nmin\t0.010\ta/D\tc/CLK\n")
        open(second, "w").write("max\t0.030\ta/D\tb/CLK\nmin\t0.011\ta/D\tc/CLK\n")
        lines, moved = compare(read(first), read(second), "max", 5, 10.0)
        assert moved == 1, lines
        lines, moved = compare(read(first), read(second), "min", 5, 10.0)
        assert moved == 0, lines
        open(second, "w").write("max\tbad\ta/D\tb/CLK\n")
        try:
            read(second)
        except SystemExit:
            pass
        else:
            raise AssertionError("an unread slack passed")
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--setup", nargs=2, metavar=("BEFORE", "AFTER"), help="dumps at the slow corner")
    parser.add_argument("--hold", nargs=2, metavar=("BEFORE", "AFTER"), help="dumps at the fast corner")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit", type=float, default=10.0, help="ps")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.setup or not args.hold:
        parser.error("give --setup and --hold")
    for side, pair in (("max", args.setup), ("min", args.hold)):
        lines, _ = compare(read(pair[0]), read(pair[1]), side, args.count, args.limit)
        print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
