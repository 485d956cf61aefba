#!/usr/bin/env python3
"""Measure the wide-line spacing of TopMetal2 in the supply grid of a DEF."""
import argparse
import re
import sys

LAYER = "TopMetal2"
WIDE = 5.0
RUN = 50.0
SPACE = 5.0


def read_lef_shapes(paths):
    shapes = {}
    for path in paths:
        master = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                shapes[master] = {"size": (0.0, 0.0), "rects": []}
            elif master and words[0] == "SIZE":
                shapes[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "LAYER":
                layer = words[1]
            elif master and words[0] == "RECT" and layer == LAYER:
                shapes[master]["rects"].append(tuple(float(v) for v in words[1:5]))
            elif master and words[0] == "END" and words[1:2] == [master]:
                master = None
    return shapes


def place(rect, size, location, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise ValueError("orientation " + orient)
        corners.append((point[0] + location[0], point[1] + location[1]))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def read_def(path, lef):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    grid = []
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    for net in re.split(r";\s*\n", section.group(0) if section else ""):
        name = re.search(r"^\s*- (\S+)", net, re.M)
        for wire in re.finditer(r"(?:ROUTED|NEW) %s (\d+)[^(]*\( (-?\d+) (-?\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)" % LAYER, net):
            half = int(wire.group(1)) / 2
            x1, y1 = int(wire.group(2)), int(wire.group(3))
            x2 = x1 if wire.group(4) == "*" else int(wire.group(4))
            y2 = y1 if wire.group(5) == "*" else int(wire.group(5))
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if box[1] == box[3]:
                box = (box[0], box[1] - half, box[2], box[3] + half)
            else:
                box = (box[0] - half, box[1], box[2] + half, box[3])
            grid.append((name.group(1) if name else "?", tuple(v / dbu for v in box)))
        for rect in re.finditer(r"\+ RECT %s \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % LAYER, net):
            grid.append((name.group(1) if name else "?", tuple(int(v) / dbu for v in rect.groups())))
    cells = []
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M)
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", section.group(0)):
        master = lef.get(match.group(2))
        if not master or not master["rects"]:
            continue
        location = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
        for rect in master["rects"]:
            cells.append((match.group(1), place(rect, master["size"], location, match.group(5))))
    return grid, cells


def spacing(a, b):
    x_run = min(a[2], b[2]) - max(a[0], b[0])
    y_run = min(a[3], b[3]) - max(a[1], b[1])
    if x_run > 0 and y_run >= 0 or y_run > 0 and x_run >= 0:
        return None
    if x_run > 0:
        return max(a[1], b[1]) - min(a[3], b[3]), x_run
    if y_run > 0:
        return max(a[0], b[0]) - min(a[2], b[2]), y_run
    return None


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", default=[])
    args = parser.parse_args()

    lef = read_lef_shapes(args.lef)
    grid, cells = read_def(args.def_file, lef)
    if not grid:
        print("FAIL no %s supply shapes in %s" % (LAYER, args.def_file))
        return 1
    faults = []
    shapes = grid + cells
    for i, (net, box) in enumerate(grid):
        for j, (other, other_box) in enumerate(shapes):
            if j <= i and j < len(grid):
                continue
            if max(width(box), width(other_box)) <= WIDE:
                continue
            measured = spacing(box, other_box)
            if measured and measured[0] < SPACE and measured[1] > RUN:
                faults.append("%s %s and %s %s: %.2f um apart along %.1f um"
                              % (net, fmt(box), other, fmt(other_box), measured[0], measured[1]))
    for fault in faults:
        print("FAIL " + fault)
    print("%s wide-line spacing: %d grid shapes, %d cell shapes, %d fault(s)" % (LAYER, len(grid), len(cells), len(faults)))
    return 1 if faults else 0


def fmt(box):
    return "(%.2f %.2f %.2f %.2f)" % box


if __name__ == "__main__":
    sys.exit(main())
