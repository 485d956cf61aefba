#!/usr/bin/env python3
"""Write the pad list of the chip from its final DEF, as CSV and as a reStructuredText table."""
import argparse
import csv
import re
import sys
import textwrap

SUPPLIES = {
    "sg13g2_IOPadVdd": ("VDD", "power", "core supply, 1.2 V"),
    "sg13g2_IOPadVss": ("VSS", "ground", "core ground"),
    "sg13g2_IOPadIOVdd": ("IOVDD", "power", "pad supply, 3.3 V"),
    "sg13g2_IOPadIOVss": ("IOVSS", "ground", "pad ground"),
}
FUNCTIONS = {
    "clk": "core clock, 85 MHz",
    "rst_n": "reset, active low",
    "in_clk": "input bus clock, both edges",
    "in_data": "input sample, bit {bit}",
    "in_valid": "input sample valid",
    "in_first": "first sample of a line",
    "out_clk": "forwarded core clock",
    "out_data": "output word, bit {bit}",
    "out_valid": "output word valid",
    "out_ready": "receiver ready for the output word",
    "spi_sclk": "SPI clock",
    "spi_cs_n": "SPI chip select, active low",
    "spi_mosi": "SPI data from the master",
    "spi_miso": "SPI data to the master",
    "test_mode": "test mode, low in use",
    "scan_en": "scan enable, low in use",
    "scan_in": "scan chain {bit} input",
    "scan_out": "scan chain {bit} output",
}
# west and east count from south to north, south and north from west to east
SIDE_ORDER = ["west", "south", "east", "north"]
BOND_PAD = "IO_BOND_"
FIELDS = ["side", "order", "pad", "direction", "function", "cell", "instance", "x_um", "y_um"]


class Failure(Exception):
    pass


def sections(path, names):
    """Statements of the named DEF sections, each joined into one line."""
    found = {name: [] for name in names}
    header = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names:
                    current = words[0]
                elif words[0] in ("DIEAREA", "UNITS"):
                    header[words[0]] = words
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                found[current].append(statement.strip())
                statement = ""
    return header, found


def read_pads(path):
    header, found = sections(path, ["COMPONENTS", "PINS"])
    if "DIEAREA" not in header or "UNITS" not in header:
        raise Failure(f"{path} has no DIEAREA or UNITS")
    dbu = float(header["UNITS"][3])
    numbers = [float(word) for word in header["DIEAREA"] if re.fullmatch(r"-?\d+", word)]
    die = [value / dbu for value in numbers[:4]]

    components = {}
    for statement in found["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if match and (match.group(2).startswith("sg13g2_IOPad") or match.group(2).startswith("bondpad")):
            name, master, x, y = match.groups()
            components[name] = (master, int(x) / dbu, int(y) / dbu)

    ports = {}
    for statement in found["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        for x, y in places:
            ports[(int(x) / dbu, int(y) / dbu)] = (match.group(2), direction.group(1).lower() if direction else "")
    return die, components, ports


def side_of(x, y, die):
    x1, y1, x2, y2 = die
    gaps = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(gaps, key=gaps.get)


def function_of(port):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", port)
    base, bit = match.groups()
    if base not in FUNCTIONS:
        raise Failure(f"port {port} has no function in the pin list")
    return FUNCTIONS[base].format(bit=bit)


def pin_list(path):
    die, components, ports = read_pads(path)
    rows = []
    faults = []
    for name, (master, x, y) in sorted(components.items()):
        if master.startswith("bondpad"):
            continue
        bond = components.get(BOND_PAD + name)
        if bond is None:
            faults.append(f"pad {name} has no bond pad {BOND_PAD + name}")
            continue
        # the bond pad is 70 um square, so its centre lies 35 um from its origin whatever its orientation
        centre = (round(bond[1] + 35.0, 3), round(bond[2] + 35.0, 3))
        if centre not in ports:
            faults.append(f"no port pin lies on the bond pad of {name} at {centre}")
            continue
        port, direction = ports.pop(centre)
        if master in SUPPLIES:
            net, direction, function = SUPPLIES[master]
            if port != net:
                faults.append(f"supply pad {name} ({master}) carries port {port}, not {net}")
        else:
            function = function_of(port)
            expected = "u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", port)
            if name != expected:
                faults.append(f"port {port} lies on pad {name}, not on {expected}")
        rows.append({"side": side_of(*centre, die), "pad": port, "direction": direction, "function": function,
                     "cell": master, "instance": name, "x_um": centre[0], "y_um": centre[1]})
    for centre, (port, _) in sorted(ports.items()):
        faults.append(f"port pin of {port} at {centre} lies on no bond pad")
    if faults:
        raise Failure("\n".join(faults))

    def along(row):
        return row["y_um"] if row["side"] in ("west", "east") else row["x_um"]

    ordered = []
    for side in SIDE_ORDER:
        members = sorted((row for row in rows if row["side"] == side), key=along)
        for order, row in enumerate(members, 1):
            row["order"] = order
            ordered.append(row)
    return ordered


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: ("%.3f" % row[key] if key.endswith("_um") else row[key]) for key in FIELDS})


def write_rst(rows, path, source):
    headings = ["side", "order", "pad", "direction", "function", "pad cell", "x (um)", "y (um)"]
    table = [[row["side"], str(row["order"]), "``%s``" % row["pad"], row["direction"], row["function"],
              "``%s``" % row["cell"], "%.3f" % row["x_um"], "%.3f" % row["y_um"]] for row in rows]
    widths = [max(len(cells[i]) for cells in table + [headings]) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    counts = {side: sum(1 for row in rows if row["side"] == side) for side in SIDE_ORDER}
    sides = ", ".join(f"{counts[side]} on the {side} side" for side in SIDE_ORDER)
    title = "Cuanza-HLC pin list"
    text = [title, "=" * len(title), ""]
    for paragraph in [
        f"This table is generated by ``scripts/pin_list.py`` from the final DEF (``{source}``) "
        "when ``make views`` runs. Do not edit it by hand.",
        f"The ring holds {len(rows)} pads: {sides}. The west and east sides are numbered from south to north, "
        "the south and north sides from west to east. Positions are the centres of the 70 x 70 um bond pads, "
        "measured from the lower left corner of the die.",
    ]:
        text += textwrap.wrap(paragraph, 78) + [""]
    text += [rule, line(headings), rule]
    text += [line(cells) for cells in table]
    text += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF of the chip")
    parser.add_argument("--csv", required=True, help="CSV table to write")
    parser.add_argument("--rst", required=True, help="reStructuredText table to write")
    parser.add_argument("--source", default="build/pnr/results/ihp-sg13g2/cuanza/base/6_final.def",
                        help="name of the DEF as the table gives it")
    args = parser.parse_args()
    try:
        rows = pin_list(args.def_file)
    except (Failure, OSError) as error:
        print(f"pin list failed: {error}", file=sys.stderr)
        return 1
    write_csv(rows, args.csv)
    write_rst(rows, args.rst, args.source)
    print(f"pin list: {len(rows)} pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
