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
    """Copy of the configuration engine whose VERSION is one higher."""
    source = "rtl/config_engine.sv"
    with open(os.path.join(ROOT, source)) as handle:
        text = handle.read()
    versions = list(re.finditer(r"(\.VERSION\s*\(\s*8'h)([0-9a-fA-F]{2})(\s*\))", text))
    if len(versions) != 1:
        raise RuntimeError(f"the VERSION parameter is not found in {source}")
    found = versions[0]
    wrong = f"{found.group(1)}{(int(found.group(2), 16) + 1) % 256:02x}{found.group(3)}"
    copy = os.path.join(work, "config_engine.sv")
    with open(copy, "w") as handle:
        handle.write(text[:found.start()] + wrong + text[found.end():])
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
    parser.add_argument("--expected-id", required=True, help="ID register value of the RTL, in hex")
    arguments = parser.parse_args()
    expected = f"+expected_id={arguments.expected_id}"
    wrong_id = f"+expected_id={int(arguments.expected_id, 16) + 0x100:08x}"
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
         ("run.py", "--work", f"{arguments.work}/rtl", "--replace", replacement, "--plusargs", expected)),
        (f"{arguments.netlist} with the core reset synchronizer tied high", "cfg_in_ready unknown in",
         ("run.py", "--netlist", broken_netlist, "--work", f"{arguments.work}/netlist", "--plusargs", expected)),
        ("missing netlist", "no netlist at",
         ("run.py", "--netlist", missing, "--work", f"{arguments.work}/missing", "--plusargs", expected)),
        ("RTL without an expected ID", "no expected ID",
         ("run.py", "--work", f"{arguments.work}/no_id")),
        ("RTL against the ID of the next VERSION", "ID: read data",
         ("run.py", "--work", f"{arguments.work}/wrong_id", "--plusargs", wrong_id)),
        ("bench run +test=clean on the RTL with VERSION one higher", "bench_four_state: 0 passed, 1 failed",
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
