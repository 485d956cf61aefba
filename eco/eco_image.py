import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--new", default=r"eco_.*|u_core\.u_regs\.output_busy_snapshot")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--margin", type=float, default=40.0)
parser.add_argument("--die")
parser.add_argument("--die-width", type=int, default=1200)
args = parser.parse_args()

# cell sizes
masters = {}
for path in args.lef:
    name = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            masters[name] = ["", 0.0, 0.0]
        elif name and words[:1] == ["CLASS"] and not masters[name][0]:
            masters[name][0] = words[1]
        elif name and words[:1] == ["SIZE"]:
            masters[name][1:] = [float(words[1]), float(words[3])]

# nets of the change
new_nets = re.compile(args.new)
rerouted = set()
for line in open(args.report):
    words = line.split()
    if len(words) == 3 and re.fullmatch(r"[\d.]+", words[1]) and not new_nets.fullmatch(words[0]):
        rerouted.add(words[0])

# cells and wires of the DEF
layout = db.Layout()
top = layout.create_cell("eco")
layers = {name: layout.layer(number, 0) for number, name in enumerate(
    ["die", "cells", "blocks", "routing", "rerouted", "new", "cluster", "spare", "label"])}
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
patch = re.compile(r"(-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
spares = {}
pin_lines = []
found = set()
section = None
for line in open(args.def_file):
    words = line.split()
    if not words:
        continue

    if section is None:
        if words[0] == "UNITS":
            layout.dbu = 1 / int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(*(int(words[i]) for i in (2, 3, 6, 7)))
            top.shapes(layers["die"]).insert(die)
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        continue
    if words[0] == "END" and words[1] == section:
        section = None
        continue

    # placed cells
    if section == "COMPONENTS":
        if words[0] != "-":
            continue
        place = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        kind, width, height = masters[words[2]]
        if words[place + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(words[place + 2]), int(words[place + 3])
        box = db.Box(x, y, x + round(width / layout.dbu), y + round(height / layout.dbu))
        top.shapes(layers["cells" if kind == "CORE" else "blocks"]).insert(box)
        if words[1].startswith("spare_"):
            spares[words[1]] = box
        continue

    # routed wires
    if words[0] == "-":
        target = "new" if new_nets.fullmatch(words[1]) else "rerouted" if words[1] in rerouted else "routing"
        if target != "routing":
            found.add(words[1])
    if words[0] in ("-", "(") and target == "new":
        pin_lines.append(line)
    elif words[0] == "NEW" or words[:2] == ["+", "ROUTED"]:
        points = []
        for x, y in point.findall(line):
            x = points[-1].x if x == "*" else int(x)
            y = points[-1].y if y == "*" else int(y)
            points.append(db.Point(x, y))
        if len(points) > 1:
            top.shapes(layers[target]).insert(db.Path(points, 200))
        elif target != "routing":
            for match in patch.findall(line):
                x, y, left, bottom, right, upper = (int(value) for value in match)
                top.shapes(layers[target]).insert(db.Box(x + left, y + bottom, x + right, y + upper))

missing = rerouted - found
if missing:
    raise SystemExit(f"rerouted nets not in {args.def_file}: {' '.join(sorted(missing))}")
if found == rerouted:
    raise SystemExit(f"no net in {args.def_file} matches {args.new}")

# spare cells on the new nets, and the rest of their clusters
used = set(re.findall(r"\( (spare_\S+) \S+ \)", " ".join(pin_lines)))
clusters = {name.split("_")[1] for name in used}
for name, box in spares.items():
    if name.split("_")[1] in clusters:
        top.shapes(layers["spare" if name in used else "cluster"]).insert(box)

change = top.dbbox_per_layer(layers["new"]) + top.dbbox_per_layer(layers["rerouted"])
area = change.enlarged(args.margin, args.margin)
print(f"clusters {' '.join(sorted(clusters))}, {len(used)} spare cells used, "
      f"{len(found - rerouted)} new nets, {len(rerouted)} rerouted")
print(f"area ({area.left:.1f} {area.bottom:.1f}) ({area.right:.1f} {area.top:.1f}) um")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)


# Line widths are in pixels, so the wires of the change stay visible at any scale. The labels
# take a width of 0, which hides the mark at the origin of each text.
def draw(styles, box, width, file):
    view.clear_layers()
    for name, colour, line, fill in styles:
        style = lay.LayerPropertiesNode()
        style.source = f"{layout.get_info(layers[name]).layer}/0@1"
        style.frame_color = style.fill_color = colour
        style.width = line
        style.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), style)
    view.max_hier()
    height = round(width * box.height() / box.width())
    view.save_image_with_options(file, width, height, 0, 1, 0, box, False)


# whole die
if args.die:
    draw([("die", 0x808080, 1, False), ("cells", 0x202020, 0, True), ("blocks", 0x707070, 1, False),
          ("rerouted", 0x00a0ff, 2, True), ("new", 0xffe000, 3, True), ("spare", 0xff3030, 2, False)],
         die.to_dtype(layout.dbu), args.die_width, args.die)

# the area, and close-ups of the clusters in a band below it
picture = layout.create_cell("picture")
picture.insert(db.CellInstArray(layout.clip(top, area.to_itype(layout.dbu)), db.Trans()))
windows = {}
for name, box in spares.items():
    cluster = name.split("_")[1]
    if cluster in clusters:
        windows[cluster] = windows.get(cluster, db.DBox()) + box.to_dtype(layout.dbu)
order = sorted(windows, key=lambda cluster: windows[cluster].left)
band = area.height()
slot = area.width() / len(order)
for number, cluster in enumerate(order):
    window = windows[cluster].enlarged(8, 8)
    closeup = layout.clip(top, window.to_itype(layout.dbu))
    magnification = min(0.9 * slot / window.width(), 0.85 * band / window.height())
    middle = db.DPoint(area.left + (number + 0.5) * slot, area.bottom - 0.5 * band)
    shift = middle - window.center() * magnification
    picture.insert(db.DCellInstArray(closeup, db.DCplxTrans(magnification, 0, False, shift)))
    label = db.DVector(middle.x - 0.45 * slot, area.bottom - 0.04 * band)
    picture.shapes(layers["label"]).insert(db.DText(f"spare cluster {cluster}", db.DTrans(label)))

# key
pixel = area.width() / args.width
for number, (name, text) in enumerate([("new", "new nets"), ("rerouted", "rerouted nets"),
                                       ("spare", "spare cells used")]):
    key = db.DPoint(area.right - (560 - 180 * number) * pixel, area.bottom - 0.04 * band)
    swatch = db.DBox(key + db.DVector(0, 5 * pixel), key + db.DVector(30 * pixel, 13 * pixel))
    picture.shapes(layers[name]).insert(swatch)
    picture.shapes(layers["label"]).insert(db.DText(text, db.DTrans(key.to_v() + db.DVector(40 * pixel, 0))))
area.bottom -= band

view.active_cellview().cell = picture
draw([("die", 0x808080, 1, False), ("routing", 0x2a2a2a, 1, False), ("cells", 0x404040, 1, False),
      ("blocks", 0x707070, 1, False), ("rerouted", 0x00a0ff, 2, True), ("new", 0xffe000, 3, True),
      ("cluster", 0xa03030, 1, False), ("spare", 0xff3030, 2, False), ("label", 0xffffff, 0, False)],
     area, args.width, args.output)
