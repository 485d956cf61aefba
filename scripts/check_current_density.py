#!/usr/bin/env python3
"""Hold the supply currents of the static IR analysis, scaled to the peak workload, to a share of the LEF's DC limits."""
import argparse
import csv
import glob
import math
import multiprocessing
import os
import re
import sys
from collections import defaultdict

SCALE = 1.25
SHARE = 0.70
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TOLERANCE = 5
VIA_REACH = 480
BUCKETS = {"Metal1": 5000}
BUCKET = 20000
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
SHARED = {}


class Failure(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))


# lef

def lef_tokens(path):
    return TOKEN.findall(re.sub(r"#[^\n]*", "", read_text(path)))


def skip_to_end(tokens, i, name):
    while i < len(tokens) and not (tokens[i] == "END" and i + 1 < len(tokens) and tokens[i + 1] == name):
        i += 1
    return i + 2


def read_rects(tokens, i, stop):
    """LAYER and RECT statements up to a bare END, as (layer, box) in nanometres."""
    rects = []
    layer = None
    while i < len(tokens) and tokens[i] != stop:
        word = tokens[i]
        if word == "LAYER":
            layer = tokens[i + 1]
        elif word == "RECT":
            values = tokens[i + 1:i + 7]
            if values[0] == "MASK":
                values = values[2:]
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in values[:4])
            rects.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word == "POLYGON":
            j = i + 1
            points = []
            while tokens[j] != ";":
                if tokens[j] != "MASK":
                    points.append(round(float(tokens[j]) * 1000))
                else:
                    j += 1
                j += 1
            xs, ys = points[0::2], points[1::2]
            rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        i += 1
    return rects, i


def read_lef(paths):
    layers = []
    kinds = {}
    limits = {}
    vias = {}
    macros = {}
    faults = []
    for path in paths:
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "LAYER" and i + 2 < len(tokens) and tokens[i + 2] != ";":
                name = tokens[i + 1]
                end = skip_to_end(tokens, i + 2, name)
                layers.append(name)
                body = tokens[i + 2:end]
                for j, item in enumerate(body):
                    if item == "TYPE":
                        kinds[name] = body[j + 1]
                    elif item == "DCCURRENTDENSITY":
                        try:
                            limits[name] = float(body[j + 2])
                        except (IndexError, ValueError):
                            faults.append("layer %s has a DCCURRENTDENSITY table, which this check does not read" % name)
                i = end
            elif word.upper() == "VIA" and i + 1 < len(tokens):
                name = tokens[i + 1]
                end = skip_to_end(tokens, i + 2, name)
                rects, _ = read_rects(tokens[:end - 2], i + 2, None)
                vias[name] = rects
                i = end
            elif word == "PROPERTYDEFINITIONS":
                i = skip_to_end(tokens, i + 1, word)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE") and i + 1 < len(tokens):
                i = skip_to_end(tokens, i + 2, tokens[i + 1])
            elif word == "MACRO":
                name = tokens[i + 1]
                end = skip_to_end(tokens, i + 2, name)
                macros[name] = read_macro(tokens[i + 2:end - 2])
                i = end
            else:
                i += 1
    return layers, kinds, limits, vias, macros, faults


def read_macro(tokens):
    size = (0, 0)
    origin = (0, 0)
    pins = {}
    i = 0
    while i < len(tokens):
        word = tokens[i]
        if word == "SIZE":
            size = (round(float(tokens[i + 1]) * 1000), round(float(tokens[i + 3]) * 1000))
        elif word == "ORIGIN":
            origin = (round(float(tokens[i + 1]) * 1000), round(float(tokens[i + 2]) * 1000))
        elif word == "PIN":
            name = tokens[i + 1]
            end = skip_to_end(tokens, i + 2, name)
            shapes = []
            j = i + 2
            while j < end - 2:
                if tokens[j] == "PORT":
                    rects, j = read_rects(tokens, j + 1, "END")
                    shapes.extend(rects)
                j += 1
            pins[name] = shapes
            i = end
            continue
        elif word == "OBS":
            while tokens[i] != "END":
                i += 1
        i += 1
    shifted = {}
    for name, shapes in pins.items():
        shifted[name] = [(layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
                         for layer, (x1, y1, x2, y2) in shapes]
    return size, shifted


# def

def orient(box, size, where, orientation):
    x1, y1, x2, y2 = box
    width, height = size
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orientation])
    (a, b), (c, d) = corners
    return (min(a, c) + where[0], min(b, d) + where[1], max(a, c) + where[0], max(b, d) + where[1])


