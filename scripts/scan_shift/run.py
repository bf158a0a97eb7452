import argparse
import hashlib
import os
import random
import shutil
import signal
import subprocess
import sys
import time

import cell_models
import chains
import liberty
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TESTBENCH = os.path.join(HERE, "scan_tb.sv")
MACRO_MODELS = [os.path.join(ROOT, "sim", name) for name in ("fakeregfile_128x64.sv", "fakeram_256x64.sv")]
CHAINS = 16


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
            raise CheckFailed(f"{command[0]} timed out after {timeout} s, see {log_path}")


def tail(path, lines=20):
    try:
        with open(path) as handle:
            return "".join(handle.readlines()[-lines:])
    except OSError:
        return ""


# STIMULUS
# Flush with zeros, then ones, then a pseudo-random word on every chain, then zeros again to
# empty the chains. Each phase is longer than the longest chain.
def stimulus(length, seed):
    generator = random.Random(seed)
    flush = length + 16
    words = [0] * flush + [0xFFFF] * flush
    words += [generator.getrandbits(CHAINS) for _ in range(2 * length)]
    words += [0] * flush
    phases = [("zeros", 0, flush), ("ones", flush, 2 * flush),
              ("random", 2 * flush, 2 * flush + 2 * length), ("empty", 2 * flush + 2 * length, len(words))]
    return words, phases


def compare(chain_list, words, observed, phases):
    """Checks every sample of every chain that the stimulus determines; returns rows for the report."""
    rows = []
    for chain in chain_list:
        bit = chain.index
        length = chain.length
        checked = 0
        mismatches = 0
        first = None
        failed_phases = set()
        for cycle in range(length, len(words)):
            expected = ((words[cycle - length] >> bit) & 1) ^ chain.parity
            actual = observed[cycle][bit]
            checked += 1
            if actual != expected:
                mismatches += 1
                if first is None:
                    first = cycle
                source = cycle - length
                failed_phases.update(name for name, begin, end in phases if begin <= source < end)
        rows.append((chain, checked, mismatches, first, failed_phases))
    return rows


def read_observed(path, count):
    samples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != CHAINS or set(text) - {"0", "1"}:
                raise CheckFailed(f"{path} line {number}: unreadable sample '{text}'")
            samples.append([int(character) for character in reversed(text)])
    if len(samples) != count:
        raise CheckFailed(f"{len(samples)} samples for {count} cycles in {path}")
    return samples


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
        "verilator", "--binary", "--timing", "-j", "4",
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique",
        "--output-split", "20000", "--output-split-cfuncs", "1000", "-CFLAGS", "-O1",
        "--top-module", "scan_shift_tb", "--Mdir", os.path.join(work, "obj"), "-o", "../Vscan_shift_tb",
    ] + sources

    # The binary is reused while the sources, the command and the simulator version stay the same.
    binary = os.path.join(work, "Vscan_shift_tb")
    stamp_path = os.path.join(work, "build.stamp")
    version = subprocess.run(["verilator", "--version"], stdout=subprocess.PIPE, text=True).stdout
    stamp = digest(sources, version + " ".join(command))
    if os.path.exists(binary) and os.path.exists(stamp_path) and open(stamp_path).read() == stamp:
        print("build: unchanged sources, binary reused")
        return binary
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    log = os.path.join(work, "build.log")
    start = time.time()
    status = run_command(command, log, timeout)
    if status != 0 or not os.path.exists(binary):
        raise CheckFailed(f"build failed (exit {status}), see {log}\n{tail(log)}")
    with open(stamp_path, "w") as handle:
        handle.write(stamp)
    print(f"build: {time.time() - start:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a stitched netlist.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/3_4_repair.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_shift/placed"))
    parser.add_argument("--top", default="porphyry_fac")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    arguments = parser.parse_args()

    try:
        return check(arguments)
    except (CheckFailed, OSError, liberty.LibertyError, netlist.NetlistError) as error:
        print(f"scan shift: FAIL: {error}")
        return 1


def check(arguments):
    start = time.time()
    if not os.path.isfile(arguments.netlist):
        raise CheckFailed(f"no netlist at {arguments.netlist}")
    os.makedirs(arguments.work, exist_ok=True)

    # NETLIST AND MODELS
    # The netlist is copied first, so that a flow run that rewrites it meanwhile cannot mix two.
    copy = os.path.join(arguments.work, "netlist.v")
    shutil.copyfile(arguments.netlist, copy)
    module = netlist.read(copy, arguments.top)
    models = os.path.join(arguments.work, "cells.sv")
    cells = cell_models.write_models(module, models, cell_models.provided_modules(MACRO_MODELS))
    print(f"netlist: {arguments.netlist}, {len(module.instances)} instances, {len(cells)} kit cells modelled")

    # CHAINS
    design = chains.Design(module, cells)
    chain_list = chains.trace(design, CHAINS)
    if not any(chain.length for chain in chain_list):
        raise CheckFailed("no scan chain found from any scan_out")
    shared, reached = chains.structure_problems(design, chain_list)
    problems = [f"chain {chain.index}: {problem}" for chain in chain_list for problem in chain.problems] + shared
    flop_count = sum(1 for instance in module.instances.values() if design.is_flop(instance))
    print(f"chains: {sum(chain.length for chain in chain_list)} of {flop_count} flops traced, "
          f"scan_en reaches {reached} SE pins")
    for problem in problems:
        print(f"structure: {problem}")

    # SIMULATION
    longest = max(chain.length for chain in chain_list)
    words, phases = stimulus(longest, arguments.seed)
    stimulus_path = os.path.join(arguments.work, "stimulus.hex")
    observed_path = os.path.join(arguments.work, "observed.txt")
    with open(stimulus_path, "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in words)
    if os.path.exists(observed_path):
        os.remove(observed_path)

    binary = build(arguments.work, [models] + MACRO_MODELS + [copy, TESTBENCH], arguments.build_timeout)
    log = os.path.join(arguments.work, "run.log")
    status = run_command([binary, f"+stimulus={stimulus_path}", f"+observed={observed_path}",
                          "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                         log, arguments.run_timeout)
    done = f"SCAN DONE {len(words)} cycles"
    if status != 0 or done not in open(log).read():
        raise CheckFailed(f"simulation did not finish (exit {status}), see {log}\n{tail(log)}")
    observed = read_observed(observed_path, len(words))

    # RESULTS
    rows = compare(chain_list, words, observed, phases)
    print(f"simulation: {len(words)} cycles of 10 ns, seed {arguments.seed}")
    print(f"{'chain':>5} {'start':>12} {'flops':>6} {'latches':>7} {'output':>9} {'checked':>8} {'wrong':>6}  result")
    passed = 0
    for chain, checked, mismatches, first, failed_phases in rows:
        ok = mismatches == 0 and not chain.problems
        passed += ok
        output = "inverted" if chain.parity else "true"
        detail = ""
        if mismatches:
            detail = f", first at cycle {first}, in {'/'.join(sorted(failed_phases))}"
        print(f"{chain.index:>5} {chain.start or 'none':>12} {chain.length:>6} {len(chain.latches):>7} {output:>9} "
              f"{checked:>8} {mismatches:>6}  {'pass' if ok else 'FAIL'}{detail}")
    failed = CHAINS - passed
    if shared:
        print(f"structure: {len(shared)} problems outside single chains")
    print(f"time: {time.time() - start:.0f} s")
    print(f"scan_shift: {passed} passed, {failed} failed")
    return 0 if failed == 0 and not shared else 1


if __name__ == "__main__":
    sys.exit(main())
