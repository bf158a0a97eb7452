#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

KIT_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CELL_LINE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
PHYSICAL_LINE = re.compile(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)


class NetlistError(Exception):
    pass


def kit_files(directory):
    files = []
    for family in KIT_FAMILIES:
        found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_{family}_RVT_TT_*.v")))
        if not found:
            raise NetlistError(f"no cell model for {family} in {directory}")
        files.append(found[-1])
    return files + [os.path.join(directory, "empty.v")]


# NETLIST COPY
# Fill, tap and decap cells have no pins and are left out of the copy.
def copy_netlist(source, target):
    used = set()
    dropped = 0
    with open(source) as stream, open(target, "w") as output:
        for line in stream:
            if PHYSICAL_LINE.match(line):
                dropped += 1
                continue
            match = CELL_LINE.match(line)
            if match:
                used.add(match.group(1))
            output.write(line)
    if not used:
        raise NetlistError(f"{source}: no ASAP7 cells")
    return used, dropped


# LVT AND SLVT MODELS
# The kit models RVT cells only. The other flavours share their pins, function and specify
# paths, so each used one gets a renamed copy of its RVT model, which SDF can then time.
def flavour_models(files, used, target):
    models = {}
    for path in files:
        with open(path) as stream:
            for match in MODULE.finditer(stream.read()):
                models[match.group(1)] = match.group(0)
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(\w+)$", cell).groups()
        if base not in models:
            missing.append(cell)
        elif flavour != "R":
            lines += ["`celldefine", models[base].replace(f"{base}_ASAP7_75t_R", cell, 1), "`endcelldefine", ""]
    if missing:
        raise NetlistError(f"no kit model for {', '.join(missing[:10])}")
    with open(target, "w") as stream:
        stream.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Netlist copy and cell models for the glitch simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.netlist):
            raise NetlistError(f"no netlist at {arguments.netlist}")
        files = kit_files(arguments.kit)
        used, dropped = copy_netlist(arguments.netlist, os.path.join(arguments.work, "netlist.v"))
        flavour_models(files, used, os.path.join(arguments.work, "flavours.v"))
    except (NetlistError, OSError) as error:
        print(f"glitch netlist: FAIL: {error}")
        return 1
    with open(os.path.join(arguments.work, "cells.f"), "w") as stream:
        models = files + [os.path.join(arguments.work, "flavours.v")]
        stream.write("".join(f"-v {os.path.abspath(path)}\n" for path in models))
    print(f"glitch netlist: {len(used)} cell types, {dropped} physical cells left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
