import sys
import time

import pya


# klayout ends with status 0 on sys.exit with a message
def fail(text):
    print(text, file=sys.stderr)
    sys.exit(1)

# layer: (GDS layer, routing direction, space to drawn shapes, space between
#         fill shapes, passes)
# The grid's 2.0 um space holds open areas near 50%, below the maxima of 60%
# for the die and 75% for a window, and no strip comes nearer to its boxes.
# Each strip pass puts one strip of its width into every gap between wires,
# at the gap's left or lower edge. Strips stop at 4.99 um, because their
# sliver adds one grid step and the kit allows no metal fill beyond 5.0 um.
METAL_PASSES = [("boxes", 4.99, 4.99, 2.0), ("strips", 4.99), ("strips", 3.0), ("strips", 2.0), ("strips", 1.4),
                ("strips", 1.0), ("strips", 1.0)]
# Metal5 takes a sparser grid and fewer strips, because the grid straps over
# the banks hold 41% of a window there already.
METAL5_PASSES = [("boxes", 4.99, 4.99, 3.0), ("strips", 4.99), ("strips", 2.0), ("strips", 1.0)]
FILL = {
    "Activ": (1, "h", 1.5, 1.6, [("boxes", 3.4, 3.4, 1.6)]),
    "Metal1": (8, "h", 0.42, 0.42, METAL_PASSES),
    "Metal2": (10, "v", 0.42, 0.42, METAL_PASSES),
    "Metal3": (30, "h", 0.42, 0.42, METAL_PASSES),
    "Metal4": (50, "v", 0.42, 0.42, METAL_PASSES),
    "Metal5": (67, "h", 0.42, 0.42, METAL5_PASSES),
    "TopMetal1": (126, "v", 5.0, 3.0, [("boxes", 5.0, 10.0, 3.0)]),
    "TopMetal2": (134, "h", 5.0, 3.0, [("boxes", 10.0, 5.0, 3.0)]),
}
# least width and longest side of a fill shape
LIMITS = {"Activ": (1.0, 5.0), "TopMetal1": (5.0, 10.0), "TopMetal2": (5.0, 10.0)}
METAL_LIMITS = (1.0, 5.0)
# A tile takes no more strips once its drawn metal and fill cover this share
# of its area outside the instance outlines.
STRIP_LIMIT = 0.55
FILL_DATATYPE = 22
MANUFACTURING_GRID = 0.005
TILE = 200.0
THREADS = 4
SEAL_LAYER = (39, 0)
SEAL_MARGIN = 10.0
PADS = ("bondpad",)
# Activ fill keeps its space to Activ, GatPoly, Cont, NWell and nBuLay
ACTIV_NEIGHBOURS = [(1, 0), (5, 0), (6, 0), (31, 0), (32, 0)]

started = time.time()
layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def note(text):
    print(f"{time.time() - started:7.1f} s  {text}", flush=True)


# fill area inside the seal ring
seal = pya.Region(top.begin_shapes_rec(layout.layer(*SEAL_LAYER))).merged()
inside = seal.holes().sized(-to_dbu(SEAL_MARGIN))
if inside.is_empty():
    fail("no seal ring found: fill needs its inner edge")
monitor = pya.Region()
if globals().get("keepout"):
    x1, y1, x2, y2 = (to_dbu(float(value)) for value in keepout.split())
    monitor.insert(pya.Box(x1, y1, x2, y2))

# An instance blocks a metal with its outline on that metal only, so that
# metal fill goes over the standard cells, over the macros above Metal4 and
# over the pad ring's fillers on Metal2, where their cells hold no shapes.
# Activ fill keeps clear of every instance that holds a device layer. The
# bond pads block every layer, and a via blocks only its metal.
blocking = {name: [layout.layer(gds_layer, 0)] for name, (gds_layer, *_) in FILL.items()}
blocking["Activ"] = [layout.layer(*layer) for layer in ACTIV_NEIGHBOURS]
wires = {name: pya.Region() for name in FILL}
outlines = {name: pya.Region() for name in FILL}

