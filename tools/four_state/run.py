import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TESTBENCH = "tests/four_state/four_state_tb.sv"
SIM_MODELS = ["sim/asap7_cells.sv", "sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv"]
MACRO_MODELS = ["sim/fakeregfile_128x64.sv", "sim/fakeram_256x64.sv"]
KIT_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class CheckFailed(Exception):
    pass


def poppy():
    tool = os.environ.get("SIM_TOOL", "poppy")
    if shutil.which(tool) is None:
        raise CheckFailed(f"{tool} is not on PATH")
    return tool


def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckFailed(f"timed out after {timeout} s, see {log_path}")


def design_files(design="design.json"):
    with open(os.path.join(ROOT, design)) as handle:
        return json.load(handle)["files"]


# KIT CELLS
# The kit's models cover the RVT cells only. Every LVT and SLVT cell that the netlist uses gets a
# wrapper around its RVT twin, which has the same pins and function. Tap cells are in empty.v.
def kit_model_files():
    directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = []
    for family in KIT_FAMILIES:
        found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_RVT_TT_*.v")))
        if not found:
            raise CheckFailed(f"no kit model for {family} in {directory}")
        files.append(found[-1])
    return files + [os.path.join(directory, "empty.v")]


def kit_ports(files):
    ports = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, flags=re.M | re.S):
            name, header, body = match.groups()
            header = header or ""
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, flags=re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            ports[name] = [(pin.strip(), directions.get(pin.strip())) for pin in header.split(",") if pin.strip()]
    return ports


def write_wrappers(netlist_path, kit_files, output):
    with open(netlist_path) as handle:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), flags=re.M))
    ports = kit_ports(kit_files)
    lines = ["`timescale 1ns/10ps", ""]
    missing = []
    for name in sorted(used):
        if name in ports:
            continue
        twin = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", name)
        if twin not in ports:
            missing.append(name)
            continue
        pins = ports[twin]
        lines.append(f"module {name} ({', '.join(pin for pin, _ in pins)});")
        lines += [f"  {direction} {pin};" for pin, direction in pins]
        connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines += [f"  {twin} u_twin ({connections});", "endmodule", ""]
    if missing:
        raise CheckFailed(f"no kit model for {', '.join(missing[:10])}")
    with open(output, "w") as handle:
        handle.write("\n".join(lines))


# RUN
def file_list(arguments, work):
    options = []
    if arguments.netlist is None:
        replacements = dict(item.split("=", 1) for item in arguments.replace)
        files = [replacements.pop(path, path) for path in design_files(arguments.design)]
        if replacements:
            raise CheckFailed(f"replacements name files outside the design: {sorted(replacements)}")
        files += SIM_MODELS
    else:
        if not os.path.isfile(os.path.join(ROOT, arguments.netlist)):
            raise CheckFailed(f"no netlist at {arguments.netlist}")
        copy = os.path.join(work, "netlist.v")
        shutil.copyfile(os.path.join(ROOT, arguments.netlist), copy)
        kit_files = kit_model_files()
        wrappers = os.path.join(work, "kit_wrappers.v")
        write_wrappers(copy, kit_files, wrappers)
        options = ["-nospecify", "--timescale", "1ns/1ps"]
        files = [copy, wrappers] + MACRO_MODELS
        files += [f"-v {path}" for path in kit_files]
    for path in files:
        if not os.path.isfile(os.path.join(ROOT, path.removeprefix("-v "))):
            raise CheckFailed(f"missing file {path}")
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as handle:
        handle.write("\n".join(files + [arguments.testbench]) + "\n")
    return list_path, options


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL or a netlist.")
    parser.add_argument("--netlist", help="netlist to run instead of the RTL")
    parser.add_argument("--replace", nargs="*", default=[], metavar="RTL=COPY", help="RTL files to take from elsewhere")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="design.json", help="design description, from the project's root")
    parser.add_argument("--testbench", default=TESTBENCH, help="reset bench, from the project's root")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs of the run, such as +expected_id=<hex>")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    name = arguments.netlist or "RTL"
    start = time.time()
    try:
        tool = poppy()
        work = os.path.join(ROOT, arguments.work)
        os.makedirs(work, exist_ok=True)
        list_path, options = file_list(arguments, work)
        log = os.path.join(work, "sim.log")
        command = [tool, "sim", "-f", list_path, "--top", "four_state_tb", "--seed", str(arguments.seed)] + options
        command += arguments.plusargs
        status = run_logged(command, log, arguments.timeout)
    except (CheckFailed, OSError) as error:
        print(f"four-state {name}: FAIL: {error}")
        return 1

    with open(log) as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if line.startswith("ERROR")]
    summary = [line for line in lines if re.match(r"(ID|STATUS|note|checked|FOUR STATE|\w+ unknown in)", line)]
    for line in errors[:5] + summary:
        print(f"  {line}")
    passed = status == 0 and "FOUR STATE PASS" in lines and not errors
    verdict = "pass" if passed else f"FAIL (exit {status}, see {os.path.relpath(log, ROOT)})"
    print(f"four-state {name}: {verdict}, {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
