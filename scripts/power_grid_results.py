#!/usr/bin/env python3
"""Tabulate static IR drop and current density at the peak workload, per rail and layer, worst first."""
import argparse
import csv
import glob
import os
import re
import sys

ROW = re.compile(r"^(\S+)\s+(\S+)\s+([\d.eE+-]+)\s+([\d.eE+-]+)\s+([\d.]+)%\s+([\d.eE+-]+)\s+(.+?)\s{2,}(.*)$")


class Failure(Exception):
    pass


def supply_voltage(log):
    text = open(log).read()
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not match:
        raise Failure(f"{log} has no supply voltage")
    return float(match.group(1))


def worst_drops(ir_dir):
    logs = sorted(glob.glob(os.path.join(ir_dir, "*.log")))
    supplies = {os.path.basename(log)[:-4]: supply_voltage(log) for log in logs}
    if not supplies:
        raise Failure(f"no rail logs in {ir_dir}")
    nominal = max(supplies.values())
    rows = []
    for rail, supply in supplies.items():
        path = os.path.join(ir_dir, rail + ".voltage.csv")
        worst = {}
        with open(path) as handle:
            for record in csv.DictReader(handle):
                drop = abs(supply - float(record["Voltage"]))
                layer = record["Layer"]
                if layer not in worst or drop > worst[layer][0]:
                    worst[layer] = (drop, record)
        if not worst:
            raise Failure(f"{path} holds no node")
        for layer, (drop, record) in worst.items():
            where = "%s/%s at %s, %s" % (record["Instance"], record["Terminal"], record["X location"],
                                         record["Y location"])
            rows.append((rail, layer, drop, drop / nominal, where))
    rows.sort(key=lambda row: -row[2])
    return rows


def density_rows(log):
    rows = []
    verdict = None
    scale = None
    for line in open(log):
        line = line.rstrip("\n")
        if line.startswith("current scaled by"):
            scale = line
        elif line.startswith("current density check"):
            verdict = line
        elif line.startswith("FAIL "):
            rows.append(None)
        else:
            match = ROW.match(line)
            if match and match.group(1) != "net":
                rows.append(match.groups())
    if verdict is None or scale is None:
        raise Failure(f"{log} has no verdict of the current density check")
    rows = [row for row in rows if row]
    if not rows:
        raise Failure(f"{log} lists no rail and layer")
    rows.sort(key=lambda row: -float(row[4]))
    return scale, rows, verdict


def table(headings, rows):
    widths = [max(len(str(cells[i])) for cells in rows + [headings]) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip() for cells in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="folder of the static IR analysis (NET.log, NET.voltage.csv)")
    parser.add_argument("--density", required=True, help="output of scripts/check_current_density.py")
    parser.add_argument("--scale", type=float, default=1.25, help="factor from the analysed to the peak power")
    parser.add_argument("--limit", type=float, default=2.0, help="largest static drop at the peak power, in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        drops = worst_drops(args.ir_dir)
        scale_line, density, verdict = density_rows(args.density)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"power grid results failed: {error}", file=sys.stderr)
        return 1

    faults = [row for row in drops if 100 * row[3] * args.scale > args.limit]
    drop_table = [(rail, layer, "%.2f" % (1000 * drop), "%.3f" % (100 * share),
                   "%.2f" % (1000 * drop * args.scale), "%.3f" % (100 * share * args.scale), "%.1f" % args.limit, where)
                  for rail, layer, drop, share, where in drops]
    lines = [
        f"Static IR drop, scaled by {args.scale:.2f} from the analysed power, worst first",
        f"(analysis in {args.ir_dir}; drop in percent of the supply)",
        "",
    ]
    lines += table(["rail", "layer", "mV", "%", "mV x%.2f" % args.scale, "%% x%.2f" % args.scale, "limit %",
                    "worst node"], drop_table)
    lines += ["", "IR drop %s: %d rail(s) over %.1f%%" % ("failed" if faults else "passed", len(faults), args.limit),
              "", "", f"Current density, worst first ({scale_line})", ""]
    lines += table(["net", "layer", "limit", "worst", "share %", "mA", "size", "location"], list(density))
    lines += ["", verdict, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(lines[-2])
    return 0


if __name__ == "__main__":
    sys.exit(main())
