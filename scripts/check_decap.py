#!/usr/bin/env python3
"""Find the filler gaps of a final DEF that are four sites or wider and hold no decap cell."""
import argparse
import bisect
import re
import sys

DECAP = r"sg13g2_decap_"
MIN_SITES = 4
SWAPPED = ("W", "E", "FW", "FE")


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        entry = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and entry is None:
                name = words[1]
                entry = {"class": "", "size": (0.0, 0.0)}
                (masters if words[0] == "MACRO" else sites)[name] = entry
            elif entry is not None and words[0] == "CLASS" and not entry["class"]:
                entry["class"] = " ".join(words[1:])
            elif entry is not None and words[0] == "SIZE":
                entry["size"] = (float(words[1]), float(words[3]))
            elif entry is not None and words[0] == "END" and words[1:2] == [name]:
                entry = None
    return masters, sites


def read_def(path):
    dbu = 1000
    rows = []
    components = []
    in_components = False
    item = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(stripped.split()[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                             "count": int(words[7]), "step": int(words[11])})
            elif re.match(r"COMPONENTS \d+", stripped):
                in_components = True
            elif stripped.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                item.append(stripped)
                if stripped.endswith(";"):
                    statement = " ".join(item)
                    item = []
                    words = statement.split()
                    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if placed:
                        components.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)),
                                           placed.group(3)))
    return dbu, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sites", type=int, default=MIN_SITES, help="narrowest gap that needs a decap cell, in sites")
    parser.add_argument("--list", type=int, default=10, help="gaps to print")
    args = parser.parse_args()

    masters, sites = read_lefs(args.lef)
    dbu, rows, components = read_def(args.def_file)
    if not rows:
        print("FAIL the DEF has no rows")
        print("decap check failed: 1 fault(s)")
        return 1

    # cells by row
    height = {}
    for row in rows:
        site = sites.get(row["site"])
        if site is None:
            print("FAIL row %s uses site %s, which no LEF defines" % (row["name"], row["site"]))
            print("decap check failed: 1 fault(s)")
            return 1
        height[row["y"]] = round(site["size"][1] * dbu)
    row_ys = sorted(height)
    tallest = max(height.values())
    by_row = {y: [] for y in row_ys}
    decaps = 0
    decap_area = 0.0
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        if master is None:
            print("FAIL component %s has no LEF master %s" % (name, master_name))
            print("decap check failed: 1 fault(s)")
            return 1
        width, tall = master["size"]
        if orient in SWAPPED:
            width, tall = tall, width
        if re.match(DECAP, master_name):
            kind = "decap"
            decaps += 1
            decap_area += width * tall
        elif master["class"] == "CORE SPACER":
            kind = "fill"
        else:
            kind = "cell"
        box = (x, y, x + round(width * dbu), y + round(tall * dbu))
        for index in range(bisect.bisect_left(row_ys, box[1] - tallest + 1), bisect.bisect_left(row_ys, box[3])):
            row_y = row_ys[index]
            if box[1] < row_y + height[row_y]:
                by_row[row_y].append((box[0], box[2], kind))
    for cells in by_row.values():
        cells.sort()

    # gaps
    # A gap is the stretch of a row segment between two cells that are neither
    # fill nor decap, or between such a cell and the end of the segment.
    gaps = 0
    holding = 0
    bare = []
    for row in rows:
        start = row["x"]
        end = row["x"] + row["count"] * row["step"]
        left = start
        has_decap = False
        for x1, x2, kind in by_row[row["y"]] + [(end, end, "cell")]:
            if x2 <= start or x1 > end:
                continue
            if kind == "decap" and x1 >= left:
                has_decap = True
            if kind != "cell":
                continue
            width = (min(x1, end) - left) // row["step"]
            if width >= args.sites:
                gaps += 1
                if has_decap:
                    holding += 1
                else:
                    bare.append((row["name"], left / dbu, min(x1, end) / dbu, width))
            left = max(left, min(x2, end))
            has_decap = False

    print("rows: %d, decap cells: %d (%.0f um2)" % (len(rows), decaps, decap_area))
    print("gaps of %d sites or more: %d, with decap: %d, without: %d" % (args.sites, gaps, holding, len(bare)))
    for name, left, right, width in bare[:args.list]:
        print("FAIL row %s: gap of %d sites from x %.2f to %.2f um holds no decap cell" % (name, width, left, right))
    if len(bare) > args.list:
        print("FAIL %d more gaps hold no decap cell" % (len(bare) - args.list))
    print("decap check %s: %d fault(s)" % ("failed" if bare else "passed", len(bare)))
    return 1 if bare else 0


if __name__ == "__main__":
    sys.exit(main())
