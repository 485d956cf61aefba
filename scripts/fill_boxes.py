import gzip
import sys

import pya

# metal fill as flow/fill_tiles.py draws it: GDS layer by layer name
FILL_LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL_DATATYPE = 22


# klayout ends with status 0 on sys.exit with a message
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)


units = int(globals().get("units", "1000"))

options = pya.LoadLayoutOptions()
options.create_other_layers = False
for gds_layer in FILL_LAYERS.values():
    options.layer_map.map(pya.LayerInfo(gds_layer, FILL_DATATYPE), gds_layer)
layout = pya.Layout()
layout.read(input, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{input}: {len(tops)} top cells, expected one")
top = tops[0]

# The box list is in the routed database's units, which need not be the GDS's.
scale = layout.dbu * units
if abs(scale - round(scale)) > 1e-9:
    fail(f"{input}: GDS unit {layout.dbu} um does not map onto {units} units per um")
scale = int(round(scale))

counts = {}
with gzip.open(output, "wt", compresslevel=3) as handle:
    handle.write(f"UNITS {units}\n")
    for name, gds_layer in FILL_LAYERS.items():
        index = layout.find_layer(gds_layer, FILL_DATATYPE)
        count = 0
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_box():
                    pieces = [shape.box]
                else:
                    # merged boxes and paths go in as Manhattan slabs
                    polygon = shape.polygon
                    if polygon is None or not polygon.is_rectilinear():
                        fail(f"{name} fill holds a shape that is not Manhattan: {shape}")
                    pieces = [piece.bbox() for piece in polygon.decompose_trapezoids(pya.Polygon.TD_simple)]
                for box in pieces:
                    handle.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
                    count += 1
        counts[name] = count

total = sum(counts.values())
for name, count in counts.items():
    print(f"{name:10s} {count:9d} fill boxes")
print(f"{'total':10s} {total:9d} fill boxes in {top.name}")
if total == 0:
    fail(f"{input}: no metal fill (datatype {FILL_DATATYPE}) in the top cell {top.name}")
