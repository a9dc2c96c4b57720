#!/usr/bin/env python3
"""Cell count by top-level instance, from a mapped Verilog netlist."""
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
FLOP = re.compile(r"^(S?DFF|SDF|DFFASR)")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            head = re.match(r"^\s*module\s+(\\\S+|\w+)", line)
            if head:
                current = head.group(1).lstrip("\\")
                modules[current] = []
                continue
            found = INSTANCE.match(line)
            if current and found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def unit_of(name):
    # u_engine[2].u_sad.x -> u_engine[2]; names without a unit prefix are top-level glue
    first = name.split(".")[0]
    first = re.sub(r"\$.*", "", first)
    return first if first.startswith("u_") and "." in name else "(top)"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py NETLIST TOP")
    modules = read_modules(sys.argv[1])
    top = sys.argv[2]
    if top not in modules:
        sys.exit(f"cell_count: module {top} not in {sys.argv[1]}")

    cells = Counter()
    flops = Counter()
    macros = Counter()

    def count(unit, cell_type):
        if cell_type.startswith("fakeram"):
            macros[unit] += 1
        else:
            cells[unit] += 1
            if FLOP.match(cell_type):
                flops[unit] += 1

    for cell_type, name in modules[top]:
        if cell_type in modules:
            for inner_type, _ in modules[cell_type]:
                count(name, inner_type)
        else:
            count(unit_of(name), cell_type)

    units = sorted(set(cells) | set(macros), key=lambda unit: (unit == "(top)", unit))
    print(f"{'unit':<20} {'cells':>8} {'flops':>7} {'macros':>7} {'share':>7}")
    total = sum(cells.values())
    for unit in units:
        share = 100.0 * cells[unit] / total if total else 0.0
        print(f"{unit:<20} {cells[unit]:>8} {flops[unit]:>7} {macros[unit]:>7} {share:>6.1f}%")
    print(f"{'total':<20} {total:>8} {sum(flops.values()):>7} {sum(macros.values()):>7}")
    print("Logic cells are assigned by the nearest named signal, flops and macros by their own names.")


if __name__ == "__main__":
    main()
