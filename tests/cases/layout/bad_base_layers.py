"""Write a copy of a GDS with one Activ box more in its top cell, on purpose.

The base-layer comparison must fail on the copy at layer 1/0.
"""
import sys

import klayout.db as db


def main():
    source, target = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.bbox()
    centre = box.center()
    size = int(2 / layout.dbu)
    top.shapes(layout.layer(1, 0)).insert(db.Box(centre.x, centre.y, centre.x + size, centre.y + size))
    layout.write(target)
    print("added a 2 um Activ box at the centre of %s" % top.name)


if __name__ == "__main__":
    main()
