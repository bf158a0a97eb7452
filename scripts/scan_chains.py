#!/usr/bin/env python3
import argparse
import contextlib
import io
import os
import re
import sys
import tempfile

SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_PORTS = ("lane_clk", "core_clk")
LIBRARY_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram_256x64.lef")


class ChainError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_file(path):
    if not os.path.isfile(path):
        raise ChainError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# LIBRARY
def pin_directions(lef_paths):
    """{master: {pin: direction}} of the signal pins."""
    masters = {}
    for path in lef_paths:
        master = None
        pin = None
        for line in read_file(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                masters[master][pin] = words[1]
            elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                masters[master].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        raise ChainError("no cells read from the library LEFs")
    return masters


# DEF
class Layout:
    def __init__(self):
        self.masters = {}                       # instance: master
        self.places = {}                        # instance: (x, y) in um
        self.nets = {}                          # net: [(instance or PIN, pin)]
        self.net_of = {}                        # (instance, pin): net
        self.port_net = {}                      # port: net
        self.port_direction = {}                # port: INPUT or OUTPUT


def read_def(path):
    layout = Layout()
    units = None
    section = None
    net = None
    reading_pins = False
    for line in read_file(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            net = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                raise ChainError(f"unparsed component line: {line.strip()}")
            name = unescape(match.group(1))
            layout.masters[name] = match.group(2)
            layout.places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        elif section == "PINS" and words[0] == "-":
            match = re.search(r"\+ DIRECTION (\w+)", line)
            if not match:
                raise ChainError(f"unparsed pin line: {line.strip()}")
            layout.port_direction[unescape(words[1])] = match.group(1)
        elif section == "NETS":
            if words[0] == "-":
                net = unescape(words[1])
                layout.nets[net] = []
                reading_pins = True
                words = words[2:]
            if not reading_pins:
                continue
            for token in re.finditer(r"\( (\S+) (\S+) \)|(\+)|(;)", " ".join(words)):
                if token.group(1):
                    owner, pin = unescape(token.group(1)), unescape(token.group(2))
                    layout.nets[net].append((owner, pin))
                    if owner == "PIN":
                        layout.port_net[pin] = net
                    else:
                        layout.net_of[(owner, pin)] = net
                else:
                    reading_pins = False
                    break
    if units is None or not layout.masters or not layout.nets:
        raise ChainError(f"{path}: no units, components or nets read")
    return layout


# TRACING
class Tracer:
    def __init__(self, layout, directions):
        self.layout = layout
        self.directions = directions
        self.domains = {}

    def pins(self, instance):
        master = self.layout.masters[instance]
        if master not in self.directions:
            raise ChainError(f"no library view of {master} ({instance})")
        return self.directions[master]

    def driver(self, net):
        """The port or the output pin that drives a net."""
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if self.layout.port_direction.get(pin) == "INPUT":
                    found.append(("PIN", pin))
            elif self.pins(owner).get(pin) == "OUTPUT":
                found.append((owner, pin))
        if len(found) != 1:
            raise ChainError(f"net {net} has {len(found)} drivers")
        return found[0]

    def single_input(self, instance):
        inputs = [pin for pin, direction in self.pins(instance).items() if direction == "INPUT"]
        if len(inputs) != 1:
            raise ChainError(f"{instance} ({self.layout.masters[instance]}) is on the path and has {len(inputs)} inputs")
        return inputs[0]

    def input_net(self, instance, pin):
        net = self.layout.net_of.get((instance, pin))
        if net is None:
            raise ChainError(f"{instance} pin {pin} is open")
        return net

    def clock_port(self, instance):
        """The clock port that reaches an instance's CLK pin, back through buffers and gates."""
        net = self.input_net(instance, "CLK")
        passed = []
        while net not in self.domains:
            passed.append(net)
            owner, pin = self.driver(net)
            if owner == "PIN":
                self.domains[net] = pin
                break
            master = self.layout.masters[owner]
            net = self.input_net(owner, "CLK" if CLOCK_GATE.match(master) else self.single_input(owner))
            if len(passed) > 100:
                raise ChainError(f"clock of {instance} not found within 100 cells")
        for each in passed:
            self.domains[each] = self.domains[net]
        return self.domains[net]

    def chain(self, index):
        """Flops and latches from scan_in to scan_out, with the port that starts the chain."""
        port = f"scan_out[{index}]"
        if port not in self.layout.port_net:
            raise ChainError(f"no net on {port}")
        net = self.layout.port_net[port]
        flops, latches, inversions = [], [], 0
        for _ in range(100000):
            owner, pin = self.driver(net)
            if owner == "PIN":
                start = pin
                break
            master = self.layout.masters[owner]
            if SCAN_FLOP.match(master):
                flops.append(owner)
                inversions += pin == "QN"
                net = self.input_net(owner, "SI")
            elif LATCH.match(master):
                latches.append((owner, len(flops)))
                net = self.input_net(owner, "D")
            else:
                inversions += bool(INVERTING.match(master))
                net = self.input_net(owner, self.single_input(owner))
        else:
            raise ChainError(f"{port}: no scan input reached")
        if start != f"scan_in[{index}]":
            raise ChainError(f"{port} is reached from {start}")
        flops.reverse()
        latches = [(name, len(flops) - after) for name, after in latches]
        return start, flops, latches, inversions


def report(layout, directions, count):
    tracer = Tracer(layout, directions)
    rows = []
    chained = set()
    for index in range(count):
        start, flops, latches, inversions = tracer.chain(index)
        domains = [tracer.clock_port(flop) for flop in flops]
        for domain in set(domains) - set(CLOCK_PORTS):
            raise ChainError(f"chain {index} has a flop clocked from {domain}")
        lane = domains.count("lane_clk")
        order_ok = domains == ["lane_clk"] * lane + ["core_clk"] * (len(domains) - lane)
        latch_text = ", ".join(f"{name} after flop {at} ({tracer.clock_port(name)})" for name, at in latches) or "none"
        xs = [layout.places[flop][0] for flop in flops]
        rows.append((index, start, f"scan_out[{index}]", len(flops), lane, len(flops) - lane,
                     latch_text, f"{min(xs):.1f} to {max(xs):.1f}", order_ok, inversions % 2))
        chained.update(flops)

    print("Scan chains of the final layout")
    print()
    header = ("Chain", "Scan in", "Scan out", "Flops", "lane_clk", "core_clk", "Lockup latch", "Flops at x (um)", "Inverts")
    table = [header] + [tuple(str(value) for value in row[:8]) + ("yes" if row[9] else "no",) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in table[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print()

    flops = [name for name, master in layout.masters.items() if SCAN_FLOP.match(master)]
    lengths = [row[3] for row in rows]
    outside = sorted(set(flops) - chained)
    print(f"chains: {count}, {len(chained)} flops, {min(lengths)} to {max(lengths)} a chain")
    print(f"lane_clk flops: {sum(row[4] for row in rows)}, core_clk flops: {sum(row[5] for row in rows)}")
    print(f"scan flops outside the chains: {len(outside)}")
    print(f"chains in the order lane_clk, core_clk: {sum(row[8] for row in rows)} of {count}")
    print(f"chains inverting from scan_in to scan_out: {sum(row[9] for row in rows)} of {count}")
    if outside:
        raise ChainError(f"{len(outside)} scan flops are in no chain, first {outside[:3]}")


def library_lefs():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ChainError("give --lef or set FLOW_HOME")
    return [os.path.join(home, "platforms/asap7/lef", name) for name in LIBRARY_LEFS]


def run(arguments):
    try:
        directions = pin_directions(arguments.lef or library_lefs())
        report(read_def(arguments.def_file), directions, arguments.chains)
    except ChainError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1
    return 0


# SELF-TEST
TEST_LEF = """
MACRO SDFHx1_ASAP7_75t_R
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_R
MACRO DLLx1_ASAP7_75t_R
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END DLLx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
END BUFx2_ASAP7_75t_R
"""

TEST_DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - lane_flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_flop SI ) + USE SIGNAL ;
    - lane_out ( lane_flop QN ) ( scan_lockup_0 D ) + USE SIGNAL
      + ROUTED M2 ( 1 2 ) ( 3 * ) ;
    - latch_out ( scan_lockup_0 Q ) ( core_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( core_flop QN ) + USE SIGNAL ;
    - lane_clk ( PIN lane_clk ) ( lane_flop CLK ) ( scan_lockup_0 CLK ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE CLOCK ;
    - core_leaf ( clock_buffer Y ) ( core_flop CLK ) + USE CLOCK ;
END NETS
"""


def self_test():
    with tempfile.TemporaryDirectory() as work:
        lef = os.path.join(work, "cells.lef")
        open(lef, "w").write(TEST_LEF)
        cases = {
            "good": (TEST_DEF, 0),
            "broken chain": (TEST_DEF.replace("( core_flop SI )", ""), 1),
            "flop outside": (TEST_DEF.replace("COMPONENTS 4 ;", "COMPONENTS 5 ;\n"
                             "    - lost_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;"), 1),
            "missing file": (None, 1),
        }
        failures = []
        for name, (text, expected) in cases.items():
            path = os.path.join(work, name.replace(" ", "_") + ".def")
            if text is not None:
                open(path, "w").write(text)
            arguments = argparse.Namespace(def_file=path, lef=[lef], chains=1)
            with contextlib.redirect_stdout(io.StringIO()):
                code = run(arguments)
            print(f"self-test {name}: exit {code}, expected {expected}")
            if code != expected:
                failures.append(name)
    if failures:
        print(f"self-test failed: {', '.join(failures)}")
        return 1
    print("self-test passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a routed DEF: ends, lengths, clock domains and lockup latches.")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", action="append", help="cell LEF for pin directions (default: the kit's)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if not arguments.def_file:
        parser.error("name the DEF")
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