# The edge of the monitor corner blocks every layer, so that no fill shape
# crosses it and the fill outside keeps its space to the monitor's layout.
monitor_edge = monitor.sized(to_dbu(MANUFACTURING_GRID)) - monitor
for name, indexes in blocking.items():
    outlines[name].insert(monitor_edge)
    for index in indexes:
        wires[name].insert(top.shapes(index))

cell_layers = {}
for instance in top.each_inst():
    cell = instance.cell_index
    if instance.cell.name.startswith(PADS):
        for name in FILL:
            outlines[name].insert(instance.bbox())
        continue
    if cell not in cell_layers:
        cell_layers[cell] = [(name, index) for name, indexes in blocking.items() for index in indexes
                             if not layout.cell(cell).bbox(index).empty()]
    target = wires if instance.cell.name.startswith("VIA") else outlines
    for name, index in cell_layers[cell]:
        target[name].insert(instance.bbox() if name == "Activ" else instance.bbox(index))
# Optional keep-away: wire segments of timing-critical nets (a file of
# "layer x1 y1 x2 y2" lines in um), around which no metal fill is drawn within
# the band on their own layer and on the metal layers next to it, so that the
# fill adds little capacitance to them.
METAL_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
if globals().get("keepaway"):
    band = float(globals().get("keepaway_band", "0"))
    if band <= 0:
        fail("a keep-away file needs a positive keepaway_band")
    away = {name: pya.Region() for name in METAL_ORDER}
    segments = 0
    with open(keepaway) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in METAL_ORDER:
                fail(f"{keepaway}: unreadable line '{line.strip()}'")
            x1, y1, x2, y2 = (to_dbu(float(value)) for value in words[1:])
            level = METAL_ORDER.index(words[0])
            for name in METAL_ORDER[max(0, level - 1):level + 2]:
                away[name].insert(pya.Box(x1, y1, x2, y2).enlarged(to_dbu(band), to_dbu(band)))
            segments += 1
    if segments == 0:
        fail(f"{keepaway}: no wire segment")
    for name, region in away.items():
        outlines[name].insert(region.merged())
    note(f"keep-away: {segments} wire segments, band {band} um: "
         + ", ".join(f"{name} {away[name].merged().area() * dbu * dbu / 1e6:.4f} mm2" for name in METAL_ORDER))
note("blockages: " + ", ".join(f"{name} {outlines[name].count()} + {wires[name].count()}" for name in FILL))


def box_grid(width, height, space):
    box = inside.bbox()
    step_x = to_dbu(width + space)
    step_y = to_dbu(height + space)
    boxes = pya.Region()
    x = box.left - box.left % step_x
    while x < box.right:
        y = box.bottom - box.bottom % step_y
        while y < box.top:
            boxes.insert(pya.Box(x, y, x + to_dbu(width), y + to_dbu(height)))
            y += step_y
        x += step_x
    return boxes


def cut_bars(vertical, length, space):
    # bars across the die that cut strips to the longest side
    box = inside.bbox()
    step = to_dbu(length + space)
    bars = pya.Region()
    low, high = (box.bottom, box.top) if vertical else (box.left, box.right)
    position = low - low % step - to_dbu(space)
    while position < high:
        if vertical:
            bars.insert(pya.Box(box.left, position, box.right, position + to_dbu(space)))
        else:
            bars.insert(pya.Box(position, box.bottom, position + to_dbu(space), box.top))
        position += step
    return bars


