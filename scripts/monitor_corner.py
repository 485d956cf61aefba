#!/usr/bin/env python3
"""List what lies in the monitor corner of the final layout: cells, wires and supply shapes of the DEF, and the GDS shapes by layer."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

GDS_LAYERS = {
    (1, 0): "Activ.drawing", (1, 22): "Activ.filler", (5, 0): "GatPoly.drawing", (6, 0): "Cont.drawing",
    (8, 0): "Metal1.drawing", (8, 22): "Metal1.filler", (19, 0): "Via1.drawing", (10, 0): "Metal2.drawing",
    (10, 22): "Metal2.filler", (29, 0): "Via2.drawing", (30, 0): "Metal3.drawing", (30, 22): "Metal3.filler",
    (49, 0): "Via3.drawing", (50, 0): "Metal4.drawing", (50, 22): "Metal4.filler", (66, 0): "Via4.drawing",
    (67, 0): "Metal5.drawing", (67, 22): "Metal5.filler", (125, 0): "TopVia1.drawing", (126, 0): "TopMetal1.drawing",
    (126, 22): "TopMetal1.filler", (133, 0): "TopVia2.drawing", (134, 0): "TopMetal2.drawing",
    (134, 22): "TopMetal2.filler", (39, 4): "EdgeSeal.boundary", (189, 4): "prBoundary.boundary",
}
FILL_DATATYPE = 22
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
SWAPPED = {"W", "E", "FW", "FE"}


class Failure(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def segment_box(points, half):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def parse_points(text, last):
    points = []
    for x, y in POINT.findall(text):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    return points


def read_def(path, sizes):
    dbu = 1000.0
    keepout = None
    section = None
    net = None
    cells = defaultdict(int)
    unknown = set()
    wires = defaultdict(lambda: [0, 0.0])
    supplies = defaultdict(lambda: [0, 0.0])
    vias = defaultdict(int)
    components = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "BLOCKAGES" and "PLACEMENT" in words and "RECT" in words:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                keepout = tuple(numbers[:4])
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components.append((words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                    last = (0, 0)
                    continue
                match = re.match(r"\s*(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW) (\S+)(?: (\d+))?(?: \+ SHAPE (\S+))?(.*)",
                                 line)
                if not match or keepout is None:
                    continue
                layer, width, shape, rest = match.groups()
                points = parse_points(rest, last)
                if not points:
                    continue
                last = points[-1]
                half = int(width) / 2 if width else 0
                box = segment_box(points, half)
                if not overlaps(box, keepout):
                    continue
                clipped = (max(box[0], keepout[0]), max(box[1], keepout[1]),
                           min(box[2], keepout[2]), min(box[3], keepout[3]))
                length = max(clipped[2] - clipped[0], clipped[3] - clipped[1]) / dbu
                via = re.search(r"\)\s+(\w+)\s*;?\s*$", rest)
                if section == "SPECIALNETS":
                    if len(points) == 1 and via:
                        vias[(net, via.group(1))] += 1
                    else:
                        supplies[(net, layer)][0] += 1
                        supplies[(net, layer)][1] += length
                else:
                    wires[(net, layer)][0] += 1
                    wires[(net, layer)][1] += length
    if keepout is None:
        raise Failure(f"{path} has no placement blockage")
    for master, x, y, orient in components:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = (value * dbu for value in sizes[master])
        if orient in SWAPPED:
            width, height = height, width
        if overlaps((x, y, x + width, y + height), keepout):
            cells[master] += 1
    if unknown:
        raise Failure("no size in the LEF for " + ", ".join(sorted(unknown)))
    return dbu, keepout, cells, wires, supplies, vias


def read_gds(path, keepout, dbu):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu * dbu
    box = db.Box(*(int(round(value / scale)) for value in keepout))
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_overlapping(index, box))
        count = region.count()
        if not count:
            continue
        inside = region & db.Region(box)
        found[(info.layer, info.datatype)] = (count, inside.area() * layout.dbu ** 2)
    return found


def table(headings, rows):
    if not rows:
        return ["none"]
    widths = [max(len(str(cells[i])) for cells in rows + [headings]) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip() for cells in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF, with the keep-out as its placement blockage")
    parser.add_argument("--gds", required=True, help="final GDS with fill")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the sizes of every master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        dbu, keepout, cells, wires, supplies, vias = read_def(args.def_file, read_sizes(args.lef))
        shapes = read_gds(args.gds, keepout, dbu)
    except (Failure, OSError, RuntimeError) as error:
        print(f"monitor corner report failed: {error}", file=sys.stderr)
        return 1

    x1, y1, x2, y2 = (value / dbu for value in keepout)
    lines = [
        f"Monitor corner: ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um, {x2 - x1:.1f} x {y2 - y1:.1f} um,",
        "the placement blockage of the DEF.",
        "",
        "Cells that overlap it",
        "",
    ]
    lines += table(["master", "count"], sorted(cells.items()))
    lines += ["", "Signal wires that cross it", ""]
    lines += table(["net", "layer", "segments", "length um"],
                   [(net, layer, count, "%.1f" % length) for (net, layer), (count, length) in sorted(wires.items())])
    lines += ["", "Supply shapes that cross it", ""]
    lines += table(["net", "layer", "shapes", "length um"],
                   [(net, layer, count, "%.1f" % length) for (net, layer), (count, length) in sorted(supplies.items())])
    lines += ["", "Supply vias in it", ""]
    lines += table(["net", "via", "count"], [(net, via, count) for (net, via), count in sorted(vias.items())])
    lines += ["", f"GDS shapes that overlap it, by layer and datatype (fill is datatype {FILL_DATATYPE})", ""]
    lines += table(["layer", "datatype", "name", "shapes", "area inside um2"],
                   [(layer, datatype, GDS_LAYERS.get((layer, datatype), ""), count, "%.1f" % area)
                    for (layer, datatype), (count, area) in sorted(shapes.items())])
    lines.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"monitor corner: {sum(cells.values())} cells, {sum(c for c, _ in wires.values())} signal segments, "
          f"{sum(c for (layer, datatype), (c, _) in shapes.items() if datatype == FILL_DATATYPE)} fill shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
