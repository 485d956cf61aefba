#!/usr/bin/env python3
import collections
import re
import sys

PADS = re.compile(r"sg13g2_(IOPad|Filler|Corner)")
MACROS = re.compile(r"RM_IHPSG13_")
BUFFERS = re.compile(r"sg13g2_(buf|tiehi|tielo)_?")
REGISTERS = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dl[lh]r?q?)_\d")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if parts[0] == "u_core":
        return "core glue"
    return "pads and top"


def main():
    netlist, top = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "cuanza_chip"
    counts = collections.defaultdict(collections.Counter)
    inside = False
    for line in open(netlist):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside or not (match := INSTANCE.match(line)) or match[1] in ("module", "input", "output", "wire", "assign"):
            continue
        cell, name = match[1], match[2]
        unit = unit_of(name)
        kind = "pads" if PADS.match(cell) else "macros" if MACROS.match(cell) else "cells"
        counts[unit][kind] += 1
        if kind == "cells":
            counts[unit]["registers"] += bool(REGISTERS.match(cell))
            counts[unit]["buffers"] += bool(BUFFERS.match(cell))

    columns = ["cells", "registers", "buffers", "macros", "pads"]
    print(f"{'unit':<16}" + "".join(f"{column:>11}" for column in columns))
    total = collections.Counter()
    for unit in sorted(counts, key=lambda name: -counts[name]["cells"]):
        total.update(counts[unit])
        print(f"{unit:<16}" + "".join(f"{counts[unit][column]:>11}" for column in columns))
    print(f"{'total':<16}" + "".join(f"{total[column]:>11}" for column in columns))


if __name__ == "__main__":
    main()
