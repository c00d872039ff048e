#!/usr/bin/env python3
"""Delay and transition at ss of cells driving a wire, from the Liberty tables."""

import argparse
import re
import sys

# platform wire: mean of met2 and met3, kohm and pF a um
WIRE_RESISTANCE = (8.929e-04 + 1.567e-04) / 2
WIRE_CAPACITANCE = (1.36233e-04 + 2.14962e-04) / 2


def fail(message):
    print(f"spare_reach: FAIL ({message})")
    sys.exit(1)


def cell_block(library, name):
    start = library.find(f'cell ("sky130_fd_sc_hd__{name}")')
    if start < 0:
        fail(f"no cell {name} in the library")
    depth = 0
    position = library.index("{", start)
    for index in range(position, len(library)):
        if library[index] == "{":
            depth += 1
        elif library[index] == "}":
            depth -= 1
            if depth == 0:
                return library[position:index]
    fail(f"cell {name} is not closed")


def tables(block, kind):
    found = []
    pattern = kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);\s*values\s*\(([^)]*)\)'
    for match in re.finditer(pattern, block):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        found.append((slews, loads, rows))
    if not found:
        fail(f"no {kind} table")
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def segment(axis, value):
        for index in range(len(axis) - 2):
            if value < axis[index + 1]:
                return index
        return len(axis) - 2

    i, j = segment(slews, slew), segment(loads, load)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return (rows[i][j] * (1 - x) * (1 - y) + rows[i][j + 1] * (1 - x) * y
            + rows[i + 1][j] * x * (1 - y) + rows[i + 1][j + 1] * x * y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--input-slew", type=float, default=0.3)
    parser.add_argument("--load", type=float, default=0.005)
    parser.add_argument("--lengths", default="100,200,400,800")
    parser.add_argument("cells", nargs="+")
    args = parser.parse_args()

    library = open(args.lib).read()
    lengths = [int(length) for length in args.lengths.split(",")]
    print("cell " + " ".join(f"L={length}um(delay/slew_ns)" for length in lengths))
    for name in args.cells:
        block = cell_block(library, name)
        delays = tables(block, "cell_rise") + tables(block, "cell_fall")
        slews = tables(block, "rise_transition") + tables(block, "fall_transition")
        row = []
        for length in lengths:
            load = WIRE_CAPACITANCE * length + args.load
            wire = WIRE_RESISTANCE * length * (WIRE_CAPACITANCE * length / 2 + args.load)
            delay = max(lookup(table, args.input_slew, load) for table in delays) + wire
            slew = (max(lookup(table, args.input_slew, load) for table in slews) ** 2 + (2.2 * wire) ** 2) ** 0.5
            row.append(f"{delay:.2f}/{slew:.2f}")
        print(name + " " + " ".join(row))


if __name__ == "__main__":
    main()
