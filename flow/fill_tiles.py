import sys
import time

import pya


# klayout ends with status 0 on sys.exit with a message
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)

# layer: (GDS layer, space to other shapes on the layer, what blocks it,
#         passes of fill boxes as width, height and space between boxes)
# Metal2 starts near 18% of the die and needs the densest first pass to pass
# its 35% minimum. Later passes put smaller boxes between the wires, and slim
# ones along the routing direction, then short ones, because the 800 um
# windows over the table unit's busy routing otherwise stay under 25%.
FILL = {
    "Activ": (1, 1.5, "cells", [(3.4, 3.4, 1.6)]),
    "Metal1": (8, 1.0, "cells", [(3.0, 3.0, 1.2), (1.0, 1.0, 0.6)]),
    "Metal2": (10, 0.42, "wires", [(4.0, 4.0, 0.6), (1.0, 1.0, 0.6), (0.5, 2.0, 0.42), (0.5, 1.0, 0.42),
                                   (0.5, 0.5, 0.42)]),
    "Metal3": (30, 0.42, "wires", [(3.0, 3.0, 1.2), (1.0, 1.0, 0.6), (2.0, 0.5, 0.42), (1.0, 0.5, 0.42),
                                   (0.5, 1.0, 0.42), (0.5, 0.5, 0.42)]),
    "Metal4": (50, 0.42, "wires", [(3.0, 3.0, 1.2), (1.0, 1.0, 0.6), (0.5, 2.0, 0.42)]),
    "Metal5": (67, 0.42, "wires over macros", [(3.0, 3.0, 1.2), (1.0, 1.0, 0.6), (2.0, 0.5, 0.42)]),
    "TopMetal1": (126, 5.0, "wires over macros", [(5.0, 10.0, 3.0)]),
    "TopMetal2": (134, 5.0, "wires over macros", [(5.0, 10.0, 3.0)]),
}
FILL_DATATYPE = 22
GRID = 0.005
SEAL_LAYER = (39, 0)
SEAL_MARGIN = 10.0
PAD_RING = ("sg13g2_IO", "sg13g2_Filler", "sg13g2_Corner", "bondpad")

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def note(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


# fill area inside the seal ring, without the monitor corner
seal = pya.Region(top.begin_shapes_rec(layout.layer(*SEAL_LAYER))).merged()
inside = seal.holes().sized(-to_dbu(SEAL_MARGIN))
if inside.is_empty():
    fail("no seal ring found: fill needs its inner edge")
monitor = pya.Region()
if globals().get("keepout"):
    x1, y1, x2, y2 = (to_dbu(float(value)) for value in keepout.split())
    monitor.insert(pya.Box(x1, y1, x2, y2))

# instance outlines by kind
cells = pya.Region()
macros = pya.Region()
pad_ring = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("VIA"):
        continue
    if name.startswith(PAD_RING):
        pad_ring.insert(box)
    elif name.startswith("RM_"):
        macros.insert(box)
    else:
        cells.insert(box)
cells.merge()
macros.merge()
pad_ring.merge()
note(f"outlines: {cells.count()} cell areas, {macros.count()} macros, {pad_ring.count()} pad ring areas")


def wires(gds_layer, over_macros):
    # shapes of the top cell and its vias; cells hold no metal above
    # Metal1 except a flop that the design does not use, checked below
    iterator = top.begin_shapes_rec(layout.layer(gds_layer, 0))
    iterator.unselect_all_cells()
    iterator.select_cells(top.name)
    iterator.select_cells("VIA*")
    shapes = pya.Region(iterator)
    if over_macros:
        macro_iterator = top.begin_shapes_rec(layout.layer(gds_layer, 0))
        macro_iterator.unselect_all_cells()
        macro_iterator.select_cells("RM_*")
        shapes += pya.Region(macro_iterator)
    return shapes


for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("sg13g2_") and not cell.name.startswith(PAD_RING):
        if not cell.shapes(layout.layer(10, 0)).is_empty():
            fail(f"cell {cell.name} holds Metal2, which the fill does not look into")

def fill_boxes(region, target, width, height, space):
    # fill boxes in a scratch cell, then flat into the top cell
    box_cell = layout.create_cell("fill_box")
    box_index = box_cell.cell_index()
    box_cell.shapes(target).insert(pya.Box(0, 0, to_dbu(width), to_dbu(height)))
    half = to_dbu(space / 2)
    footprint = pya.Box(-half, -half, to_dbu(width) + half, to_dbu(height) + half)
    scratch = layout.create_cell("fill_scratch")
    # The area left between wires and earlier boxes is one polygon with
    # hundreds of thousands of holes, on which the fill takes many minutes.
    # Broken into pieces of at most 64 corners it takes seconds, but breaking
    # loses a few holes, so boxes that leave the area are dropped again. The
    # boxes are snapped to the manufacturing grid, which the fill's own
    # offsets do not keep.
    pieces = region.dup()
    pieces.break_(64, 0.0)
    scratch.fill_region(pieces, box_index, footprint, None)
    scratch.flatten(True)
    boxes = pya.Region(scratch.shapes(target))
    boxes = boxes.not_interacting(boxes - region).snapped(to_dbu(GRID), to_dbu(GRID))
    # Boxes of neighbouring pieces can come closer than the space, and two
    # that touch make one shape wider than the rule allows, so a box that
    # lies nearer than the space to another one of its pass is dropped.
    boxes.merged_semantics = False
    halos = boxes.sized(half - 1)
    halos.merged_semantics = True
    lone = halos.merged().interacting(boxes, 1, 1)
    boxes = boxes.inside(lone)
    top.shapes(target).insert(boxes)
    layout.delete_cell(scratch.cell_index())
    # flattening prunes the box cell already where it was used
    if layout.is_valid_cell_index(box_index):
        layout.delete_cell(box_index)
    return boxes


# The monitor corner takes metal fill like the rest of the die, because the
# density windows around it fail without it. It takes no Activ fill, so that
# it holds no device layer for the monitor's layout to clear.
lines = []
for name, (gds_layer, clearance, blocked_by, passes) in FILL.items():
    target = layout.layer(gds_layer, FILL_DATATYPE)
    if blocked_by == "cells":
        blocked = cells + macros + pad_ring + pya.Region(top.shapes(layout.layer(gds_layer, 0)))
    elif blocked_by == "wires":
        blocked = wires(gds_layer, False) + macros + pad_ring
    else:
        blocked = wires(gds_layer, True) + pad_ring
    area = inside - monitor if name == "Activ" else inside
    allowed = area - blocked.sized(to_dbu(clearance))
    note(f"{name}: area to fill found")

    placed = pya.Region()
    count = 0
    fill_area = 0.0
    for width, height, space in passes:
        boxes = fill_boxes(allowed - placed.sized(to_dbu(space)), target, width, height, space)
        placed += boxes
        count += boxes.count()
        fill_area += boxes.count() * width * height
    lines.append(f"{name:10s} {count:9d} boxes {fill_area / 1e6:8.3f} mm2")
    note(lines[-1])

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
note(f"wrote {output}")
