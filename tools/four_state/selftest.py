import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SET_VALID_RESET = """    if (!core_reset_n) begin
      set_valid_reg <= 1'b0;
    end
    else if (final_write | set_ready) begin"""


# BAD INPUTS
def rtl_without_set_valid_reset(work):
    """Copy of the search controller whose set_valid register has no reset."""
    source = "rtl/search_controller.sv"
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    if text.count(SET_VALID_RESET) != 1:
        raise RuntimeError(f"the reset of set_valid_reg is not found in {source}")
    copy = os.path.join(work, "search_controller.sv")
    with open(copy, "w") as handle:
        handle.write(text.replace(SET_VALID_RESET, "    if (final_write | set_ready) begin"))
    return f"{source}={os.path.relpath(copy, ROOT)}"


def rtl_with_wrong_version(work):
    """Copy of the configuration engine whose ID register gives version 2."""
    source = "rtl/config_engine.sv"
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    version = "{16'h5046, 8'h01, 8'(P)}"
    if text.count(version) != 1:
        raise RuntimeError(f"the ID value is not found in {source}")
    copy = os.path.join(work, "config_engine.sv")
    with open(copy, "w") as handle:
        handle.write(text.replace(version, "{16'h5046, 8'h02, 8'(P)}"))
    return f"{source}={os.path.relpath(copy, ROOT)}"


def netlist_without_core_reset(netlist, work):
    """Copy of a netlist whose core reset synchronizer takes a constant 1."""
    with open(os.path.join(ROOT, netlist)) as handle:
        text = handle.read()
    header = re.search(r"^\s*\w+\s+\\?u_core_reset\.stage_first\S*\s*\(", text, flags=re.M)
    if not header:
        raise RuntimeError(f"no core reset synchronizer in {netlist}")
    end = text.index(";", header.end())
    body, count = re.subn(r"\.D\s*\([^()]*\)", ".D(1'b1)", text[header.end():end])
    if count != 1:
        raise RuntimeError(f"the first synchronizer stage has {count} D connections")
    copy = os.path.join(work, "netlist_without_core_reset.v")
    with open(copy, "w") as handle:
        handle.write(text[:header.end()] + body + text[end:])
    return os.path.relpath(copy, ROOT)


def run(script, *options):
    process = subprocess.run([sys.executable, os.path.join(HERE, script)] + list(options), cwd=ROOT,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return process.returncode, process.stdout


def main():
    parser = argparse.ArgumentParser(description="Shows that the four-state checks fail on bad inputs.")
    parser.add_argument("--netlist", default="build/flow/synth/synth.v")
    parser.add_argument("--work", default="build/four_state/selftest")
    arguments = parser.parse_args()
    work = os.path.join(ROOT, arguments.work)
    os.makedirs(work, exist_ok=True)

    if not os.path.isfile(os.path.join(ROOT, arguments.netlist)):
        print(f"four-state self-test: FAIL: no netlist at {arguments.netlist}")
        return 1
    replacement = rtl_without_set_valid_reset(work)
    wrong_version = rtl_with_wrong_version(work)
    broken_netlist = netlist_without_core_reset(arguments.netlist, work)
    missing = os.path.join(arguments.work, "missing.v")
    if os.path.exists(os.path.join(ROOT, missing)):
        os.remove(os.path.join(ROOT, missing))

    # CASES
    # Each case must fail, and its output must show the expected cause.
    cases = [
        ("RTL with set_valid_reg not reset", "set_valid unknown in",
         ("run.py", "--work", f"{arguments.work}/rtl", "--replace", replacement)),
        (f"{arguments.netlist} with the core reset synchronizer tied high", "cfg_in_ready unknown in",
         ("run.py", "--netlist", broken_netlist, "--work", f"{arguments.work}/netlist")),
        ("missing netlist", "no netlist at",
         ("run.py", "--netlist", missing, "--work", f"{arguments.work}/missing")),
        ("bench run +test=clean on the RTL with ID version 2", "bench_four_state: 0 passed, 1 failed",
         ("bench.py", "--work", f"{arguments.work}/bench", "--replace", wrong_version, "--only", "+test=clean")),
    ]

    verdicts = []
    for title, cause, command in cases:
        status, output = run(*command)
        print(f"--- {title}")
        print(output.rstrip())
        if status == 0:
            verdicts.append((title, "check passed a bad input"))
        elif cause not in output:
            verdicts.append((title, f"failed without '{cause}'"))
        else:
            verdicts.append((title, None))

    print("--- self-test")
    for title, verdict in verdicts:
        print(f"{title}: {'check failed as it should' if verdict is None else 'WRONG: ' + verdict}")
    failures = sum(verdict is not None for _, verdict in verdicts)
    print(f"four_state_selftest: {len(verdicts) - failures} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
