"""Find the nets of a gate netlist that carry given functions of a few registers and ports."""

import argparse
import json
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                cell = match.group(1)
                cells[cell] = {"outputs": {}, "inputs": [], "sequential": False}
                cell_depth = depth
            match = re.match(r"pin\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match and cell:
                pin = match.group(1)
                pin_depth = depth
            if cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                cells[cell]["sequential"] = True
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and cell and pin:
                if match.group(1) == "input":
                    cells[cell]["inputs"].append(pin)
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
            if match and cell and pin:
                cells[cell]["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1\b", "ALL", text)
    text = re.sub(r"\b0\b", "NONE", text)
    text = re.sub(r"\)\s+\(", ")&(", text)
    text = re.sub(r"(\w)\s+(\w|\(|~)", r"\1&\2", text)
    return text


NAME = r"(\\\S+|[\w.$\[\]]+)"


def read_netlist(path):
    instances = {}
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*([\w$]+)\s+" + NAME + r"\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + NAME + r"?\s*\)", pins):
            if net:
                connections[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, connections)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("plan", help="JSON: variables and the functions to find")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", help="write the nets found as a Tcl dict")
    parser.add_argument("--depth", type=int, default=16)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances = read_netlist(args.netlist)
    plan = json.load(open(args.plan))

    drivers = {}
    loads = defaultdict(list)
    for name, (master, connections) in instances.items():
        cell = cells.get(master)
        for pin, net in connections.items():
            if cell and pin in cell["outputs"]:
                drivers[net] = (name, pin)
            elif cell and pin in cell["inputs"]:
                loads[net].append((name, pin))

    # variables: the Q net of a register, or the net on a given pin
    variables = {}
    faults = []
    for var, where in plan["variables"].items():
        if "register" in where:
            prefix = where["register"] + "$"
            found = [name for name in instances if name.startswith(prefix)]
            if len(found) != 1:
                faults.append("register %s matches %d instances" % (where["register"], len(found)))
                continue
            net = instances[found[0]][1].get("Q")
        else:
            instance, pin = where["pin"].split("/")
            net = instances.get(instance, (None, {}))[1].get(pin)
        if not net:
            faults.append("variable %s has no net" % var)
            continue
        variables[var] = net
    if faults:
        for fault in faults:
            print("eco nets: " + fault)
        sys.exit(1)

    names = list(variables)
    width = 1 << len(names)
    full = (1 << width) - 1
    patterns = {}
    for index, var in enumerate(names):
        value = 0
        for row in range(width):
            if row >> index & 1:
                value |= 1 << row
        patterns[variables[var]] = value

    # truth tables of the nets in the support's fan-out cone
    tables = dict(patterns)
    depths = {net: 0 for net in patterns}
    frontier = set(patterns)
    for level in range(1, args.depth + 1):
        reached = set()
        for net in frontier:
            for name, pin in loads[net]:
                master, connections = instances[name]
                cell = cells[master]
                if cell["sequential"]:
                    continue
                for output, function in cell["outputs"].items():
                    out_net = connections.get(output)
                    if not out_net or out_net in tables:
                        continue
                    values = {}
                    for input_pin in cell["inputs"]:
                        in_net = connections.get(input_pin)
                        if in_net not in tables:
                            values = None
                            break
                        values[input_pin] = tables[in_net]
                    if values is None:
                        continue
                    values["ALL"] = full
                    values["NONE"] = 0
                    tables[out_net] = eval(python_expression(function), {}, values) & full
                    depths[out_net] = level
                    reached.add(out_net)
        frontier = reached

    environment = {var: patterns[variables[var]] for var in names}
    environment["ALL"] = full
    results = {}
    for target, expression in plan["functions"].items():
        value = eval(expression.replace("!", "~"), {}, environment) & full
        found = []
        for net, table in tables.items():
            if table == value:
                found.append((depths[net], net, 1))
            elif table == full ^ value:
                found.append((depths[net], net, 0))
        found.sort()
        results[target] = found
        print("%-12s %-40s %s" % (target, expression, ", ".join("%s%s/%d" % ("" if polarity else "~", net, depth)
                                                              for depth, net, polarity in found) or "none"))
    for var in names:
        print("%-12s %s" % (var, variables[var]))

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# written by scripts/eco_nets.py from %s\n" % args.netlist)
            for var in names:
                out.write("dict set eco_variables %s {%s}\n" % (var, variables[var]))
            for target, found in results.items():
                out.write("dict set eco_functions %s {%s}\n" % (
                    target, " ".join("{%s %d %d}" % (net, polarity, depth) for depth, net, polarity in found)))


if __name__ == "__main__":
    main()
