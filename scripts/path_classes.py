#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Paths by the unit of their endpoint (a port counts as its interface) and by kind.
PORT_GROUPS = (
    ("set_", "setting ports"),
    ("cfg_", "configuration ports"),
    ("scan_", "scan ports"),
    ("cap_", "capture ports"),
)
RESET_SOURCES = ("u_core_reset.", "u_lane_reset.")


def unit_of(name):
    for prefix, group in PORT_GROUPS:
        if name.startswith(prefix):
            return group
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if re.match(r"g_pair\[\d+\]", head) or head.startswith("g_bank"):
        return "u_bank"
    if head.startswith("scan_lockup"):
        return "scan lockups"
    return head


def kind_of(end, start):
    if any(end.startswith(prefix) for prefix, _ in PORT_GROUPS) or \
            any(start.startswith(prefix) for prefix, _ in PORT_GROUPS):
        return "port path"
    if "stage_first" in end:
        return "crossing"
    if end.endswith("/SI"):
        return "scan input"
    if start.startswith(RESET_SOURCES):
        return "reset fanout"
    if "u_sram/" in start or end.startswith("u_crossbar."):
        return "SRAM read return"
    if "u_sram/" in end or ".u_bank." in end:
        return "SRAM inputs"
    if end.startswith("u_replica.u_sequencer."):
        return "replica control"
    if end.startswith("u_replica."):
        return "replica arithmetic"
    for unit, kind in (("u_syndrome.", "syndrome"), ("u_locator.", "locator"), ("u_search.", "search"),
                       ("u_config.", "configuration"), ("u_capture.", "capture")):
        if end.startswith(unit):
            return kind
    return "other"


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise ValueError(f"{path} line {number}: cannot read '{line.rstrip()}'")
            try:
                slack = float(fields[0])
            except ValueError:
                raise ValueError(f"{path} line {number}: '{fields[0]}' is no slack")
            rows.append((slack, fields[1], fields[2]))
    if not rows:
        raise ValueError(f"{path}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Endpoints below a slack, by unit and kind.")
    parser.add_argument("endpoints", help="tab-separated slack (ps), endpoint, startpoint")
    parser.add_argument("--below", type=float, default=0.0, help="slack in ps (default 0)")
    arguments = parser.parse_args()
    try:
        rows = read(arguments.endpoints)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    groups = defaultdict(list)
    for slack, end, start in rows:
        if slack < arguments.below:
            groups[(kind_of(end, start), unit_of(end))].append((slack, end, start))

    print(f"{len(rows)} endpoints, {sum(len(g) for g in groups.values())} below {arguments.below:g} ps")
    print(f"{'kind':20} {'unit':22} {'count':>5} {'worst ps':>9}  worst endpoint <- startpoint")
    for (kind, unit), items in sorted(groups.items(), key=lambda item: min(s for s, _, _ in item[1])):
        slack, end, start = min(items)
        print(f"{kind:20} {unit:22} {len(items):5d} {slack:9.1f}  {end} <- {start}")

    # Every kind with its worst endpoint, failing or not.
    kinds = defaultdict(list)
    for slack, end, start in rows:
        kinds[kind_of(end, start)].append(slack)
    print()
    print(f"{'kind':20} {'endpoints':>9} {'below':>6} {'worst ps':>9}")
    for kind, slacks in sorted(kinds.items(), key=lambda item: min(item[1])):
        below = sum(slack < arguments.below for slack in slacks)
        print(f"{kind:20} {len(slacks):9d} {below:6d} {min(slacks):9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
