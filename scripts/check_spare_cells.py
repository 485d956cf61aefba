#!/usr/bin/env python3
"""Measure the reach of the spare-cell clusters in a placed or final DEF, and check their ties and scan exclusion."""
import argparse
import math
import re
import sys

LIMIT = 250.0
CONTENTS = {"nand2": 2, "nor2": 2, "inv": 2, "mux2": 1, "flop": 2}
KIND = [
    ("nand2", r"sg13g2_nand2_"),
    ("nor2", r"sg13g2_nor2_"),
    ("inv", r"sg13g2_inv_"),
    ("mux2", r"sg13g2_mux2_"),
    ("flop", r"sg13g2_s?dfrbp"),
]
NOT_MEASURED = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
SWAPPED = {"N": False, "S": False, "FN": False, "FS": False, "W": True, "E": True, "FW": True, "FE": True}


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return masters


def read_def(path):
    """Components and the pins of each signal net; routing is skipped."""
    dbu = 1000
    components = {}
    nets = {}
    section = None
    item = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    dbu = int(match.group(1))
                elif re.match(r"(COMPONENTS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if stripped.startswith("- "):
                item = [stripped]
                collecting = True
            elif item is not None and collecting:
                item.append(stripped)
            if item is None:
                continue
            if section == "NETS" and collecting and re.search(r"(^|\s)\+\s", stripped):
                collecting = False
            if not stripped.endswith(";"):
                continue
            statement = " ".join(item)
            item = None
            if section == "COMPONENTS":
                words = statement.split()
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                components[words[1]] = {
                    "master": words[2],
                    "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
                    "orient": placed.group(3) if placed else "N",
                }
            else:
                connections = re.split(r"(?:^|\s)\+\s", statement)[0]
                pins = re.findall(r"\( (\S+) (\S+) \)", connections)
                nets[statement.split()[1]] = [pin for pin in pins if pin[0] != "PIN"]
    return dbu, components, nets


def centre(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if SWAPPED.get(component["orient"], False):
        width, height = height, width
    x, y = component["location"]
    return (x / dbu + width / 2, y / dbu + height / 2)


def kind_of(master):
    for kind, pattern in KIND:
        if re.match(pattern, master):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest distance to a cluster, um")
    parser.add_argument("--used", action="store_true",
                        help="spares wired by a change are listed, and the reach is that of the clusters left whole")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    dbu, components, nets = read_def(args.def_file)
    faults = []
    for name, component in components.items():
        if component["master"] not in masters:
            faults.append("component %s has no LEF master %s" % (name, component["master"]))
    if faults:
        for fault in faults[:10]:
            print("FAIL " + fault)
        print("spare-cell check failed: %d fault(s)" % len(faults))
        return 1

    # pins and drivers
    net_of = {}
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            master = masters[components[instance]["master"]] if instance in components else None
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers.setdefault(net, []).append((instance, pin))

    def is_tie(instance):
        pins = masters[components[instance]["master"]]["pins"].values()
        signals = [p for p in pins if p["use"] not in ("POWER", "GROUND")]
        return bool(signals) and all(p["direction"] == "OUTPUT" for p in signals)

    def tied(instance, pin):
        net = net_of.get((instance, pin))
        if net is None:
            return False, "has no signal net"
        sources = drivers.get(net, [])
        if len(sources) == 1 and is_tie(sources[0][0]):
            return True, ""
        return False, "is on net %s, driven by %s" % (net, ", ".join("%s/%s" % s for s in sources) or "nothing")

    # clusters
    clusters = {}
    for name, component in components.items():
        match = re.match(r"(spare_\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    if not clusters:
        faults.append("the design has no spare-cell clusters (instances named spare_N_*)")
    centres = {}
    for cluster, members in sorted(clusters.items()):
        placed = [components[m] for m in members if components[m]["location"]]
        if len(placed) != len(members):
            faults.append("cluster %s has unplaced cells" % cluster)
            continue
        points = [centre(c, masters, dbu) for c in placed]
        centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        count = {}
        for member in members:
            kind = kind_of(components[member]["master"])
            count[kind] = count.get(kind, 0) + 1
        missing = ["%d %s" % (n - count.get(k, 0), k) for k, n in CONTENTS.items() if count.get(k, 0) < n]
        if missing:
            faults.append("cluster %s lacks %s" % (cluster, ", ".join(missing)))

    # ties and scan
    untied = []
    chained = []
    used = {}
    for cluster, members in sorted(clusters.items()):
        for member in members:
            if args.used and kind_of(components[member]["master"]) != "tie":
                master = masters[components[member]["master"]]
                wired = ["%s=%s" % (pin, net_of.get((member, pin)))
                         for pin, shape in sorted(master["pins"].items())
                         if shape["use"] not in ("POWER", "GROUND") and shape["direction"] == "INPUT"
                         and not tied(member, pin)[0]]
                if wired:
                    used.setdefault(cluster, []).append("%s %s" % (member, " ".join(wired)))
                    for pin in ("SCD", "SCE"):
                        if pin in master["pins"] and not tied(member, pin)[0]:
                            chained.append("spare flop %s is in a scan chain: %s" % (member, pin))
                    continue
            master = masters[components[member]["master"]]
            for pin, shape in sorted(master["pins"].items()):
                if shape["use"] in ("POWER", "GROUND") or shape["direction"] != "INPUT":
                    continue
                good, why = tied(member, pin)
                if good:
                    continue
                if pin in ("SCD", "SCE"):
                    chained.append("spare flop %s is in a scan chain: %s %s" % (member, pin, why))
                else:
                    untied.append("spare input %s/%s %s" % (member, pin, why))
            if kind_of(components[member]["master"]) != "flop":
                continue
            for pin, shape in master["pins"].items():
                net = net_of.get((member, pin))
                if shape["direction"] != "OUTPUT" or net is None:
                    continue
                for load, load_pin in nets[net]:
                    if load_pin == "SCD" or load.startswith(("scan_lockup", "scan_out_gate")):
                        chained.append("spare flop %s is in a scan chain: %s drives %s/%s" % (member, pin, load, load_pin))
    faults += chained + untied
    all_centres = dict(centres)
    for cluster in used:
        centres.pop(cluster, None)

    # distance
    measured = 0
    worst = (0.0, None, None)
    over = []
    for name, component in components.items():
        master = masters[component["master"]]
        if (not master["class"].startswith("CORE") or master["class"] in NOT_MEASURED
                or name.startswith("spare_") or re.match(r"sg13g2_(fill|decap)", component["master"])):
            continue
        if component["location"] is None:
            faults.append("standard cell %s is not placed" % name)
            continue
        measured += 1
        x, y = centre(component, masters, dbu)
        distance, nearest = min(((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items()),
                                default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, nearest)
        if distance > args.limit:
            over.append((distance, name, nearest))
    if over and args.used:
        print("standard cells over %.0f um from the clusters left whole: %d" % (args.limit, len(over)))

        # where they lie, by the nearest cluster of all and by unit
        served = {}
        units = {}
        for distance, name, _ in over:
            x, y = centre(components[name], masters, dbu)
            nearest = min(all_centres, key=lambda c: math.hypot(x - all_centres[c][0], y - all_centres[c][1]))
            served[nearest] = served.get(nearest, 0) + 1
            unit = re.match(r"u_core\.(u_\w+)", name)
            unit = unit.group(1) if unit else "unnamed repair and clock cells"
            units[unit] = units.get(unit, 0) + 1
        for cluster, count in sorted(served.items(), key=lambda item: -item[1]):
            print("  %d of them lie nearest cluster %s (%s), at (%.0f, %.0f) um" % (
                count, cluster, "used" if cluster in used else "whole", all_centres[cluster][0], all_centres[cluster][1]))
        for unit, count in sorted(units.items(), key=lambda item: -item[1]):
            print("  %d of them belong to %s" % (count, unit))
    elif over:
        over.sort(reverse=True)
        faults.append("%d standard cells lie over %.0f um from every cluster, such as %s" % (
            len(over), args.limit, ", ".join("%s (%.1f um)" % (n, d) for d, n, _ in over[:3])))

    if args.used:
        print("spares used: %d cells in %d clusters" % (sum(len(cells) for cells in used.values()), len(used)))
        for cluster, cells in sorted(used.items()):
            for cell in cells:
                print("  used %s" % cell)
        taken = {cell.split()[0] for cells in used.values() for cell in cells}
        for cluster in sorted(used):
            left = sorted(m for m in clusters[cluster] if m not in taken and "_tie_" not in m)
            print("  left in %s: %d cells, %s" % (cluster, len(left), " ".join(left)))
        print("clusters left whole: %d" % len(centres))
    print("clusters: %d, standard cells measured: %d" % (len(clusters), measured))
    print("worst distance: %.1f um, from %s to %s (limit %.0f um)" % (worst[0], worst[1], worst[2], args.limit))
    print("spare inputs not tied: %d, spare flops in a scan chain: %d" % (len(untied), len({f.split()[2] for f in chained})))
    for fault in faults:
        print("FAIL " + fault)
    print("spare-cell check %s: %d fault(s)" % ("failed" if faults else "passed", len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
