#!/usr/bin/env python3
"""Copy a folder of NET.current.csv files with one Metal1 segment over its DC limit.

The first Metal1 wire segment of the first file gets 1 A, far above the limit
of any width that the grid draws. The current density check must fail on the copy.
"""
import csv
import glob
import os
import shutil
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def main():
    source, target = sys.argv[1], sys.argv[2]
    os.makedirs(target, exist_ok=True)
    files = sorted(glob.glob(os.path.join(source, "*.current.csv")))
    assert files, "no NET.current.csv in %s" % source
    for path in files[1:]:
        shutil.copy(path, target)

    with open(files[0], newline="") as handle, \
            open(os.path.join(target, os.path.basename(files[0])), "w", newline="") as copy:
        reader = csv.reader(handle)
        writer = csv.writer(copy, lineterminator="\n")
        header = next(reader)
        assert [name.strip() for name in header] == HEADER, "unexpected header %s" % ",".join(header)
        writer.writerow(header)
        changed = None
        for row in reader:
            if changed is None and row[0] == row[3] == "Metal1" and row[1:3] != row[4:6]:
                row[6] = "1"
                changed = row
            writer.writerow(row)
    assert changed, "no Metal1 segment in %s" % files[0]
    print("set the Metal1 segment %s of %s to 1 A" % (",".join(changed[:6]), os.path.basename(files[0])))


if __name__ == "__main__":
    main()
