#!/usr/bin/env python3
"""Write bad inputs for the timing check after fill.

empty FOLDER
    writes empty_fill.gds, a layout with a wire and no fill, on which the box
    list script must stop, and empty_fill.txt.gz, a box list without boxes,
    on which the extraction must stop
crowd REPORT DEF GDS BOXES OUTPUT
    copies the box list BOXES and adds fill at the minimum spacing around
    every wire of the nets of the worst setup path and its launch clock,
    which REPORT (the setup path report of the timing step) lists: a
    ring 1 um wide on the wire's layer and a plate over and under it, each
    kept at the minimum spacing from the other metal of GDS
"""
import gzip
import re
import sys
from pathlib import Path

# minimum spacing of the routing layers in the kit's LEF, in nm
SPACING = {"Metal1": 180, "Metal2": 210, "Metal3": 210, "Metal4": 210, "Metal5": 210}
WIRE_WIDTH = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
GDS_LAYER = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
CROWD_REACH = 1000
FILL_DATATYPE = 22


def empty(folder):
    import pya

    folder.mkdir(parents=True, exist_ok=True)
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cuanza_chip")
    top.shapes(layout.layer(10, 0)).insert(pya.Box(0, 0, 200, 50000))
    # active fill only, which is not metal fill
    top.shapes(layout.layer(1, 22)).insert(pya.Box(1000, 0, 4400, 3400))
    layout.write(str(folder / "empty_fill.gds"))
    with gzip.open(folder / "empty_fill.txt.gz", "wt") as handle:
        handle.write("UNITS 1000\n")
    print(f"wrote {folder / 'empty_fill.gds'} and {folder / 'empty_fill.txt.gz'}")


def path_nets(report):
    # nets of the data path and its launch clock, from report_checks -fields net
    nets = set()
    for line in report.read_text().splitlines():
        if "data arrival time" in line:
            break
        words = line.split()
        if len(words) == 2 and words[1] == "(net)":
            nets.add(words[0])
    assert nets, f"no net of a setup path in {report}"
    for line in report.read_text().splitlines():
        if line.startswith("launch_clock_net "):
            nets.add(line.split()[1])
    return nets


def segments(def_file, wanted):
    # wires of the wanted nets from the NETS section, as (layer, x1, y1, x2, y2)
    found = {}
    current = None
    layer = None
    in_nets = False
    with open(def_file) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                current = name if name in wanted else None
                layer = None
                continue
            if current is None:
                continue
            if words[0] in ("+", "NEW") and len(words) > 1 and words[1] in ("ROUTED", "FIXED", "COVER"):
                words = words[2:]
            elif words[0] == "NEW":
                words = words[1:]
            else:
                continue
            if not words or words[0] not in SPACING:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", " ".join(words[1:]))
            if "RECT" in words:
                continue
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    found.setdefault(current, []).append((layer, last[0], last[1], x, y))
                last = (x, y)
    return found


def crowd(report, def_file, gds, boxes, output):
    import pya

    wanted = path_nets(report)
    wires = segments(def_file, wanted)
    assert wires, f"no wire of {sorted(wanted)} in {def_file}"
    own = {}
    for pieces in wires.values():
        for layer, x1, y1, x2, y2 in pieces:
            half = WIRE_WIDTH[layer] // 2
            box = pya.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
            own.setdefault(layer, pya.Region()).insert(box)

    # rings beside the wires on their own layer and plates over and under them
    wanted_boxes = {}
    layers = list(SPACING)
    for layer, region in own.items():
        gap = SPACING[layer]
        ring = region.sized(gap + CROWD_REACH) - region.sized(gap - 1)
        wanted_boxes[layer] = wanted_boxes.get(layer, pya.Region()) + ring
        at = layers.index(layer)
        for neighbour in layers[max(at - 1, 0):at + 2]:
            if neighbour != layer:
                wanted_boxes[neighbour] = wanted_boxes.get(neighbour, pya.Region()) + region.sized(CROWD_REACH)

    # keep the minimum spacing to all other metal of the layout
    options = pya.LoadLayoutOptions()
    options.create_other_layers = False
    mapped = [(GDS_LAYER[layer], datatype) for layer in wanted_boxes for datatype in (0, FILL_DATATYPE)]
    for index, (gds_layer, datatype) in enumerate(mapped):
        options.layer_map.map(pya.LayerInfo(gds_layer, datatype), index)
    layout = pya.Layout()
    layout.read(gds, options)
    top = layout.top_cells()[0]

    def shapes_near(layer, datatype, region):
        index = layout.find_layer(GDS_LAYER[layer], datatype)
        if index is None:
            return pya.Region()
        iterator = top.begin_shapes_rec(index)
        iterator.region = region
        return pya.Region(iterator)

    crowd_regions = {}
    dropped = set()
    for layer, region in wanted_boxes.items():
        gap = SPACING[layer] - 1
        metal = shapes_near(layer, 0, region.sized(gap))
        crowd_regions[layer] = (region - metal.sized(gap)).merged()
        # real fill that the new boxes come too close to is left out
        near = crowd_regions[layer].sized(gap)
        for polygon in shapes_near(layer, FILL_DATATYPE, near).interacting(near).each():
            for piece in polygon.decompose_trapezoids(pya.Polygon.TD_simple):
                box = piece.bbox()
                dropped.add(f"{layer} {box.left} {box.bottom} {box.right} {box.top}")

    added = 0
    left_out = 0
    with gzip.open(output, "wt") as target:
        with gzip.open(boxes, "rt") as source:
            for line in source:
                if line.rstrip() in dropped:
                    left_out += 1
                    continue
                target.write(line)
        for layer, region in sorted(crowd_regions.items()):
            for polygon in region.each():
                for piece in polygon.decompose_trapezoids(pya.Polygon.TD_simple):
                    box = piece.bbox()
                    target.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
                    added += 1
    print(f"added {added} boxes around {sum(len(pieces) for pieces in wires.values())} wires "
          f"of {len(wires)} nets of the worst setup path, left out {left_out} fill boxes")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "empty":
        empty(Path(sys.argv[2]))
    elif len(sys.argv) == 7 and sys.argv[1] == "crowd":
        crowd(Path(sys.argv[2]), sys.argv[3], sys.argv[4], sys.argv[5], sys.argv[6])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
