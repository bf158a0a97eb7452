#!/usr/bin/env python3
import argparse
import sys


class Fault(Exception):
    pass


def read_own(path):
    """{(delay, endpoint): (slack_ns, startpoint)} from report_endpoints.tcl."""
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or fields[0] not in {"max", "min"}:
            raise Fault(f"{path}:{number}: unread line")
        found[(fields[0], fields[2])] = (float(fields[1]), fields[3])
    if not found:
        raise Fault(f"{path} holds no endpoint")
    return found


def read_signoff(path):
    """The slack lines of sign-off's timing facts: slack, side, check, ..., seconds, end, start."""
    found = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in {"max", "min"}:
            raise Fault(f"{path}:{number}: unread slack line")
        key = (fields[1], fields[5])
        slack = float(fields[4])
        if key not in found or slack < found[key][0]:
            found[key] = (slack, fields[6])
    if not found:
        raise Fault(f"{path} holds no slack")
    return found


def on_port(name):
    return "/" not in name


def compare(own, signoff, tolerance_ns):
    shared = [key for key in own if key in signoff]
    if not shared:
        raise Fault("no endpoint in common")
    rows = {}
    for key in shared:
        kind = "port" if on_port(key[1]) or on_port(own[key][1]) or on_port(signoff[key][1]) else "internal"
        difference = own[key][0] - signoff[key][0]
        rows.setdefault((key[0], kind), []).append((abs(difference), difference, key[1]))
    faults = []
    for (delay, kind), found in sorted(rows.items()):
        found.sort(reverse=True)
        largest = found[0]
        print(f"{delay} {kind}: {len(found)} endpoints, largest difference {largest[1] * 1000:+.2f} ps at {largest[2]}")
        if kind == "internal" and largest[0] > tolerance_ns:
            faults.append(f"{delay} {kind} differs by {largest[1] * 1000:+.2f} ps at {largest[2]}")
    print(f"only in ours: {len(own) - len(shared)}, only in sign-off's: {len(signoff) - len(shared)}")
    return faults


def self_test():
    import os
    import tempfile
    failed = []
    with tempfile.TemporaryDirectory() as folder:
        own = os.path.join(folder, "own.tsv")
        facts = os.path.join(folder, "facts.tsv")
        open(facts, "w").write("slack\tmax\tsetup\t0\t0.045\tu_a/D\tu_b/QN\nslack\tmin\thold\t0\t0.011\tu_a/SI\tu_c/QN\n")
        cases = [("agreeing", "max\t0.0452\tu_a/D\tu_b/QN\nmin\t0.0110\tu_a/SI\tu_c/QN\n", True),
                 ("apart by 2 ps", "max\t0.0470\tu_a/D\tu_b/QN\nmin\t0.0110\tu_a/SI\tu_c/QN\n", False),
                 ("unread line", "max 0.0452 u_a/D\n", False)]
        for name, text, good in cases:
            open(own, "w").write(text)
            try:
                passed = not compare(read_own(own), read_signoff(facts), 0.001)
            except Fault as error:
                print(f"self-test {name}: {error}")
                passed = False
            if passed != good:
                failed.append(name)
    print(f"self-test: {len(cases) - len(failed)} passed, {len(failed)} failed {failed if failed else ''}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--own")
    parser.add_argument("--signoff", help="sign-off's timing facts of the same mode and corner")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.own or not arguments.signoff:
        parser.error("name --own and --signoff, or give --self-test")
    try:
        faults = compare(read_own(arguments.own), read_signoff(arguments.signoff), arguments.tolerance_ps / 1000)
    except (OSError, Fault) as error:
        print(f"endpoints: FAIL, {error}")
        return 1
    for fault in faults:
        print(f"endpoints: {fault}")
    print("endpoints: FAIL" if faults else "endpoints: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
