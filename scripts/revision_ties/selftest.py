import argparse
import os
import re
import subprocess
import sys

import generate
import version

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RUN = os.path.join(HERE, "run.py")
LOAD_CELL = "BUFx2_ASAP7_75t_R"


# MUTATIONS
def used_ties(path, work):
    os.makedirs(work, exist_ok=True)
    _, _, bits = generate.generate(path, work)
    missing = [bit.index for bit in bits if bit.used is None]
    if missing:
        raise RuntimeError(f"the original netlist has no used tie for bits {missing}")
    return [bit.used for bit in bits]


def constant_readers(text, used):
    """Gives every reader pin of each used tie's net the tie's constant, so the tie drives nothing."""
    for tie in used:
        (start, end), expression = generate.ties.connection(text, tie.instance, tie.pin)
        pattern = re.compile(rf"\.(\w+)\s*\(\s*{re.escape(expression.strip())}\s*\)")
        pieces = []
        position = 0
        count = 0
        for match in pattern.finditer(text):
            if start <= match.start() < end:
                continue
            pieces += [text[position:match.start()], f".{match.group(1)}(1'b{tie.value})"]
            position = match.end()
            count += 1
        if count != len(tie.readers):
            raise RuntimeError(f"{count} connections of {expression.strip()} replaced, {len(tie.readers)} readers")
        text = "".join(pieces) + text[position:]
    return text


def dangling_loads(text, used):
    """Puts a buffer with an open output on each tie's net, so the net has a reader that leads nowhere."""
    header = re.search(r"^\s*module\s+porphyry_fac\b", text, flags=re.M)
    if not header:
        raise RuntimeError("no module porphyry_fac")
    end = text.index("endmodule", header.end())
    loads = []
    for tie in used:
        _, expression = generate.ties.connection(text, tie.instance, tie.pin)
        loads.append(f" {LOAD_CELL} \\selftest_load_{tie.bit}  (.A({expression}), .Y());\n")
    return text[:end] + "".join(loads) + text[end:]


def run_check(netlist_path, rtl_path, work):
    process = subprocess.run([sys.executable, RUN, "--netlist", netlist_path, "--rtl", rtl_path, "--work", work],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return process.returncode, process.stdout


# VERDICTS
def lines(output, pattern):
    return re.findall(pattern, output, flags=re.M)


def judge(name, status, output):
    """Returns None when the check behaved as the case requires, else what went wrong."""
    tie_failures = lines(output, r"^tie bit \d: FAIL")
    base_pass = lines(output, r"^run base: .*, pass$")
    unchanged = lines(output, r"^run bit \d: .*ID unchanged, FAIL$")
    if name == "original":
        if status != 0 or "revision ties: PASS" not in output:
            return f"check failed the original netlist (exit {status})"
        return None
    if status == 0:
        return "check passed a broken netlist"
    if name == "missing":
        return None if "revision ties: FAIL: no netlist" in output else "no failure message for the missing netlist"
    if name == "no_rtl":
        return None if "revision ties: FAIL: no RTL" in output else "no failure message for the missing RTL"
    if name == "version":
        wrong = lines(output, r"^run base: no force, ID [0-9a-f]{8}, expected [0-9a-f]{8}, FAIL$")
        return None if wrong else "the run without forces did not fail on the ID"
    if not base_pass:
        return "the run without forces failed as well"
    if name == "constant" and len(tie_failures) != 8:
        return f"{len(tie_failures)} bits failed the tie search, expected 8"
    if name == "dangling" and (tie_failures or len(unchanged) != 8):
        return f"{len(tie_failures)} tie search failures and {len(unchanged)} unchanged reads, expected 0 and 8"
    return None


def main():
    parser = argparse.ArgumentParser(description="Shows that the revision tie check fails when logic ignores the ties.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/final.v"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/config_engine.sv"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/revision_ties/selftest"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"revision ties self-test: FAIL: no netlist at {arguments.netlist}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.netlist) as handle:
        original = handle.read()
    original_copy = os.path.join(arguments.work, "original.v")
    with open(original_copy, "w") as handle:
        handle.write(original)
    try:
        used = used_ties(original_copy, os.path.join(arguments.work, "search"))
        constant = constant_readers(original, used)
        dangling = dangling_loads(constant, used)
        with open(arguments.rtl) as handle:
            rtl = handle.read()
        wrong_version = (version.read_version(arguments.rtl) + 1) % 256
        wrong_rtl = os.path.join(arguments.work, "config_engine_wrong_version.sv")
        with open(wrong_rtl, "w") as handle:
            handle.write(version.with_version(rtl, wrong_version, arguments.rtl))
    except (RuntimeError, OSError, version.VersionError, generate.liberty.LibertyError,
            generate.netlist.NetlistError) as error:
        print(f"revision ties self-test: FAIL: {error}")
        return 1

    # CASES
    # The constant at the readers must fail the tie search. With a buffer that leads nowhere on each
    # tie, the search passes and the forced runs must fail. The original must pass, and fail once
    # its RTL gives another VERSION. That case runs in the original's folder, because only the
    # expected ID differs and the binary can be reused.
    missing_rtl = os.path.join(arguments.work, "no_rtl", "config_engine.sv")
    cases = [
        ("original netlist", "original", original, arguments.rtl),
        ("readers take the constant, ties drive nothing", "constant", constant, arguments.rtl),
        ("readers take the constant, each tie drives an open buffer", "dangling", dangling, arguments.rtl),
        ("missing netlist", "missing", None, arguments.rtl),
        (f"original netlist, RTL with VERSION 8'h{wrong_version:02x}", "version", original, wrong_rtl),
        ("original netlist, missing RTL", "no_rtl", original, missing_rtl),
    ]

    verdicts = []
    for title, name, text, rtl_path in cases:
        work = os.path.join(arguments.work, "original" if name == "version" else name)
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, "netlist_under_test.v")
        if text is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
        status, output = run_check(path, rtl_path, os.path.join(work, "check"))
        print(f"--- {title}")
        print(output.rstrip())
        verdicts.append((title, name, judge(name, status, output)))

    print("--- self-test")
    for title, name, verdict in verdicts:
        expected = "check passed as it should" if name == "original" else "check failed as it should"
        print(f"{title}: {expected if verdict is None else 'WRONG: ' + verdict}")
    failures = sum(verdict is not None for _, _, verdict in verdicts)
    print(f"revision_ties_selftest: {len(verdicts) - failures} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
