#!/usr/bin/env python3
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output|inout)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?", re.M)
PIN_BLOCK = re.compile(r"^  PIN (\S+)\n.*?^  END \1\n", re.M | re.S)
OBS_BLOCK = re.compile(r"^  OBS\n(.*?)^  END\n", re.M | re.S)
OBS_LAYER = re.compile(r"^    LAYER (\S+) ;\n(?:^     RECT .*\n)*", re.M)


def port_order(rtl, top):
    text = open(rtl).read()
    header = re.search(rf"module\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        sys.exit(f"pin order: no module {top} in {rtl}")
    names = []
    for match in PORT.finditer(header.group(0)):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            names += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names.append(name)
    if not names:
        sys.exit(f"pin order: no ports read from {rtl}")
    return names


def open_layers(text, layers):
    """Drops the obstructions of the given layers, where the block has only its supply pins."""
    match = OBS_BLOCK.search(text)
    if not match:
        sys.exit("pin order: the abstract has no obstructions")
    kept = OBS_LAYER.sub(lambda layer: "" if layer.group(1) in layers else layer.group(0), match.group(1))
    return text[:match.start(1)] + kept + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supplies", default="VDD VSS")
    parser.add_argument("--open-layers", default="", help="layers whose obstructions are dropped")
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    arguments = parser.parse_args()

    text = open(arguments.lef_in).read()
    blocks = {match.group(1): match.group(0) for match in PIN_BLOCK.finditer(text)}
    order = port_order(arguments.rtl, arguments.top) + arguments.supplies.split()
    missing = [name for name in order if name not in blocks]
    extra = [name for name in blocks if name not in order]
    if missing or extra:
        sys.exit(f"pin order: LEF and RTL differ, missing {missing[:5]}, extra {extra[:5]}")

    # The pins go back where the first one stood, in port order, bits from 0 up.
    first = min(text.index(block) for block in blocks.values())
    rest = text[:first] + PIN_BLOCK.sub("", text[first:])
    ordered = "".join(blocks[name] for name in order)
    text = rest[:first] + ordered + rest[first:]
    if arguments.open_layers:
        text = open_layers(text, arguments.open_layers.split())
    open(arguments.lef_out, "w").write(text)
    print(f"pin order: {len(order)} pins in port order")


if __name__ == "__main__":
    main()
