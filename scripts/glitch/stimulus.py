#!/usr/bin/env python3
import argparse
import json
import sys

INPUT_BITS = 570
OUTPUT_BITS = 102
CLOCK_BITS = (0, 2)                             # core_clk and lane_clk, from the left
SCAN_ENABLE_BIT = 553
SRAM_BITS = 64
SRAM_COUNT = 18


class StimulusError(Exception):
    pass


# RECORDED RUN
def read_inputs(path, until_ps):
    settled = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 2 or len(words[1]) != INPUT_BITS or not words[0].isdigit():
                raise StimulusError(f"{path}:{number}: expected a time and {INPUT_BITS} bits")
            time_ps = int(words[0])
            if time_ps > until_ps:
                break
            settled[time_ps] = words[1]
    if not settled:
        raise StimulusError(f"{path}: no input changes")
    return sorted(settled.items())


def read_cycles(path):
    cycles = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 5 or len(words[4]) != OUTPUT_BITS:
                raise StimulusError(f"{path}:{number}: expected cycle, time, busy, valid and {OUTPUT_BITS} bits")
            cycles.append((int(words[0]), int(words[1]), words[2], words[3], words[4]))
    if not cycles:
        raise StimulusError(f"{path}: no cycles")
    return cycles


# WINDOW
def choose_window(cycles, skip, count):
    start = next((index for index, row in enumerate(cycles) if row[2] == "1"), None)
    if start is None:
        raise StimulusError("the recorded run has no search (search_busy never rises)")
    first = start + skip
    last = first + count
    if last >= len(cycles):
        raise StimulusError(f"the window ends at core cycle {last}, the record has {len(cycles)}")
    busy = sum(row[2] == "1" for row in cycles[first:last])
    if busy != count:
        raise StimulusError(f"the search is idle in {count - busy} cycles of the window")
    return {
        "search_start_cycle": start,
        "first_cycle": first,
        "cycles": count,
        "from_ps": cycles[first][1],
        "to_ps": cycles[last][1],
        "replica_output_share": sum(row[3] == "1" for row in cycles[first:last]) / count,
    }


