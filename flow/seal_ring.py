import sys

import pya


# klayout ends with status 0 on sys.exit with a message
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    fail(f"{input} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
die = pya.DBox(*(float(value) for value in die_area.split()))

ring = pya.Layout()
ring.read(seal)
if ring.dbu != layout.dbu:
    fail(f"seal ring unit {ring.dbu} differs from the layout's {layout.dbu}")
ring_top = ring.top_cell()

# The ring's shapes are copied flat into the design's top cell, so that the
# layout keeps one top cell and no cell that the database lacks.
shapes = 0
for index in ring.layer_indexes():
    target = top.shapes(layout.layer(ring.get_info(index)))
    iterator = ring_top.begin_shapes_rec(index)
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_polygon() or shape.is_box() or shape.is_path():
            target.insert(shape.polygon.transformed(iterator.trans()))
            shapes += 1
        iterator.next()

ring_box = ring_top.dbbox()
print(f"seal ring: {shapes} shapes, ring {ring_box}, die {die}")
if not die.contains(ring_box.p1) or not die.contains(ring_box.p2):
    fail("seal ring reaches beyond the die")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