# Each tile is filled on its own in KLayout's expression language, which the
# tiling processor runs on several threads. A tile keeps half the fill space
# inside its edge, so that the shapes of neighbouring tiles keep the space.
def tile_script(direction, clearance, space, passes, least):
    half_space = to_dbu(space / 2)
    lines = [f"var area = (_tile.sized(-{half_space}) & inside) - (wires + outlines).sized({to_dbu(clearance)});",
             "var free = ((_tile & inside) - outlines).area();",
             "var drawn = (wires & _tile).area();",
             "var placed = area - area;"]
    for step in passes:
        if step[0] == "boxes":
            lines += ["var boxes = grid.inside(area);",
                      "placed = placed + boxes;",
                      f"area = area - boxes.sized({to_dbu(step[3])});"]
            continue

        # Each row of a strip's sliver becomes a piece of its own, and the
        # pieces lose half the space at both ends, so that a strip that
        # steps sideways at a via keeps the space across the step.
        half = to_dbu(step[1] / 2)
        if direction == "v":
            lines += [f"var centres = area.sized(-{half}, 0, 2);",
                      f"var sliver = centres - centres.moved({to_dbu(MANUFACTURING_GRID)}, 0);",
                      "var rows = sliver.decompose_trapezoids_to_region(1);",
                      "rows.merged_semantics = false;",
                      f"var boxes = rows.sized(0, -{half_space}, 2).sized({half}, 0, 2);",
                      f"boxes = (boxes - bars).with_bbox_height({to_dbu(least)}, nil, false).rectangles();"]
        else:
            lines += [f"var centres = area.sized(0, -{half}, 2);",
                      f"var sliver = centres - centres.moved(0, {to_dbu(MANUFACTURING_GRID)});",
                      "var rows = sliver.decompose_trapezoids_to_region(2);",
                      "rows.merged_semantics = false;",
                      f"var boxes = rows.sized(-{half_space}, 0, 2).sized(0, {half}, 2);",
                      f"boxes = (boxes - bars).with_bbox_width({to_dbu(least)}, nil, false).rectangles();"]
        lines += [f"boxes = drawn + placed.area() < {STRIP_LIMIT} * free ? boxes : boxes - boxes;",
                  "placed = placed + boxes;",
                  f"area = area - boxes.sized({to_dbu(space)});"]
    lines.append("_output(fill, placed, false);")
    return "\n".join(lines)


# The monitor corner takes metal fill like the rest of the die, which is
# deleted when the monitor is placed. It takes no Activ fill, so that it
# holds no device layer for the monitor's layout to clear.
lines = []
for name, (gds_layer, direction, clearance, space, passes) in FILL.items():
    least, longest = LIMITS.get(name, METAL_LIMITS)
    area = inside - monitor if name == "Activ" else inside
    width, height, grid_space = passes[0][1:]
    # the processor keeps no reference to its inputs
    grid = box_grid(width, height, grid_space)
    bars = cut_bars(direction == "v", longest, space)
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    # tile edges run through the gaps of the grid, which then loses no box
    processor.tile_size(*((size + grid_space) * max(1, round(TILE / (size + grid_space))) for size in (width, height)))
    processor.tile_origin(-grid_space / 2, -grid_space / 2)
    processor.tile_border(clearance + 1.0, clearance + 1.0)
    processor.input("inside", area)
    processor.input("wires", wires[name])
    processor.input("outlines", outlines[name])
    processor.input("grid", grid)
    processor.input("bars", bars)
    fill = pya.Region()
    processor.output("fill", fill)
    processor.queue(tile_script(direction, clearance, space, passes, least))
    processor.execute(f"{name} fill")

    # one order of the shapes, whatever order the threads delivered them in
    fill = fill.merged()
    narrow = fill.with_bbox_min(None, to_dbu(least), False).count()
    overlong = fill.with_bbox_max(to_dbu(longest) + 1, None, False).count()
    if narrow or overlong:
        fail(f"{name} fill: {narrow} shapes narrower than {least} um, {overlong} longer than {longest} um")
    top.shapes(layout.layer(gds_layer, FILL_DATATYPE)).insert(fill)
    lines.append(f"{name:10s} {fill.count():9d} boxes {fill.area() * dbu * dbu / 1e6:8.3f} mm2")
    note(lines[-1])

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
note(f"wrote {output}")
