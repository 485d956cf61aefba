#!/usr/bin/env python3
"""Hold the supply currents of the static IR analysis, scaled to the peak workload, to a share of the LEF's DC limits."""
import argparse
import csv
import glob
import math
import os
import re
import sys

SCALE = 1.25
SHARE = 0.70
UNITS = {"a": 1e3, "ma": 1.0, "ua": 1e-3}
LENGTHS = {"um": 1.0, "nm": 1e-3}


def read_limits(path):
    """DC current limits by layer: mA per um of width, or mA per cut."""
    limits = {}
    faults = []
    layer = kind = None
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for statement in re.split(r";", text):
        words = statement.split()
        while words and words[0] in ("END", "LAYER") and len(words) >= 2:
            if words[0] == "END":
                layer = None
                words = words[2:]
            else:
                layer, kind = words[1], None
                words = words[2:]
        if not words or layer is None:
            continue
        if words[0] == "TYPE":
            kind = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            try:
                limits[layer] = (kind, float(words[2]))
            except (IndexError, ValueError):
                faults.append("layer %s has a DCCURRENTDENSITY table, which this check does not read" % layer)
    return limits, faults


def column(header, patterns):
    for index, name in enumerate(header):
        for pattern in patterns:
            match = re.fullmatch(pattern, name)
            if match:
                return index, (match.groupdict().get("unit") or "").lower()
    return None, ""


def location(row, header):
    names = [n for n in ("x", "y", "x1", "y1", "x2", "y2") if n in header]
    return " ".join("%s=%s" % (n, row[header.index(n)]) for n in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", nargs="?", default="build/signoff/cuanza/ir", help="folder of NET.current.csv files")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--scale", type=float, default=SCALE, help="factor from the analysed to the peak current")
    parser.add_argument("--share", type=float, default=SHARE, help="largest share of the DC limit")
    args = parser.parse_args()

    limits, faults = read_limits(args.lef)
    files = sorted(glob.glob(os.path.join(args.ir_dir, "*.current.csv")))
    if not files:
        faults.append("no NET.current.csv in %s" % args.ir_dir)

    # The kit gives its cut limits per cut, not per square micron of cut
    # area as LEF defines the keyword, so a cut row is judged by its count.
    worst = {}
    judged = skipped = 0
    cut_counts_given = True
    for path in files:
        net = os.path.basename(path)[: -len(".current.csv")]
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = [re.sub(r"\s+", "", name).lower() for name in next(reader, [])]
            layer_at, _ = column(header, [r"layer", r"layer_?name", r"metal"])
            current_at, unit = column(header, [r"(current|i|amps)(_?\(?(?P<unit>a|ma|ua)\)?)?"])
            width_at, length = column(header, [r"(width|w)(_?\(?(?P<unit>um|nm)\)?)?"])
            cuts_at, _ = column(header, [r"cuts", r"cut_?count", r"num_?cuts", r"n_?cuts", r"vias"])
            kind_at, _ = column(header, [r"type", r"kind", r"element", r"item"])
            if layer_at is None or current_at is None:
                faults.append("%s: no layer or current column in the header %s" % (path, ",".join(header)))
                continue
            to_ma = UNITS[unit or "a"]
            to_um = LENGTHS[length or "um"]
            if cuts_at is None:
                cut_counts_given = False
            for row in reader:
                if not row or len(row) <= max(layer_at, current_at):
                    continue
                layer = row[layer_at]
                kind = row[kind_at].lower() if kind_at is not None and kind_at < len(row) else ""
                if layer not in limits or kind == "pin":
                    skipped += 1
                    continue
                layer_type, limit = limits[layer]
                current = abs(float(row[current_at])) * to_ma * args.scale
                if layer_type == "CUT":
                    cuts = int(float(row[cuts_at])) if cuts_at is not None and row[cuts_at] else 1
                    size = max(cuts, 1)
                    density = current / size
                else:
                    if width_at is None or width_at >= len(row) or not row[width_at]:
                        faults.append("%s: a %s segment has no width" % (path, layer))
                        break
                    size = float(row[width_at]) * to_um
                    density = current / size if size > 0 else math.inf
                judged += 1
                share = density / limit
                if share > worst.get(layer, (-1.0,))[0]:
                    worst[layer] = (share, density, limit, current, size, layer_type, net, location(row, header))
    if files and judged == 0:
        faults.append("no segment or cut on a layer with a DC limit in %s" % args.ir_dir)

    print("current scaled by %.2f, limit %.0f%% of the LEF's DC limit" % (args.scale, 100 * args.share))
    print("segments and cuts judged: %d, rows on other layers or pins: %d" % (judged, skipped))
    if not cut_counts_given:
        print("note: no cut count column, so each cut row is taken as a single cut")
    print("%-10s %10s %12s %8s %10s %12s  %s" % ("layer", "limit", "worst", "share", "mA", "width/cuts", "net, location"))
    for layer in sorted(worst, key=lambda name: list(limits).index(name)):
        share, density, limit, current, size, layer_type, net, where = worst[layer]
        unit = "mA/cut" if layer_type == "CUT" else "mA/um"
        print("%-10s %10s %12s %7.1f%% %10.4f %12g  %s %s" % (
            layer, "%g %s" % (limit, unit), "%.4g" % density, 100 * share, current, size, net, where))
        if share > args.share:
            faults.append("%s carries %.4g %s at %s %s, %.1f%% of its DC limit" % (
                layer, density, unit, net, where, 100 * share))
    for fault in faults:
        print("FAIL " + fault)
    print("current density check %s: %d fault(s)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
