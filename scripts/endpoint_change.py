#!/usr/bin/env python3
"""Slack change at every endpoint between two endpoint dumps of make endpoint-slacks."""
import argparse
import fnmatch
import sys


def read(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in {"max", "min"}:
            raise SystemExit(f"{path}:{number}: unread line")
        found[(fields[0], fields[2])] = float(fields[1]) * 1000.0
    if not found:
        raise SystemExit(f"{path} holds no endpoint")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--show", type=int, default=5, help="endpoints listed for each side")
    parser.add_argument("--new", action="append", default=[], help="pattern of endpoints that only the second dump may hold")
    parser.add_argument("--list", action="append", default=[], help="pattern of endpoints listed in full")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    added = sorted(key for key in set(after) - set(before)
                   if any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.new))
    unmatched = sorted((set(before) ^ set(after)) - set(added))
    if unmatched:
        print(f"endpoints differ: {len(unmatched)}, first {unmatched[0]}")
        return 1
    for pattern in args.new:
        if not any(fnmatch.fnmatchcase(key[1], pattern) for key in added):
            print(f"no new endpoint matches {pattern}")
            return 1
    for side, name in added:
        print(f"new {side}: {name}  {after[(side, name)]:.2f} ps")
    for side in ("max", "min"):
        keys = [key for key in before if key[0] == side]
        for name in sorted(key[1] for key in keys if any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.list)):
            print(f"{side}: {name}  {before[(side, name)]:.2f} -> {after[(side, name)]:.2f} ps")
        changes = sorted((after[key] - before[key], key[1]) for key in keys)
        moved = sum(1 for change, _ in changes if abs(change) > 1.0)
        print(f"{side}: {len(keys)} endpoints, {moved} moved by more than 1 ps, "
              f"worst {min(before[k] for k in keys):.2f} -> {min(after[k] for k in keys):.2f} ps")
        for change, name in changes[:args.show]:
            print(f"  {change:+8.2f} ps  {name}  {before[(side, name)]:.2f} -> {after[(side, name)]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
