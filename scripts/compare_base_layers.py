"""Compare every layer below Metal1, fill included, between two GDS files of the same chip."""

import argparse
import sys

import klayout.db as db

# metal and via layers, every datatype
METAL = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stop", action="store_true", help="stop at the first layer that differs")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in METAL:
                keys.add((info.layer, info.datatype))
    if not keys:
        sys.exit("no layer below Metal1 in either file")

    # hierarchical regions, so that the cells that both files share are
    # compared once
    stores = [db.DeepShapeStore() for _ in layouts]
    for store in stores:
        store.threads = args.threads
    differing = 0
    compared = 0
    for layer, datatype in sorted(keys):
        compared += 1
        regions = []
        for layout, store in zip(layouts, stores):
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
            region.merged_semantics = True
            regions.append(region)
        difference = regions[0] ^ regions[1]
        count = difference.count()
        differing += count > 0
        print("%s %3d/%-3d base %9d shapes, changed %9d shapes, %d differing areas" % (
            "FAIL" if count else "same", layer, datatype, regions[0].count(), regions[1].count(), count))
        if count and args.stop:
            break
    print("base layers %s: %d of %d layers compared, %d differ" % (
        "differ" if differing else "equal", compared, len(keys), differing))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
