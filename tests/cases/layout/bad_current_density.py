#!/usr/bin/env python3
"""Copy a folder of NET.current.csv files with one Metal1 segment over its DC limit.

The first Metal1 row of the first file gets 1 A, far above the limit of any
width that the grid draws. The current density check must fail on the copy.
"""
import csv
import glob
import os
import re
import shutil
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    os.makedirs(target, exist_ok=True)
    files = sorted(glob.glob(os.path.join(source, "*.current.csv")))
    assert files, "no NET.current.csv in %s" % source
    for path in files[1:]:
        shutil.copy(path, target)

    with open(files[0], newline="") as handle:
        rows = list(csv.reader(handle))
    header = [re.sub(r"\s+", "", name).lower() for name in rows[0]]
    layer_at = next(i for i, name in enumerate(header) if re.fullmatch(r"layer|layer_?name|metal", name))
    current_at = next(i for i, name in enumerate(header) if re.fullmatch(r"(current|i|amps)(_?\(?(a|ma|ua)\)?)?", name))
    unit = re.search(r"(ma|ua)\)?$", header[current_at])
    value = {"ma": "1000", "ua": "1000000"}.get(unit.group(1) if unit else "", "1")
    row = next(r for r in rows[1:] if len(r) > current_at and r[layer_at] == "Metal1")
    row[current_at] = value
    with open(os.path.join(target, os.path.basename(files[0])), "w", newline="") as handle:
        csv.writer(handle).writerows(rows)
    print("set a Metal1 segment of %s to 1 A" % os.path.basename(files[0]))


if __name__ == "__main__":
    main()
