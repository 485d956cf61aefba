#!/usr/bin/env python3
"""Write a copy of a placed DEF with a standard cell out of reach of any spare site.

Spare cells from an earlier run are removed, and one standard cell is fixed
near the north-east corner of the core, inside the monitor keep-out, where
no row lies within 380 um. Legalization cannot move it, so the spare-cell
hook must stop on the copy.
"""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # spare cells of an earlier run
    for section in ("COMPONENTS", "NETS"):
        start = text.index("\n%s " % section)
        end = text.index("\nEND %s" % section)
        body, count = re.subn(r"^\s*- spare_\S+ [^;]*;\n", "", text[start:end], flags=re.M)
        total = int(re.search(r"%s (\d+) ;" % section, body).group(1))
        body = re.sub(r"%s \d+ ;" % section, "%s %d ;" % (section, total - count), body, count=1)
        text = text[:start] + body + text[end:]
    text = re.sub(r" \( spare_\S+ \S+ \)", "", text)

    # a cell in the far corner
    rows = [(int(x), int(y), int(n), int(step)) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    east = max(x + n * step for x, y, n, step in rows)
    north = max(y for x, y, n, step in rows)
    cell = re.search(r"^\s*- (\S+) sg13g2_(?!IOPad|Corner|Filler|fill|decap)\w+ (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \)",
                     text, re.M)
    moved = cell.group(0).replace("( %s %s )" % (cell.group(2), cell.group(3)), "( %d %d )" % (east - 20000, north - 20000))
    moved = moved.replace("+ PLACED", "+ FIXED")
    text = text.replace(cell.group(0), moved, 1)

    open(target, "w").write(text)
    print("moved %s to (%.1f %.1f) um" % (cell.group(1), (east - 20000) / 1000, (north - 20000) / 1000))


if __name__ == "__main__":
    main()
