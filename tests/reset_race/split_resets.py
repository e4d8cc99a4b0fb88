#!/usr/bin/env python3
"""Give every load of each reset port its own input in a Yosys netlist."""

import argparse
import re
import sys

# Yosys gate cells with an asynchronous reset on pin R
ASYNC_FLOP = re.compile(r"^\\\$_DFFE?_[NP][NP][01][NP]?_$")
CELL_START = re.compile(r"^\s*(\\\$_\w+|\w+)\s+(\S+)\s*(/\*.*\*/)?\s*\($")
CONNECTION = re.compile(r"^(\s*)\.(\w+)\((.+)\)(,?)\s*$")
ASSIGN = re.compile(r"^(\s*assign\s+\S+\s*=\s*)(\S+)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("include")
    parser.add_argument("listing")
    parser.add_argument("resets", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.read().split("\n")

    branches = {reset: [] for reset in arguments.resets}
    cell_type = None
    cell_name = None
    result = []
    for line in lines:
        start = CELL_START.match(line)
        if start and not line.lstrip().startswith(("module", "input", "output", "wire", "reg")):
            cell_type, cell_name = start.group(1), start.group(2)
            result.append(line)
            continue
        if line.strip() == ");":
            cell_type = None

        connection = CONNECTION.match(line)
        if connection and cell_type and connection.group(3).strip() in branches:
            indent, pin, net, comma = connection.groups()
            net = net.strip()
            clear = pin == "R" and bool(ASYNC_FLOP.match(cell_type))
            index = len(branches[net])
            branches[net].append((clear, cell_name, pin))
            result.append(f"{indent}.{pin}({net}_branch[{index}]){comma}")
            continue

        assign = ASSIGN.match(line)
        if assign and assign.group(2) in branches:
            net = assign.group(2)
            index = len(branches[net])
            branches[net].append((False, "assign", line.strip()))
            result.append(f"{assign.group(1)}{net}_branch[{index}];")
            continue

        result.append(line)

    # New ports after the last one of the module header
    text = "\n".join(result)
    header_end = text.index(");")
    names = "".join(f", {reset}_branch" for reset in arguments.resets)
    text = text[:header_end] + names + text[header_end:]
    for reset in arguments.resets:
        count = len(branches[reset])
        if count == 0:
            sys.exit(f"{arguments.netlist}: nothing loads {reset}")
        declaration = f"  input {reset};\n"
        if declaration not in text:
            sys.exit(f"{arguments.netlist}: no input {reset}")
        text = text.replace(declaration, declaration + f"  input [{count - 1}:0] {reset}_branch;\n", 1)

    # Every load must have been moved to its own input
    body_start = text[:text.index(");")].count("\n") + 1
    for reset in arguments.resets:
        for number, line in enumerate(text.split("\n")[body_start:], body_start + 1):
            words = re.findall(r"[\w\\$.]+", line)
            if reset in words and not re.match(rf"^\s*(input|wire)\s+{reset};$", line):
                sys.exit(f"{arguments.output}:{number}: {reset} is still used: {line.strip()}")

    with open(arguments.output, "w") as handle:
        handle.write(text)

    with open(arguments.include, "w") as handle:
        for reset in arguments.resets:
            count = len(branches[reset])
            mask = "".join("1" if clear else "0" for clear, _, _ in reversed(branches[reset]))
            constant = reset.upper()
            handle.write(f"localparam int {constant}_BRANCHES = {count};\n")
            handle.write(f"localparam logic [{count - 1}:0] {constant}_CLEARS = {count}'b{mask};\n")

    with open(arguments.listing, "w") as handle:
        for reset in arguments.resets:
            clears = sum(1 for clear, _, _ in branches[reset] if clear)
            gates = len(branches[reset]) - clears
            print(f"{reset}: {clears} clear pins, {gates} logic inputs")
            for index, (clear, cell, pin) in enumerate(branches[reset]):
                kind = "clear" if clear else "logic"
                handle.write(f"{reset}_branch[{index}] {kind} {cell} {pin}\n")


if __name__ == "__main__":
    main()
