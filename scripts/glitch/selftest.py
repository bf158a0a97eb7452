#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
RUNS = ("zero", "annotated")


def table_arguments(run, files, arguments, out):
    command = [sys.executable, os.path.join(HERE, "table.py"), "--window", files["window"],
               "--record", files["record"]]
    for name in RUNS:
        for item in ("log", "annotation", "samples", "saif", "power", "power_log"):
            command += [f"--{name}-{item.replace('_', '-')}", files[f"{name}_{item}"]]
    command += ["--def", arguments.def_path, "--lef", *arguments.lef, "--rtl", arguments.rtl, "--out", out]
    return command


def run_files(run):
    files = {"window": os.path.join(run, "window.json"), "record": os.path.join(run, "rtl", "outputs.txt")}
    for name in RUNS:
        files[f"{name}_log"] = os.path.join(run, "logs", f"{name}_sim.log")
        files[f"{name}_annotation"] = os.path.join(run, f"{name}_annotation.txt")
        files[f"{name}_samples"] = os.path.join(run, f"{name}_samples.txt")
        files[f"{name}_saif"] = os.path.join(run, f"{name}_pins.saif")
        files[f"{name}_power"] = os.path.join(run, f"{name}_power.tsv")
        files[f"{name}_power_log"] = os.path.join(run, "logs", f"{name}_power.log")
    return files


# FAULTY INPUTS
def no_toggles(source, target):
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            output.write(re.sub(r"\(TC \d+\)\)$", "(TC 0))", line))


def unknown_pin(source, target):
    inside = changed = False
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            inside = inside or line.startswith("(INSTANCE u_replica")
            if inside and not changed and "(TX 0)" in line:
                line = line.replace("(TX 0)", "(TX 1000)")
                changed = True
            output.write(line)


def without_unit(unit):
    def write(source, target):
        with open(source) as stream, open(target, "w") as output:
            for line in stream:
                if not line.startswith(f"{unit}."):
                    output.write(line)
    return write


def flipped_output(window_first):
    def write(source, target):
        with open(source) as stream, open(target, "w") as output:
            for line in stream:
                cycle, time_ps, bits = line.split()
                if int(cycle) == window_first + 100:
                    bits = ("1" if bits[0] == "0" else "0") + bits[1:]
                output.write(f"{cycle} {time_ps} {bits}\n")
    return write


def sram_different(source, target):
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if line.startswith("GLITCH SRAM "):
                line = re.sub(r"different \d+ first .*", "different 3 first g_bank[2].u_bank.u_sram 17", line)
            output.write(line)


def empty(source, target):
    open(target, "w").close()


def main():
    parser = argparse.ArgumentParser(description="The glitch table must fail on each faulty input.")
    parser.add_argument("--run", required=True, help="folder of a finished glitch-power run")
    parser.add_argument("--short-log", required=True, help="log of a replay cut off inside the window")
    parser.add_argument("--short-samples", required=True)
    parser.add_argument("--unknown-log", required=True, help="log of a replay whose SRAMs were loaded unknown")
    parser.add_argument("--unknown-samples", required=True)
    parser.add_argument("--unknown-saif", required=True, help="pin activity of that replay")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    files = run_files(arguments.run)
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        print(f"glitch power selftest: FAIL: no finished run in {arguments.run} ({missing[0]} is missing)")
        return 1
    with open(files["window"]) as stream:
        first = int(re.search(r'"first_cycle": (\d+)', stream.read()).group(1))

    cases = [
        ("run as made", None, None, None),
        ("annotated activity without toggles", "annotated_saif", no_toggles, "no toggles"),
        ("a replica pin unknown in the zero-delay window", "zero_saif", unknown_pin, "unknown"),
        ("u_syndrome missing from the zero-delay power", "zero_power", without_unit("u_syndrome"), "u_syndrome"),
        ("output bit flipped in the annotated replay", "annotated_samples", flipped_output(first), "differs"),
        ("annotated replay without SDF", "annotated_annotation", empty, "no delay annotation"),
        ("SRAM words of the annotated replay differ from the RTL", "annotated_log", sram_different,
         "differ from the RTL"),
        ("zero-delay replay cut off inside the window", "short", None, "core cycles"),
        ("zero-delay replay with its SRAMs loaded unknown", "unknown", None, "pin(s) unknown"),
    ]
    replays = {
        "short": {"zero_log": arguments.short_log, "zero_samples": arguments.short_samples},
        "unknown": {"zero_log": arguments.unknown_log, "zero_samples": arguments.unknown_samples,
                    "zero_saif": arguments.unknown_saif},
    }
    passed = failed = 0
    for name, item, fault, expected in cases:
        folder = os.path.join(arguments.work, re.sub(r"\W+", "_", name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        case_files = dict(files)
        if item in replays:
            case_files.update(replays[item])
        elif item is not None:
            case_files[item] = os.path.join(folder, os.path.basename(files[item]))
            fault(files[item], case_files[item])
        result = subprocess.run(table_arguments(arguments.run, case_files, arguments, folder),
                                capture_output=True, text=True)
        message = next((line for line in result.stdout.splitlines() if "FAIL" in line), "")
        if expected is None:
            good = result.returncode == 0 and not message
            verdict = "passes" if good else f"FAILED ({message or result.stderr.strip()[-200:]})"
        else:
            good = result.returncode != 0 and expected in message
            verdict = (f"fails as it must: {message}" if good
                       else f"NOT CAUGHT (exit {result.returncode}, {message or 'no failure line'})")
        print(f"glitch power selftest: {name}: {verdict}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
