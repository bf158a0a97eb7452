import argparse
import os
import re
import subprocess
import sys

import cell_models
import chains
import liberty
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RUN = os.path.join(HERE, "run.py")


# MUTATIONS
def swap_inputs(text, first, second):
    """Exchanges every connection of two scan_in bits."""
    pattern = re.compile(rf"\bscan_in\[({first}|{second})\]")
    swapped, count = pattern.subn(lambda match: f"scan_in[{second if match.group(1) == str(first) else first}]", text)
    if count < 2:
        raise RuntimeError(f"scan_in[{first}] and scan_in[{second}] are not both connected")
    return swapped


def cut_scan_input(text, instance):
    """Ties the SI pin of one instance low."""
    escaped = re.escape(instance)
    header = re.compile(rf"^\s*\w+\s+\\?{escaped}\s*\(", re.M)
    match = header.search(text)
    if not match:
        raise RuntimeError(f"instance {instance} not found")
    end = text.index(";", match.end())
    body = text[match.end():end]
    cut, count = re.subn(r"\.SI\((?:[^()]*)\)", ".SI(1'b0)", body)
    if count != 1:
        raise RuntimeError(f"{instance} has {count} SI connections")
    return text[:match.end()] + cut + text[end:]


def middle_flop(path, chain_index):
    module = netlist.read(path, "porphyry_fac")
    cells = liberty.cells(sorted(cell_models.used_cells(module)))
    chain = chains.trace(chains.Design(module, cells), chain_index + 1)[chain_index]
    if chain.problems or not chain.flops:
        raise RuntimeError(f"chain {chain_index} of the original netlist does not trace: {chain.problems}")
    return chain.flops[len(chain.flops) // 2].name


def run_check(netlist_path, work):
    process = subprocess.run([sys.executable, RUN, "--netlist", netlist_path, "--work", work],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return process.returncode, process.stdout


def chain_results(output):
    results = {}
    for line in output.splitlines():
        fields = line.replace(",", " ").split()
        if len(fields) >= 8 and fields[0].isdigit() and fields[7] in ("pass", "FAIL"):
            results[int(fields[0])] = (fields[7], int(fields[6]))
    return results


def main():
    parser = argparse.ArgumentParser(description="Shows that the scan shift check fails on broken chains.")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/flow/3_4_repair.v"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan_shift/selftest"))
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        print(f"scan shift self-test: FAIL: no netlist at {arguments.netlist}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.netlist) as handle:
        original = handle.read()
    original_copy = os.path.join(arguments.work, "original.v")
    with open(original_copy, "w") as handle:
        handle.write(original)
    cut_instance = middle_flop(original_copy, 9)

    # CASES
    # Each case names the chains that must fail in simulation; every other chain must pass.
    cases = [
        ("swap of scan_in[3] and scan_in[4]", "swap", swap_inputs(original, 3, 4), {3, 4}),
        (f"SI of {cut_instance} (chain 9) tied low", "cut", cut_scan_input(original, cut_instance), {9}),
        ("missing netlist", "missing", None, None),
    ]

    verdicts = []
    for title, name, text, broken in cases:
        work = os.path.join(arguments.work, name)
        os.makedirs(work, exist_ok=True)
        path = os.path.join(work, "mutant.v")
        if text is None:
            if os.path.exists(path):
                os.remove(path)
        else:
            with open(path, "w") as handle:
                handle.write(text)
        status, output = run_check(path, os.path.join(work, "check"))
        print(f"--- {title}")
        print(output.rstrip())
        results = chain_results(output)
        if status == 0:
            verdict = "check passed a broken netlist"
        elif broken is None:
            verdict = None if "scan shift: FAIL" in output else "no failure message"
        elif len(results) != 16:
            verdict = f"check stopped before simulation ({len(results)} chain results)"
        else:
            wrong = {index for index, (result, mismatches) in results.items() if result == "FAIL" and mismatches}
            others = {index for index, (result, _) in results.items() if result == "FAIL"} - broken
            verdict = None
            if wrong != broken:
                verdict = f"simulation mismatches on chains {sorted(wrong)}, expected {sorted(broken)}"
            elif others:
                verdict = f"chains {sorted(others)} failed as well"
        verdicts.append((title, verdict))

    print("--- self-test")
    for title, verdict in verdicts:
        print(f"{title}: {'check failed as it should' if verdict is None else 'WRONG: ' + verdict}")
    failures = sum(verdict is not None for _, verdict in verdicts)
    print(f"scan_shift_selftest: {len(verdicts) - failures} passed, {failures} failed")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
