#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
from check_floorplan import number, read_settings, read_sizes  # noqa: E402

FLOPS_PER_CHAIN = 3


def um(value):
    return int(round(value * 1000))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=["none", "flipped_macro", "moved_pin", "unbalanced_chain", "crowded_hub"], default="none")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    settings = read_settings()

    margin = number(settings, "core_margin")
    die_width, die_height = number(settings, "die_width"), number(settings, "die_height")
    spans = {name: [float(value) for value in span] for name, span in settings["region_span"].items()}
    bank_width = number(settings, "bank_width")
    pair_pitch = number(settings, "pair_pitch")
    channel = number(settings, "channel_width")
    bank_y = number(settings, "bank_y")
    table_y = number(settings, "table_y")
    table_width = number(settings, "table_width")
    core_right = margin + number(settings, "core_width")

    # MACROS
    components = []
    pair_west = {}
    for pair in range(8):
        cluster = "west_cluster" if pair < 4 else "east_cluster"
        x = spans[cluster][0] + (pair % 4) * pair_pitch
        pair_west[pair] = x
        flipped = arguments.fault == "flipped_macro" and pair == 3
        components.append((f"g_bank\\[{pair}\\].u_bank.u_sram", "fakeregfile_128x64", x, bank_y, "N" if flipped else "FN"))
        components.append((f"g_bank\\[{pair + 8}\\].u_bank.u_sram", "fakeregfile_128x64", x + bank_width + channel, bank_y, "N"))
    components.append(("u_trial_ram.u_sram", "fakeram_256x64", margin, table_y, "FN"))
    components.append(("u_result_ram.u_sram", "fakeram_256x64", core_right - table_width, table_y, "N"))

    # CHAINS
    nets = {}
    hub_west = spans["hub"][0] + 2
    for chain in range(16):
        count = FLOPS_PER_CHAIN + (2 if arguments.fault == "unbalanced_chain" and chain == 0 else 0)
        previous = ("PIN", f"scan_in[{chain}]")
        for index in range(count):
            name = f"u_case.chain{chain}_flop{index}"
            x = hub_west + 4 * chain
            y = margin + 0.27 * (2 * index)
            components.append((name, "SDFHx1_ASAP7_75t_R", x, y, "N" if index % 2 == 0 else "FS"))
            nets[f"scan_net_{chain}_{index}"] = [previous, (name, "SI")]
            previous = (name, "QN")
            if index == 0:
                latch = f"scan_lockup_{chain}"
                components.append((latch, "DLLx1_ASAP7_75t_R", x + 1.5, y, "N"))
                nets[f"scan_lockup_net_{chain}"] = [previous, (latch, "D")]
                previous = (latch, "Q")
        nets[f"scan_out_net_{chain}"] = [previous, ("PIN", f"scan_out[{chain}]")]

    # CROWDED HUB
    # Flops stacked in the middle of the hub until it passes its density bound by a tenth.
    if arguments.fault == "crowded_hub":
        master = "SDFHx1_ASAP7_75t_R"
        width, height = read_sizes(settings["lef_files"].split())[master]
        bounds = settings.get("region_density_bound", {})
        bound = float(bounds["hub"][0]) if "hub" in bounds else number(settings, "region_density_limit")
        free = (spans["hub"][1] - spans["hub"][0]) * number(settings, "core_height")
        for index in range(int(1.1 * bound * free / (width * height)) + 1):
            components.append((f"u_case.crowd{index}", master, sum(spans["hub"]) / 2, margin + 20, "N"))

    # PINS
    pins = []

    def spread(names, edge, west, east):
        step = (east - west) / len(names)
        for offset, name in enumerate(names):
            x = 0.012 + 0.048 * round((west + step * (offset + 0.5) - 0.012) / 0.048)
            y = 0.12 if edge == "south" else die_height - 0.12
            pins.append((name, x, y))

    for pair in range(8):
        spread([f"cap_data[{bit}]" for bit in range(64 * pair, 64 * pair + 64)], "south", pair_west[pair],
               pair_west[pair] + pair_pitch - number(settings, "pair_gap"))
    hub_middle = sum(spans["hub"]) / 2
    spread(["cap_valid", "cap_start", "lane_rst_n", "lane_clk"], "south", hub_middle - 4, hub_middle + 4)
    spread(["set_valid", "set_ready"] + [f"set_lane[{bit}]" for bit in range(3)] + [f"set_data[{bit}]" for bit in range(64)],
           "south", *spans["east_end"])
    config = (["cfg_in_valid", "cfg_in_ready"] + [f"cfg_in_data[{bit}]" for bit in range(32)] +
              ["cfg_out_valid", "cfg_out_ready"] + [f"cfg_out_data[{bit}]" for bit in range(32)])
    spread(config, "north", spans["west_cluster"][0] + 10, spans["west_cluster"][1] - 10)
    spread(["scan_en"] + [f"scan_in[{bit}]" for bit in range(16)], "north", spans["hub"][0] + 10, hub_middle - 4)
    spread(["core_rst_n", "core_clk"], "north", hub_middle - 4, hub_middle + 4)
    spread([f"scan_out[{bit}]" for bit in range(16)], "north", hub_middle + 4, spans["hub"][1] - 10)
    if arguments.fault == "moved_pin":
        pins = [(name, x - pair_pitch if name == "cap_data[70]" else x, y) for name, x, y in pins]

    # DEF
    with open(arguments.output, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN porphyry_fac ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {um(die_width)} {um(die_height)} ) ;\n")
        out.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, orient in components:
            status = "FIXED" if master.startswith("fake") else "PLACED"
            out.write(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins) + 2} ;\n")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            out.write(f"    - {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                      f"      + PORT\n        + LAYER M8 ( -1000 -800 ) ( 1000 800 )\n"
                      f"        + FIXED ( {um(die_width / 2)} {um(20 if supply == 'VDD' else 40)} ) N ;\n")
        for name, x, y in pins:
            out.write(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                      f"      + PORT\n        + LAYER M5 ( -12 -120 ) ( 12 120 )\n        + FIXED ( {um(x)} {um(y)} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for name, terminals in nets.items():
            joined = " ".join(f"( {component} {pin} )" for component, pin in terminals)
            out.write(f"    - {name} {joined} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