def def_statements(path, sections):
    """Statements of the named DEF sections, as token lists, until every section is read."""
    wanted = set(sections)
    section = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in wanted:
                    section = words[0]
                elif words[:1] == ["UNITS"]:
                    yield "UNITS", words
                continue
            if line.startswith("END " + section):
                wanted.discard(section)
                section = None
                if not wanted:
                    return
                continue
            pending.extend(TOKEN.findall(line))
            if pending and pending[-1] == ";":
                yield section, pending
                pending = []


def generated_via(words):
    values = {}
    i = 0
    while i < len(words):
        if words[i] == "+":
            values[words[i + 1]] = words[i + 2:]
        i += 1
    if "RECT" in values or "POLYGON" in values:
        rects = []
        for j, word in enumerate(words):
            if word == "RECT":
                x1, y1, x2, y2 = (int(float(v)) for v in (words[j + 3], words[j + 4], words[j + 7], words[j + 8]))
                rects.append((words[j + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        return rects, None
    bottom, cut, top = values["LAYERS"][:3]
    cut_x, cut_y = (int(v) for v in values["CUTSIZE"][:2])
    space_x, space_y = (int(v) for v in values["CUTSPACING"][:2])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in values["ENCLOSURE"][:4])
    rows, columns = (int(v) for v in values.get("ROWCOL", ["1", "1"])[:2])
    origin_x, origin_y = (int(v) for v in values.get("ORIGIN", ["0", "0"])[:2])
    offsets = [int(v) for v in values.get("OFFSET", ["0", "0", "0", "0"])[:4]]
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    cx, cy = origin_x, origin_y
    rects = [
        (bottom, (cx + offsets[0] - half_x - bottom_x, cy + offsets[1] - half_y - bottom_y,
                  cx + offsets[0] + half_x + bottom_x, cy + offsets[1] + half_y + bottom_y)),
        (top, (cx + offsets[2] - half_x - top_x, cy + offsets[3] - half_y - top_y,
               cx + offsets[2] + half_x + top_x, cy + offsets[3] + half_y + top_y)),
        (cut, (cx - half_x, cy - half_y, cx + half_x, cy + half_y)),
    ]
    cuts = rows * columns
    if "PATTERN" in values:
        cuts = None
    return rects, cuts


def read_def(path, nets, macros, lef_vias, kinds):
    """Shapes of the named supply nets: wires, vias, block pins and the pins of the cells on them."""
    scale = 1
    vias = {}
    components = {}
    pins = defaultdict(list)
    routes = {}
    for section, words in def_statements(path, ["VIAS", "COMPONENTS", "PINS", "SPECIALNETS"]):
        if section == "UNITS":
            scale = 1000 / float(words[3])
        elif section == "VIAS" and words[0] == "-":
            vias[words[1]] = generated_via(words)
        elif section == "COMPONENTS" and words[0] == "-":
            for j, word in enumerate(words):
                if word in ("FIXED", "PLACED", "COVER"):
                    components[words[1]] = (words[2], (int(words[j + 2]), int(words[j + 3])), words[j + 5])
                    break
        elif section == "PINS" and words[0] == "-":
            read_block_pin(words, nets, pins)
        elif section == "SPECIALNETS" and words[0] == "-" and words[1] in nets:
            routes[words[1]] = words
    if scale != 1:
        raise Failure("%s is in %g units a micron, and this check reads 1000 only" % (path, 1000 / scale))

    for name, rects in lef_vias.items():
        if name not in vias:
            cut_rects = [r for r in rects if kinds.get(r[0]) == "CUT"]
            vias[name] = (rects, len(cut_rects))
    shapes = {}
    for net in nets:
        if net not in routes:
            raise Failure("the DEF has no special net %s" % net)
        shapes[net] = read_special_net(routes[net], vias, components, macros, pins[net], kinds)
    return shapes


def read_block_pin(words, nets, pins):
    net = words[words.index("NET") + 1] if "NET" in words else None
    if net not in nets:
        return
    layer = box = None
    for j, word in enumerate(words):
        if word == "LAYER":
            layer = words[j + 1]
            k = j + 2
            if words[k] == "MASK":
                k += 2
            x1, y1, x2, y2 = (int(words[k + m]) for m in (1, 2, 5, 6))
            box = (x1, y1, x2, y2)
        elif word in ("FIXED", "PLACED", "COVER") and box is not None:
            x, y = int(words[j + 2]), int(words[j + 3])
            placed = orient(box, (0, 0), (x, y), words[j + 5])
            pins[net].append((layer, placed))
            box = None


def read_special_net(words, vias, components, macros, block_pins, kinds):
    wires = []
    cuts = []
    cells = []
    everything = {}
    named = defaultdict(set)
    i = 2
    while i < len(words) and words[i] == "(":
        named[words[i + 1]].add(words[i + 2])
        i += 4
    for name, (macro, where, orientation) in components.items():
        wanted = named["*"] | named.get(name, set())
        if macro not in macros:
            if named.get(name):
                raise Failure("the LEF has no macro %s for %s" % (macro, name))
            continue
        size, macro_pins = macros[macro]
        outline = orient((0, 0) + size, size, where, orientation)
        for pin in wanted:
            widths = {}
            for layer, box in macro_pins.get(pin, ()):
                wires.append((layer, orient(box, size, where, orientation), "%s/%s" % (name, pin)))
                widths[layer] = min(widths.get(layer, math.inf), narrow(box))
            for layer, width in widths.items():
                cells.append((layer, outline, "%s/%s outline" % (name, pin), width))

    for layer, box in block_pins:
        wires.append((layer, box, "block pin"))

    layer = width = None
    last = None
    while i < len(words):
        word = words[i]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            j = i + 1
            if word == "SHIELD":
                j += 1
            layer, width = words[j], int(words[j + 1])
            last = None
            i = j + 2
            continue
        if word == "RECT" and words[i - 1] == "+":
            x1, y1, x2, y2 = (int(words[i + m]) for m in (3, 4, 7, 8))
            wires.append((words[i + 1], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), "rect"))
            i += 10
            continue
        if word == "(" and layer is not None:
            end = words.index(")", i)
            values = words[i + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if last is not None and width > 0:
                half = width // 2
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if y1 == y2:
                    box = (x1 - extension, y1 - half, x2 + extension, y2 + half)
                else:
                    box = (x1 - half, y1 - extension, x2 + half, y2 + extension)
                wires.append((layer, box, "wire"))
            last = (x, y)
            i = end + 1
            continue
        if word in vias and last is not None:
            rects, count = vias[word]
            repeat = (1, 1, 0, 0)
            if i + 1 < len(words) and words[i + 1] == "DO":
                repeat = tuple(int(words[i + m]) for m in (2, 4, 6, 7))
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    x = last[0] + column * repeat[2]
                    y = last[1] + row * repeat[3]
                    cut_box = None
                    outline = None
                    cut_layer = None
                    for rect_layer, (x1, y1, x2, y2) in rects:
                        box = (x1 + x, y1 + y, x2 + x, y2 + y)
                        if kinds.get(rect_layer) == "CUT":
                            cut_layer = rect_layer
                            cut_box = box if cut_box is None else merge(cut_box, box)
                        else:
                            wires.append((rect_layer, box, "via %s" % word))
                            outline = box if outline is None else merge(outline, box)
                    cuts.append((cut_layer, outline, cut_box, count, word, (x, y)))
            i += 1
            continue
        i += 1
    everything["wires"] = wires
    everything["cuts"] = cuts
    everything["cells"] = cells
    return everything


def merge(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


# lookup

class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, box, item):
        size = BUCKETS.get(layer, BUCKET)
        for gx in range(box[0] // size, box[2] // size + 1):
            for gy in range(box[1] // size, box[3] // size + 1):
                self.cells[(layer, gx, gy)].append(item)

    def find(self, layer, x, y):
        size = BUCKETS.get(layer, BUCKET)
        return [item for item in self.cells.get((layer, x // size, y // size), ())
                if item[0][0] - TOLERANCE <= x <= item[0][2] + TOLERANCE
                and item[0][1] - TOLERANCE <= y <= item[0][3] + TOLERANCE]

    def overlapping(self, layer, a, b):
        low_x, high_x = sorted((a[0], b[0]))
        low_y, high_y = sorted((a[1], b[1]))
        return [item for item in self.along(layer, a, b)
                if item[0][0] - TOLERANCE <= high_x and low_x <= item[0][2] + TOLERANCE
                and item[0][1] - TOLERANCE <= high_y and low_y <= item[0][3] + TOLERANCE]

    def along(self, layer, a, b):
        size = BUCKETS.get(layer, BUCKET)
        found = set()
        for gx in range(min(a[0], b[0]) // size, max(a[0], b[0]) // size + 1):
            for gy in range(min(a[1], b[1]) // size, max(a[1], b[1]) // size + 1):
                found.update(self.cells.get((layer, gx, gy), ()))
        return found


def narrow(box):
    return min(box[2] - box[0], box[3] - box[1])


def cross_section(grid, layer, a, b):
    """Narrowest cross-section of the merged shapes along a straight segment, in nanometres."""
    axis = 1 if a[0] == b[0] else 0
    across = 1 - axis
    line = a[across]
    start, end = sorted((a[axis], b[axis]))
    boxes = [item for item in grid.along(layer, a, b)
             if item[0][across] - TOLERANCE <= line <= item[0][across + 2] + TOLERANCE
             and item[0][axis] - TOLERANCE <= end and item[0][axis + 2] + TOLERANCE >= start]
    if not boxes:
        return None, None
    points = sorted({start, end} | {edge for item in boxes for edge in (item[0][axis], item[0][axis + 2])
                                    if start < edge < end})
    best = None
    for low, high in zip(points, points[1:]):
        middle = (low + high) / 2
        active = [item for item in boxes if item[0][axis] - TOLERANCE <= middle <= item[0][axis + 2] + TOLERANCE]
        if not active:
            return None, None
        width = max(item[0][across + 2] for item in active) - min(item[0][across] for item in active)
        if best is None or width < best[0]:
            best = (width, min(active, key=lambda item: item[0][across + 2] - item[0][across])[1])
    return best


def widest(items):
    return max(items, key=lambda item: item[2])


def segment_width(grid, outlines, layer, a, b):
    """Width in nanometres: the cross-section of a straight segment, else the narrower end of a slanted one."""
    if a != b and (a[0] == b[0] or a[1] == b[1]):
        width, source = cross_section(grid, layer, a, b)
        if width is not None:
            return width, source
    for shapes in (grid, outlines):
        at_a = shapes.find(layer, *a)
        at_b = shapes.find(layer, *b) if b != a else at_a
        if at_a and at_b:
            both = [item for item in at_a if item in at_b]
            if both:
                best = widest(both)
            else:
                best = min(widest(at_a), widest(at_b), key=lambda item: item[2])
            return best[2], best[1]
    return None, None


def distance(box, x, y):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


# check

def check_net(job):
    path, net = job
    shapes, layers, kinds, limits, scale = SHARED[net]
    faults = []
    worst = {}
    counts = defaultdict(int)
    grid = Grid()
    outlines = Grid()
    for layer, box, source in shapes["wires"]:
        grid.add(layer, box, (box, source, narrow(box)))

    # the analysis puts some nodes of a cell's pin beside its rectangles, so those fall back on the
    # outline of the cell with the width of the pin's narrowest rectangle
    for layer, box, source, width in shapes["cells"]:
        outlines.add(layer, box, (box, source, width))
    cut_grid = Grid()
    for index, (cut_layer, outline, cut_box, count, name, where) in enumerate(shapes["cuts"]):
        if outline is not None:
            cut_grid.add(cut_layer, outline, (outline, index))
    cut_between = {}
    for k, name in enumerate(layers):
        if kinds.get(name) == "CUT" and 0 < k < len(layers) - 1:
            cut_between[(layers[k - 1], layers[k + 1])] = name
            cut_between[(layers[k + 1], layers[k - 1])] = name
    via_current = defaultdict(float)
    via_rows = defaultdict(int)
    unmatched = defaultdict(int)

    def fault(kind, text):
        counts[kind] += 1
        if counts[kind] <= 5:
            faults.append(text)

    try:
        handle = open(path, newline="")
    except OSError as error:
        return net, ["cannot read %s: %s" % (path, error.strerror)], {}, {}
    with handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        if header != HEADER:
            return net, ["%s: header is %s, expected %s" % (path, ",".join(header), ",".join(HEADER))], {}, {}
        for number, row in enumerate(reader, 2):
            try:
                first, second = row[0], row[3]
                a = (round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                b = (round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                current = abs(float(row[6])) * 1e3 * scale
                if len(row) != 7 or not math.isfinite(current):
                    raise ValueError
            except (IndexError, ValueError):
                fault("unparsed", "%s:%d: cannot read the row %r" % (path, number, ",".join(row)))
                continue
            counts["rows"] += 1
            where = "%s %.3f,%.3f" % (first, a[0] / 1000, a[1] / 1000)
            if first == second:
                if first not in limits:
                    if current > 0:
                        fault("limitless", "%s:%d: %s carries %.4g mA and has no DC limit in the LEF" % (
                            path, number, first, current))
                    continue
                width, source = segment_width(grid, outlines, first, a, b)
                if width is None:
                    fault("widthless", "%s:%d: no %s shape of %s covers the segment %.3f,%.3f to %.3f,%.3f" % (
                        path, number, first, net, a[0] / 1000, a[1] / 1000, b[0] / 1000, b[1] / 1000))
                    continue
                if source.endswith(" outline"):
                    counts["on cell outlines"] += 1
                density = current / (width / 1000) if width > 0 else math.inf
                share = density / limits[first]
                if share > worst.get(first, (-1.0,))[0]:
                    worst[first] = (share, density, current, "%.3f um" % (width / 1000),
                                    "%s to %.3f,%.3f (%s)" % (where, b[0] / 1000, b[1] / 1000, source))
                continue

            cut_layer = cut_between.get((first, second))
            if cut_layer is None:
                fault("unparsed", "%s:%d: %s and %s are not adjacent metals" % (path, number, first, second))
                continue
            candidates = {item[1] for item in cut_grid.overlapping(cut_layer, a, b)}
            if not candidates:
                # A grid via aligned to the routing tracks can stand up to a
                # track off the node that the drop analysis gives it.
                low = (min(a[0], b[0]) - VIA_REACH, min(a[1], b[1]) - VIA_REACH)
                high = (max(a[0], b[0]) + VIA_REACH, max(a[1], b[1]) + VIA_REACH)
                candidates = {item[1] for item in cut_grid.overlapping(cut_layer, low, high)}
                if candidates:
                    counts["vias off their node"] += 1
            if not candidates:
                if any("/" in item[1] for item in grid.find(first, *a) + outlines.find(first, *a)) and \
                        any("/" in item[1] for item in grid.find(second, *b) + outlines.find(second, *b)):
                    unmatched[cut_layer] += 1
                    continue
                fault("widthless", "%s:%d: no %s via of %s at %.3f,%.3f to %.3f,%.3f" % (
                    path, number, cut_layer, net, a[0] / 1000, a[1] / 1000, b[0] / 1000, b[1] / 1000))
                continue
            middle = ((a[0] + b[0]) / 2, (a[1] + b[1]) / 2)
            index = min(candidates, key=lambda k: distance(shapes["cuts"][k][2] or shapes["cuts"][k][1], *middle))
            via_current[index] += current
            via_rows[index] += 1

    for index, current in via_current.items():
        cut_layer, outline, cut_box, count, name, where = shapes["cuts"][index]
        if cut_layer not in limits:
            if current > 0:
                fault("limitless", "%s carries %.4g mA in the via at %.3f,%.3f and has no DC limit in the LEF" % (
                    cut_layer, current, where[0] / 1000, where[1] / 1000))
            continue
        if not count:
            fault("widthless", "the via %s at %.3f,%.3f has no cut count" % (name, where[0] / 1000, where[1] / 1000))
            continue

        # the kit states its cut limits per cut, not per square micron as LEF defines the keyword
        density = current / count
        share = density / limits[cut_layer]
        counts["vias"] += 1
        if share > worst.get(cut_layer, (-1.0,))[0]:
            worst[cut_layer] = (share, density, current, "%d cuts" % count, "%s %.3f,%.3f (%s, %d rows)" % (
                cut_layer, where[0] / 1000, where[1] / 1000, name, via_rows[index]))

    for kind in ("unparsed", "widthless", "limitless"):
        if counts[kind] > 5:
            faults.append("%s: %d more rows like the above" % (path, counts[kind] - 5))
    counts.update({"pin connections on " + layer: number for layer, number in unmatched.items()})
    return net, faults, worst, dict(counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", nargs="?", default="build/signoff/cuanza/ir", help="folder of NET.current.csv files")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, then the cell, pad and macro LEFs (repeat)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the supply nets")
    parser.add_argument("--scale", type=float, default=SCALE, help="factor from the analysed to the peak current")
    parser.add_argument("--share", type=float, default=SHARE, help="largest share of the DC limit")
    parser.add_argument("--jobs", type=int, default=4, help="nets checked at once")
    args = parser.parse_args()

    try:
        for path in args.lef + [args.def_file]:
            if not os.path.isfile(path):
                raise Failure("no file %s" % path)
        if not os.path.isdir(args.ir_dir):
            raise Failure("no folder %s" % args.ir_dir)
        files = sorted(glob.glob(os.path.join(args.ir_dir, "*.current.csv")))
        if not files:
            raise Failure("no NET.current.csv in %s" % args.ir_dir)
        layers, kinds, limits, lef_vias, macros, faults = read_lef(args.lef)
        if not limits:
            raise Failure("no DCCURRENTDENSITY in %s" % ", ".join(args.lef))
        nets = [os.path.basename(path)[:-len(".current.csv")] for path in files]
        shapes = read_def(args.def_file, nets, macros, lef_vias, kinds)
    except Failure as error:
        print("FAIL " + str(error))
        print("current density check failed: it could not run")
        return 1

    for net in nets:
        SHARED[net] = (shapes[net], layers, kinds, limits, args.scale)
    jobs = list(zip(files, nets))
    if args.jobs > 1 and len(jobs) > 1:
        with multiprocessing.get_context("fork").Pool(min(args.jobs, len(jobs))) as pool:
            results = pool.map(check_net, jobs)
    else:
        results = [check_net(job) for job in jobs]

    print("current scaled by %.2f, limit %.0f%% of the LEF's DC limit (mA/um of width, mA per cut)" % (
        args.scale, 100 * args.share))
    print("%-6s %-10s %8s %10s %8s %10s %10s  %s" % ("net", "layer", "limit", "worst", "share", "mA", "size",
                                                   "location"))
    overall = None
    for net, net_faults, worst, counts in results:
        faults.extend(net_faults)
        for layer in sorted(worst, key=layers.index):
            share, density, current, size, where = worst[layer]
            print("%-6s %-10s %8g %10.4g %7.1f%% %10.4f %10s  %s" % (
                net, layer, limits[layer], density, 100 * share, current, size, where))
            if share > args.share:
                faults.append("%s %s at %s: %.4g, %.1f%% of its DC limit" % (net, layer, where, density, 100 * share))
            if overall is None or share > overall[0]:
                overall = (share, net, layer, where)
        details = ", ".join("%s %d" % (key, value) for key, value in sorted(counts.items())
                            if key in ("rows", "vias", "on cell outlines", "vias off their node") or key.startswith("pin"))
        print("%s: %s" % (net, details))
    if overall:
        print("worst share %.1f%% on %s %s at %s" % (100 * overall[0], overall[1], overall[2], overall[3]))
    for fault in faults:
        print("FAIL " + fault)
    print("current density check %s: %d fault(s)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
