#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan of the plan."""
import argparse
import os
import re
import shlex
import sys

SUPPLY_MASTERS = {
    "VDD": "sg13g2_IOPadVdd",
    "VSS": "sg13g2_IOPadVss",
    "IOVDD": "sg13g2_IOPadIOVdd",
    "IOVSS": "sg13g2_IOPadIOVss",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KEEPOUT_LAYERS = SIGNAL_LAYERS + ["Via1", "Via2", "Via3", "Via4"]
BANK_ORIENT = {0: "N", 1: "N", 2: "N", 3: "N", 4: "FS", 5: "FS", 6: "FS", 7: "FS"}
BUFFER_ORIENT = {0: "N", 1: "FS"}
SPARE = re.compile(r"spare_\d+_")
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        # a grade's settings include the base's, here by its file name
        include = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if include:
            settings.update(read_settings(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text).group(1))]
    design["die"] = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)), int(match.group(3)),
                               int(match.group(4)), int(match.group(6))))
    design["components"] = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if placed:
            location = (int(placed.group(2)), int(placed.group(3)))
            orient = placed.group(4)
        else:
            location, orient = None, None
        design["components"].append({"name": words[1], "master": words[2], "location": location, "orient": orient})
    design["pins"] = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        net = re.search(r"\+ NET (\S+)", item)
        design["pins"][name] = {
            "net": net.group(1) if net else name,
            "location": (int(placed.group(2)), int(placed.group(3))) if placed else None,
        }
    design["blockages"] = []
    for item in statements(text, "BLOCKAGES"):
        layer = re.search(r"LAYER (\S+)", item)
        for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            box = tuple(int(v) for v in rect)
            design["blockages"].append((layer.group(1) if layer else "PLACEMENT", box))
    design["nets"] = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = {
            "pins": re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]),
            "wires": wire_boxes(item),
        }
    design["special_wires"] = []
    for item in statements(text, "SPECIALNETS"):
        design["special_wires"] += wire_boxes(item)
        name = item.split()[1]
        if name not in design["nets"]:
            design["nets"][name] = {"pins": re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0]), "wires": []}
    return design