# REPLAY STIMULUS
# A netlist with delays starts with every net unknown, and a register that takes a changing
# input while its clock is still unknown stays unknown until it is loaded again, which the RTL
# and the zero-delay replay do not share. The replay therefore starts with a scan shift of
# zeros, both clocks together and every clock gate open, so that each register ends known,
# then waits a settling time with the record's first inputs applied.
def preamble(cycles, period_ps):
    shifting = ["0"] * INPUT_BITS
    shifting[SCAN_ENABLE_BIT] = "1"
    lines = []
    for cycle in range(cycles):
        for time_ps, level in ((cycle * period_ps, "0"), (cycle * period_ps + period_ps // 2, "1")):
            for index in CLOCK_BITS:
                shifting[index] = level
            lines.append((time_ps, "".join(shifting)))
    return lines


def known(bits):
    return bits.replace("x", "0").replace("z", "0")


# SRAM STATE
# The RTL run saves the words and read data of every SRAM at the first edge of the window. The
# replay loads them after its preamble and compares them again at the window start. Bits that
# the RTL leaves unknown, in words the workload never writes, are loaded as zero, the value at
# which the replays start their registers.
def read_sram(path, window, cycles):
    words = []
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) != 4 or header[0] != "cycle" or header[2] != "time":
            raise StimulusError(f"{path}:1: expected the cycle and time of the save")
        cycle, time_ps = int(header[1]), int(header[3])
        if cycle != window["first_cycle"] or time_ps != cycles[cycle][1]:
            raise StimulusError(f"{path}: the SRAMs were saved in core cycle {cycle} at {time_ps} ps, the window "
                                f"starts in cycle {window['first_cycle']} at {cycles[window['first_cycle']][1]} ps")
        seen = set()
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if (len(fields) != 3 or not (fields[1] == "read" or fields[1].isdigit()) or len(fields[2]) != SRAM_BITS
                    or set(fields[2]) - set("01xz")):
                raise StimulusError(f"{path}:{number}: expected an SRAM, a word or read, and {SRAM_BITS} bits")
            if (fields[0], fields[1]) in seen:
                raise StimulusError(f"{path}:{number}: {fields[0]} word {fields[1]} saved twice")
            seen.add((fields[0], fields[1]))
            words.append(fields)
    memories = {name for name, _, _ in words}
    if len(memories) != SRAM_COUNT:
        raise StimulusError(f"{path}: {len(memories)} SRAMs saved, the block has {SRAM_COUNT}")
    return words


def write_sram(words, load_path, rtl_path):
    with open(load_path, "w") as stream:
        stream.write("".join(f"{name} {word} {known(bits)}\n" for name, word, bits in words))
    with open(rtl_path, "w") as stream:
        stream.write("".join(f"{name} {word} {bits}\n" for name, word, bits in words))
    unknown = sum(bool(set(bits) - set("01")) for _, _, bits in words)
    compared = sum(bool(set(bits) & set("01")) for _, _, bits in words)
    return {"sram_words": len(words), "sram_words_unknown": unknown, "sram_words_compared": compared}


def merge(clocks, data):
    bits = list(data)
    for index, bit in zip(CLOCK_BITS, clocks):
        bits.insert(index, bit)
    return "".join(bits)


def split(bits):
    return ("".join(bits[index] for index in CLOCK_BITS),
            "".join(bit for index, bit in enumerate(bits) if index not in CLOCK_BITS))


# Data and resets reach the netlist a fixed time after the clock edge that launched them, so
# that a delayed clock tree still takes them a cycle later, as the RTL did. Inputs that the
# bench leaves unknown are driven low.
def shift_inputs(changes, delay_ps, start_ps):
    events = {}
    for time_ps, bits in changes:
        clocks, data = split(known(bits))
        events.setdefault(time_ps, {})["clocks"] = clocks
        events.setdefault(time_ps + delay_ps, {})["data"] = data
    clocks, data = split(known(changes[0][1]))
    lines = []
    for time_ps in sorted(events):
        clocks = events[time_ps].get("clocks", clocks)
        data = events[time_ps].get("data", data)
        lines.append((start_ps + time_ps, merge(clocks, data)))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Replay stimulus and window from a recorded RTL run.")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--outputs", required=True)
    parser.add_argument("--sram", required=True, help="SRAM state saved by the RTL run at the window start")
    parser.add_argument("--skip", type=int, required=True, help="core cycles from the search start to the window")
    parser.add_argument("--cycles", type=int, required=True, help="core cycles in the window")
    parser.add_argument("--input-delay-ps", type=int, default=300)
    parser.add_argument("--preamble-cycles", type=int, default=600, help="scan shift cycles ahead of the record")
    parser.add_argument("--preamble-period-ps", type=int, default=2000)
    parser.add_argument("--settle-ps", type=int, default=20000)
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--sram-load", required=True, help="SRAM state for the replay to load")
    parser.add_argument("--sram-rtl", required=True, help="SRAM state of the RTL, for the replay to compare")
    arguments = parser.parse_args()
    try:
        if arguments.cycles <= 0 or arguments.skip < 0:
            raise StimulusError("the window needs a positive length and a skip of zero or more")
        cycles = read_cycles(arguments.outputs)
        window = choose_window(cycles, arguments.skip, arguments.cycles)
        sram = read_sram(arguments.sram, window, cycles)
        changes = read_inputs(arguments.inputs, window["to_ps"])
        shift = preamble(arguments.preamble_cycles, arguments.preamble_period_ps)
        preamble_end = arguments.preamble_cycles * arguments.preamble_period_ps
        start = preamble_end + arguments.settle_ps
        record = shift_inputs(changes, arguments.input_delay_ps, start)
        lines = shift + [(preamble_end, known(changes[0][1]))] + record
        window.update(write_sram(sram, arguments.sram_load, arguments.sram_rtl))
    except (StimulusError, OSError, ValueError) as error:
        print(f"glitch stimulus: FAIL: {error}")
        return 1
    window["input_delay_ps"] = arguments.input_delay_ps
    window["preamble_cycles"] = arguments.preamble_cycles
    window["record_start_ps"] = start
    window["from_ps"] += start
    window["to_ps"] += start
    with open(arguments.stimulus, "w") as stream:
        stream.write("".join(f"{time_ps} {bits}\n" for time_ps, bits in lines))
    with open(arguments.window, "w") as stream:
        json.dump(window, stream, indent=1)
    print(f"glitch stimulus: core cycles {window['first_cycle']} to {window['first_cycle'] + window['cycles']} "
          f"({window['from_ps']} to {window['to_ps']} ps), search from cycle {window['search_start_cycle']}, "
          f"replica output valid in {100 * window['replica_output_share']:.1f}% of the window, "
          f"{window['sram_words_unknown']} of {window['sram_words']} SRAM words unknown in the RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
