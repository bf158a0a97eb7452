import argparse
import concurrent.futures
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import generate
import version

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TESTBENCH = os.path.join(HERE, "revision_ties_tb.sv")
TOP = "revision_ties_tb"
READ_HEADER = 0x2000_0000
THREADS = 4


class CheckFailed(Exception):
    pass


def run_command(command, log_path, timeout, cwd=None):
    """Runs a command in its own process group, with its output in a log, and kills it on time-out."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")


def tail(path, lines=20):
    try:
        with open(path) as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


def digest(paths, extra):
    sha = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


# BUILD
def build(work, sources, timeout):
    if shutil.which("verilator") is None:
        raise CheckFailed("verilator is not on PATH")
    command = [
        "verilator", "--binary", "--timing", "-j", str(THREADS),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--output-split", "20000", "--output-split-cfuncs", "1000", "-CFLAGS", "-O1",
        f"-I{work}", "--top-module", TOP, "--Mdir", os.path.join(work, "obj"), "-o", f"../V{TOP}",
    ] + sources

    # The binary is reused while the sources, the forces, the command and the simulator stay the same.
    binary = os.path.join(work, f"V{TOP}")
    stamp_path = os.path.join(work, "build.stamp")
    probe = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if probe.returncode != 0:
        raise CheckFailed(f"verilator --version failed: {probe.stdout.strip()}")
    tool_version = probe.stdout
    stamp = digest(sources + [os.path.join(work, "forces.svh")], tool_version + " ".join(command))
    if os.path.exists(binary) and os.path.exists(stamp_path) and open(stamp_path).read() == stamp:
        print("build: unchanged sources, binary reused")
        return binary
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    if os.path.exists(binary):
        os.remove(binary)
    log = os.path.join(work, "build.log")
    start = time.time()
    status = run_command(command, log, timeout)
    if status != 0 or not os.path.exists(binary):
        raise CheckFailed(f"build failed (exit {status}), see {log}\n{tail(log)}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    print(f"build: {time.time() - start:.0f} s, {tool_version.strip()}")
    return binary


# RUNS
def simulate(binary, work, force_bit, timeout):
    """Runs one case and returns (ID read or None, message)."""
    name = "base" if force_bit < 0 else f"bit{force_bit}"
    log = os.path.join(work, f"run_{name}.log")
    try:
        status = run_command([binary, f"+force_bit={force_bit}", "+verilator+rand+reset+2", "+verilator+seed+1"],
                             log, timeout)
    except CheckFailed as error:
        return None, str(error)
    text = open(log).read()
    reads = re.findall(r"^REVISION READ force_bit (-?\d+) header ([0-9a-f]{8}) data ([0-9a-f]{8})$", text, flags=re.M)
    errors = re.findall(r"^REVISION ERROR (.*)$", text, flags=re.M)
    if errors:
        return None, f"{errors[0]}, see {log}"
    if status != 0 or len(reads) != 1:
        return None, f"no ID read (exit {status}), see {log}"
    plusarg, header, data = reads[0]
    if int(plusarg) != force_bit:
        return None, f"the testbench saw force_bit {plusarg}, see {log}"
    if int(header, 16) != READ_HEADER:
        return None, f"response header {header}, expected {READ_HEADER:08x}"
    return int(data, 16), None


def main():
    parser = argparse.ArgumentParser(description="Gate-level check that each ID version bit comes from its tie cell.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/final.v"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/config_engine.sv"),
                        help="config_engine.sv of the design, whose VERSION gives the expected ID")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/revision_ties/final"))
    parser.add_argument("--top", default="porphyry_fac")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=300)
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except (CheckFailed, OSError, version.VersionError, generate.liberty.LibertyError,
            generate.netlist.NetlistError) as error:
        print(f"revision ties: FAIL: {error}")
        return 1


def check(arguments):
    start = time.time()
    expected_id = version.expected_id(version.read_version(arguments.rtl))
    print(f"expected ID: {expected_id:08x}, from the VERSION in {arguments.rtl}")
    if not os.path.isfile(arguments.netlist):
        raise CheckFailed(f"no netlist at {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    # TIES
    # The netlist is copied first, so that a flow run that rewrites it meanwhile cannot mix two.
    copy = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, copy)
    module, cells, bits = generate.generate(copy, arguments.work, arguments.top, arguments.netlist)
    print(f"netlist: {arguments.netlist}, {len(module.instances)} instances, {len(cells)} kit cells modelled")
    for bit in bits:
        tie = bit.used
        if tie is None:
            print(f"tie bit {bit.index}: FAIL: {bit.problem}")
            continue
        readers = ", ".join(f"{name}/{pin}" for name, pin in tie.readers[:3])
        if len(tie.readers) > 3:
            readers += f" and {len(tie.readers) - 3} more"
        print(f"tie bit {bit.index}: {tie.instance} drives {tie.value} on {tie.net}, read by {readers}")

    # SIMULATION
    # Without a tie, its bit still gets a run line, as a failure, and the other runs go ahead.
    binary = build(arguments.work, [os.path.join(arguments.work, "cells.sv")] + generate.MACRO_MODELS
                   + [copy, TESTBENCH], arguments.build_timeout)
    cases = [-1] + [bit.index for bit in bits if bit.used is not None]
    run_start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        futures = {case: pool.submit(simulate, binary, arguments.work, case, arguments.run_timeout) for case in cases}
        results = {case: future.result() for case, future in futures.items()}
    run_time = time.time() - run_start

    # RESULTS
    failures = 0
    value, error = results[-1]
    ok = error is None and value == expected_id
    failures += not ok
    detail = error if error else f"ID {value:08x}, expected {expected_id:08x}"
    print(f"run base: no force, {detail}, {'pass' if ok else 'FAIL'}")
    for bit in bits:
        if bit.used is None:
            failures += 1
            print(f"run bit {bit.index}: no tie to force, FAIL")
            continue
        expected = expected_id ^ (1 << (8 + bit.index))
        value, error = results[bit.index]
        ok = error is None and value == expected
        failures += not ok
        detail = error if error else f"ID {value:08x}, expected {expected:08x}"
        if not ok and error is None:
            changed = value ^ expected_id
            detail += f", bits changed {changed:08x}" if changed else ", ID unchanged"
        print(f"run bit {bit.index}: {bit.used.instance} forced to {1 - bit.used.value}, {detail}, "
              f"{'pass' if ok else 'FAIL'}")

    print(f"time: {len(cases)} runs in {run_time:.1f} s, {time.time() - start:.0f} s in all")
    if failures:
        print(f"revision ties: FAIL, {failures} of {1 + len(bits)} runs failed")
        return 1
    print(f"revision ties: PASS, {1 + len(bits)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
