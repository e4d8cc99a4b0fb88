#!/usr/bin/env python3
"""Scan flops by clock in a flat netlist, and the verdict on a shift simulation."""

import argparse
import re
import sys

CHAINS = 8
CORE_CHAINS = 7
CLOCKS = ("clk", "apb_clk")
FLUSH = "0011"

# Cells that pass a clock from one input pin to their output
CLOCK_PATHS = {"X": "A", "Y": "A", "GCLK": "CLK"}
INVERTERS = ("sg13g2_inv_",)


def tokens(text):
    """Statements of a structural netlist, with escaped names kept whole."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [statement.strip() for statement in text.split(";")]


NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + r"\\\S+\s*|[^()\s]+" + r")\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as file:
        statements = tokens(file.read())
    cells = {}
    aliases = {}
    inputs = set()
    for statement in statements:
        if statement.startswith("input"):
            match = re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
            high, low, name = match.groups()
            if high is None:
                inputs.add(name)
            else:
                for bit in range(int(low), int(high) + 1):
                    inputs.add(f"{name}[{bit}]")
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+" + NAME + r"\s*=\s*" + NAME, statement)
            if match:
                aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = re.match(r"(sg13g2_\w+|RM_\w+)\s+" + NAME + r"\s*\((.*)\)\s*$", statement, re.S)
        if match:
            master, name, body = match.groups()
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            cells[clean(name)] = (master, pins)
    return cells, aliases, inputs


def clock_ports(path):
    cells, aliases, inputs = read_netlist(path)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in CLOCK_PATHS or pin in ("Q", "Q_N", "L_HI", "L_LO"):
                drivers[net] = (name, pin)
    counts = {}
    errors = []
    for name, (master, pins) in cells.items():
        if not master.startswith("sg13g2_sdf"):
            continue
        net = pins.get("CLK")
        inverted = False
        seen = 0
        while net is not None and net not in inputs and seen < 1000:
            seen += 1
            net = aliases.get(net, net)
            if net in inputs:
                break
            if net not in drivers:
                errors.append(f"{name}: clock net {net} has no driver")
                net = None
                break
            driver, pin = drivers[net]
            driver_master, driver_pins = cells[driver]
            if pin not in CLOCK_PATHS or CLOCK_PATHS[pin] not in driver_pins:
                errors.append(f"{name}: clock net {net} driven by {driver} ({driver_master})")
                net = None
                break
            inverted ^= driver_master.startswith(INVERTERS)
            net = driver_pins[CLOCK_PATHS[pin]]
        if net is None:
            continue
        if inverted:
            errors.append(f"{name}: inverted clock from {net}")
        counts[net] = counts.get(net, 0) + 1
    return counts, errors


def count(arguments):
    counts, errors = clock_ports(arguments.netlist)
    for error in errors[:20]:
        print(f"error: {error}")
    for clock in sorted(counts):
        print(f"flops {clock} {counts[clock]}")
    print(f"cycles {sum(counts.values()) + 64}")
    return 1 if errors else 0


def read_log(path):
    """Bits per phase and chain: scan_in driven before, and scan_out seen after, each shift edge."""
    phases = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 5 or fields[0] != "S":
                continue
            phase, scan_in, scan_out = fields[1], int(fields[3], 16), int(fields[4], 16)
            streams = phases.setdefault(phase, ([""] * CHAINS, [""] * CHAINS))
            for chain in range(CHAINS):
                streams[0][chain] += str(scan_in >> chain & 1)
                streams[1][chain] += str(scan_out >> chain & 1)
    return phases


def measure(shifted_in, shifted_out):
    """Length of the shortest shift register that explains the output, or None."""
    size = len(shifted_in)
    for delay in range(size - 64):
        if shifted_out[delay:] == shifted_in[: size - delay]:
            return delay + 1
    return None


def judge(arguments):
    expected = {}
    with open(arguments.counts) as file:
        for line in file:
            fields = line.split()
            if fields and fields[0] == "flops":
                expected[fields[1]] = int(fields[2])
    phases = read_log(arguments.log)
    failures = 0

    def verdict(ok, text):
        nonlocal failures
        print(("PASS " if ok else "FAIL ") + text)
        failures += 0 if ok else 1

    missing = [phase for phase in ("flush", "random", "clk_alone", "apb_clk_alone") if phase not in phases]
    verdict(not missing, f"simulation log holds every phase (missing: {' '.join(missing) or 'none'})")
    verdict(sorted(expected) == sorted(CLOCKS),
            f"scan flops on clocks {' '.join(sorted(expected)) or 'none'}, expected clk and apb_clk")
    if missing or sorted(expected) != sorted(CLOCKS):
        return 1

    # Lengths from the random pattern
    lengths = []
    for chain in range(CHAINS):
        shifted_in, shifted_out = phases["random"][0][chain], phases["random"][1][chain]
        length = measure(shifted_in, shifted_out)
        lengths.append(length)
        verdict(length is not None,
                f"chain {chain} shifts the random pattern through, length {length} ({len(shifted_in)} bits)")

    # Lengths against the netlist
    core = sum(length or 0 for length in lengths[:CORE_CHAINS])
    verdict(core == expected["clk"], f"chains 0-{CORE_CHAINS - 1} hold {core} flops, netlist has {expected['clk']} on clk")
    bus = lengths[CORE_CHAINS] or 0
    verdict(bus == expected["apb_clk"], f"chain {CORE_CHAINS} holds {bus} flops, netlist has {expected['apb_clk']} on apb_clk")

    # Flush
    for chain in range(CHAINS):
        length = lengths[chain]
        shifted_in, shifted_out = phases["flush"][0][chain], phases["flush"][1][chain]
        pattern_ok = shifted_in == (FLUSH * len(shifted_in))[: len(shifted_in)]
        ok = length is not None and pattern_ok and len(shifted_out) > length + 8 and \
            shifted_out[length - 1:] == shifted_in[: len(shifted_in) - length + 1]
        verdict(ok, f"chain {chain} flush {FLUSH} comes out after {length} shifts")

    # One clock at a time
    for phase, clock in (("clk_alone", "clk"), ("apb_clk_alone", "apb_clk")):
        for chain in range(CHAINS):
            shifted_in, shifted_out = phases[phase][0][chain], phases[phase][1][chain]
            on_clock = (chain < CORE_CHAINS) == (clock == "clk")
            if on_clock:
                ok = lengths[chain] is not None and measure(shifted_in, shifted_out) == lengths[chain]
                verdict(ok, f"chain {chain} shifts on {clock} alone")
            else:
                verdict(len(set(shifted_out)) == 1, f"chain {chain} holds still on {clock} alone")

    print(f"scan shift: {failures} failures" if failures else "scan shift: every chain passes")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    counter = commands.add_parser("count")
    counter.add_argument("netlist")
    judging = commands.add_parser("judge")
    judging.add_argument("counts")
    judging.add_argument("log")
    arguments = parser.parse_args()
    return count(arguments) if arguments.command == "count" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