def wire_boxes(item):
    boxes = []
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+)?[^(]*((?:\( [-\d* ]+\)\s*(?:\w+\s*)?)+)", item):
        coords = []
        for point in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", points):
            x = coords[-1][0] if point[0] == "*" else int(point[0])
            y = coords[-1][1] if point[1] == "*" else int(point[1])
            coords.append((x, y))
        half = int(width or 0) // 2
        for (x1, y1), (x2, y2) in zip(coords, coords[1:] or coords):
            boxes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return boxes


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if DEF_ORIENT.get(component["orient"], "R0") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def side_of(point, die):
    distances = {
        "WEST": point[0] - die[0],
        "EAST": die[2] - point[0],
        "SOUTH": point[1] - die[1],
        "NORTH": die[3] - point[1],
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed utilization error, in points")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    faults = []

    # die, core and keep-out
    die = design["die"]
    core = (min(r[1] for r in design["rows"]), min(r[2] for r in design["rows"]),
            max(r[1] + r[3] * r[4] for r in design["rows"]),
            max(r[2] + masters_site_height(design, masters, r) for r in design["rows"]))
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    keepout_side = float(settings["MONITOR_KEEPOUT"]) * dbu
    keepout = (core[2] - keepout_side, core[3] - keepout_side, core[2], core[3])
    aspect = core_width / core_height
    if not 0.95 <= aspect <= 1.05:
        faults.append("core of %.1f x %.1f um is not near square (aspect ratio %.3f)" % (core_width, core_height, aspect))
    margin = sum(float(settings[name]) for name in ("IO_SEALRING_OFFSET", "IO_BONDPAD_SIZE", "IO_LENGTH", "CORE_RING_BAND"))
    if abs(die_width - core_width - 2 * margin) > 5 or abs(die_height - core_height - 2 * margin) > 5:
        faults.append("die of %.1f x %.1f um is not the core plus 2 x %.0f um" % (die_width, die_height, margin))

    blocked = {layer for layer, box in design["blockages"] if contains(box, keepout)}
    for layer in ["PLACEMENT"] + KEEPOUT_LAYERS:
        if layer not in blocked:
            faults.append("keep-out %s is not blocked on %s" % (microns(keepout, dbu), layer))

    # utilization
    cell_area = macro_area = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            faults.append("component %s has no LEF master %s" % (component["name"], component["master"]))
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"].startswith("CORE") and master["class"] != "CORE SPACER":
            cell_area += area
    free_area = core_width * core_height - (keepout_side / dbu) ** 2
    utilization = 100.0 * (cell_area + macro_area) / free_area
    target = float(settings["PLANNED_UTILIZATION"])
    if abs(utilization - target) > args.tolerance:
        faults.append("utilization %.1f%% is not within %.1f points of %.0f%%" % (utilization, args.tolerance, target))

    # cells and wires in the keep-out
    for component in design["components"]:
        master = masters.get(component["master"])
        if master and component["location"] and not master["class"].startswith(("PAD", "COVER")):
            if overlap(component_box(component, masters, dbu), keepout):
                faults.append("%s lies in the keep-out" % component["name"])
    for name, net in design["nets"].items():
        for layer, box in net["wires"]:
            if layer in SIGNAL_LAYERS and overlap(box, keepout):
                faults.append("net %s is routed on %s in the keep-out" % (name, layer))
                break
    for layer, box in design["special_wires"]:
        if layer in SIGNAL_LAYERS and overlap(box, keepout):
            faults.append("a supply wire on %s enters the keep-out at %s" % (layer, microns(box, dbu)))
            break

    # pads and pins on their sides, in order
    for side in ("WEST", "EAST", "SOUTH", "NORTH"):
        entries = shlex.split(settings.get("IO_%s_PINS" % side, ""))
        along = 1 if side in ("WEST", "EAST") else 0
        positions = []
        for entry in entries:
            if entry in SUPPLY_MASTERS:
                continue
            pin = design["pins"].get(entry)
            if pin is None or pin["location"] is None:
                faults.append("port %s is missing or not placed" % entry)
                continue
            if side_of(pin["location"], die) != side:
                faults.append("port %s is on the %s side, planned %s" % (entry, side_of(pin["location"], die), side))
            positions.append((entry, pin["location"][along]))
        for (first, a), (second, b) in zip(positions, positions[1:]):
            if b <= a:
                faults.append("ports %s and %s on the %s side are out of order" % (first, second, side))
        for kind, master in SUPPLY_MASTERS.items():
            planned = entries.count(kind)
            placed = [c for c in design["components"] if c["master"] == master and c["location"]
                      and side_of(center(component_box(c, masters, dbu)), die) == side]
            if len(placed) != planned:
                faults.append("%d %s pads on the %s side, planned %d" % (len(placed), kind, side, planned))
    pads = [c for c in design["components"] if c["master"].startswith("sg13g2_IOPad")]
    if len(pads) != 78:
        faults.append("%d pads, planned 78" % len(pads))
    for pad in pads:
        box = component_box(pad, masters, dbu)
        if side_of(center(box), die) == "NORTH" and box[2] > keepout[0]:
            faults.append("north pad %s reaches east of the keep-out's west edge" % pad["name"])

    # macros
    for component in design["components"]:
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        orient = DEF_ORIENT.get(component["orient"], component["orient"])
        if orient not in ("R0", "MX"):
            faults.append("macro %s is placed %s, not R0 or MX" % (component["name"], orient))
            continue
        bank = re.search(r"u_bank\D*(\d+)", component["name"])
        buffer = re.search(r"u_buffer\D*(\d+)", component["name"])
        planned = None
        if bank:
            planned = BANK_ORIENT.get(int(bank.group(1)))
        elif buffer:
            planned = BUFFER_ORIENT.get(int(buffer.group(1)))
        if planned and component["orient"] != planned:
            faults.append("macro %s is placed %s, planned %s" % (component["name"], orient, DEF_ORIENT[planned]))

    # scan chains
    chains = shlex.split(settings.get("SCAN_CHAINS", "").replace("{", '"').replace("}", '"'))
    if chains:
        lengths, chain_faults = trace_chains(design, [chain.split() for chain in chains])
        faults += chain_faults
        if lengths and max(lengths) - min(lengths) > max(10, 0.01 * max(lengths)):
            faults.append("scan chains of %s flops are not of equal length" % "/".join(map(str, lengths)))

    # routing layers
    layers = SIGNAL_LAYERS
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    if low not in layers or high not in layers or layers.index(low) > layers.index(high):
        faults.append("signal routing layers %s to %s are not within Metal1 to Metal5" % (low, high))
    for name, net in design["nets"].items():
        upper = {layer for layer, box in net["wires"] if layer.startswith("Top")}
        if upper:
            faults.append("net %s is routed on %s" % (name, " ".join(sorted(upper))))

    print("die %.2f x %.2f um, core %.2f x %.2f um, aspect ratio %.3f" % (die_width, die_height, core_width, core_height, aspect))
    print("cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2, utilization %.1f%%"
          % (cell_area, macro_area, free_area, utilization))
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan check %s: %d fault(s)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


def trace_chains(design, chains):
    masters = {c["name"]: c["master"] for c in design["components"]}
    pin_net = {}
    loads = {}
    for name, net in design["nets"].items():
        for instance, pin in net["pins"]:
            pin_net[(instance, pin)] = name
            loads.setdefault(name, []).append((instance, pin))

    def pad_pin(port, pin):
        for instance, name in loads.get(design["pins"].get(port, {}).get("net", port), []):
            if masters.get(instance, "").startswith("sg13g2_IOPad"):
                return instance, pin
        return None

    def next_element(net, end):
        found = []
        queue, seen = [net], {net}
        while queue:
            for instance, pin in loads.get(queue.pop(), []):
                master = masters.get(instance, "")
                if (instance, pin) == end:
                    found.append(("end", instance))
                elif master.startswith("sg13g2_sdfrb") and pin == "SCD":
                    found.append(("flop", instance))
                elif master.startswith("sg13g2_dllrq") and instance.startswith("scan_lockup") and pin == "D":
                    found.append(("lockup", instance))
                elif (re.match(r"sg13g2_(buf|dlygate|inv)", master) or instance.startswith("scan_out_gate")) and pin == "A":
                    output = pin_net.get((instance, "X")) or pin_net.get((instance, "Y"))
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    faults, lengths, members = [], [], set()
    for scan_in, scan_out in chains:
        start, end = pad_pin(scan_in, "p2c"), pad_pin(scan_out, "c2p")
        if not start or not end:
            faults.append("scan chain %s to %s has no pads" % (scan_in, scan_out))
            continue
        net, flops, last = pin_net.get(start), 0, None
        while True:
            found = next_element(net, end) if net else []
            if len(found) != 1:
                faults.append("scan chain from %s breaks after %s: %d successors" % (scan_in, last or scan_in, len(found)))
                break
            kind, instance = found[0]
            if kind == "end":
                break
            if kind == "flop":
                flops += 1
                members.add(instance)
            if flops > len(masters):
                faults.append("scan chain from %s loops" % scan_in)
                break
            last = instance
            net = pin_net.get((instance, "Q"))
        if last and re.search(r"sync.*first", last):
            faults.append("scan chain from %s ends on %s, the first stage of a synchronizer" % (scan_in, last))
        lengths.append(flops)

    # spare flops stay out of scan, and the spare-cell check judges them
    flops = {name for name, master in masters.items() if master.startswith("sg13g2_sdfrb") and not SPARE.match(name)}
    if flops - members:
        faults.append("%d scan flops are in no chain, such as %s" % (len(flops - members), sorted(flops - members)[0]))
    unswapped = [name for name, master in masters.items() if re.match(r"sg13g2_dfrb", master) and not SPARE.match(name)]
    if unswapped:
        faults.append("%d flops have no scan input, such as %s" % (len(unswapped), unswapped[0]))
    print("scan chains: %s flops" % "/".join(map(str, lengths)))
    return lengths, faults


def masters_site_height(design, masters, row):
    size = masters.get(row[0], {}).get("size")
    return round(size[1] * design["dbu"]) if size else 0


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def center(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def microns(box, dbu):
    return "(%.1f %.1f) (%.1f %.1f)" % tuple(v / dbu for v in box)


if __name__ == "__main__":
    sys.exit(main())
