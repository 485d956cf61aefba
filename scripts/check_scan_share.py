#!/usr/bin/env python3
"""Count the flops on the scan chains of a netlist and judge those left off against the table of reasons."""
import argparse
import csv
import fnmatch
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INVERTER = re.compile(r"^sg13g2_inv")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


def output_pins(paths):
    outputs = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def net_name(text):
    return re.sub(r"\s+", "", text).lstrip("\\")


def read_netlist(path, outputs):
    cells = {}
    for master, name, body in INSTANCE.findall(Path(path).read_text()):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    driver, loads = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, driver, loads


def pad_of(cells, port):
    for name, (master, pins) in cells.items():
        if pins.get("pad") == port and master.startswith("sg13g2_IOPad"):
            return name
    return None


def tree(cells, loads, root):
    # nets that a pad drives through buffers and inverters, with their polarity
    inverted = {root: False}
    queue = [root]
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            output = pins.get("X") or pins.get("Y")
            if REPEATER.match(master) and pin == "A" and output and output not in inverted:
                inverted[output] = inverted[net] != bool(INVERTER.match(master))
                queue.append(output)
    return {net for net, odd in inverted.items() if not odd}


def scan_source(cells, driver, net, scan_in_nets, scan_enable):
    # The chain element behind a scan data net: a flop, a scan input or a
    # break. The AND that holds scan_out low outside shift is passed on its
    # data input.
    if not net:
        return ("break", "the scan input is open")
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in scan_in_nets:
            return ("port", scan_in_nets[net])
        if net not in driver:
            return ("break", f"net {net} has no driver")
        name, pin = driver[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "Q":
            return ("flop", name)
        if REPEATER.match(master) or LATCH.match(master):
            net = pins.get("A") or pins.get("D")
            continue
        if master.startswith("sg13g2_and2") and (pins.get("A") in scan_enable) != (pins.get("B") in scan_enable):
            net = pins["B"] if pins.get("A") in scan_enable else pins["A"]
            continue
        return ("break", f"net {net} is driven by {name} ({master}/{pin})")
    return ("break", "the scan path loops")


def main():
    parser = argparse.ArgumentParser(description="share of flops on the scan chains of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--table", type=Path, required=True, help="pattern of a flop or of its output net, and the reason, for every flop left off the chains")
    args = parser.parse_args()

    cells, driver, loads = read_netlist(args.netlist, output_pins(LIBERTY))
    faults = []
    flops = sorted(name for name, (master, _) in cells.items() if FLOP.match(master))

    # scan enable and test mode trees
    scan_enable_pad = pad_of(cells, "scan_en")
    test_mode_pad = pad_of(cells, "test_mode")
    if not scan_enable_pad or not test_mode_pad:
        sys.exit("scan_en or test_mode has no input pad")
    scan_enable = tree(cells, loads, cells[scan_enable_pad][1]["p2c"])
    test_enable = tree(cells, loads, cells[test_mode_pad][1]["p2c"])

    # chain ports
    ports = []
    for index in range(64):
        scan_in, scan_out = pad_of(cells, f"scan_in[{index}]"), pad_of(cells, f"scan_out[{index}]")
        if not scan_in and not scan_out:
            break
        if not scan_in or not scan_out:
            faults.append(f"chain {index} has only one of its scan ports")
            continue
        ports.append((index, cells[scan_in][1].get("p2c"), cells[scan_out][1].get("c2p")))
    if not ports:
        sys.exit("no scan ports with pads")
    scan_in_nets = {net: index for index, net, _ in ports}

    # links
    # Each scan flop's SCD is traced back to the flop or scan input that
    # feeds it, so the chains can be walked from either end.
    source = {}
    following = {}
    for name in flops:
        master, pins = cells[name]
        if not SCAN_FLOP.match(master):
            continue
        source[name] = scan_source(cells, driver, pins.get("SCD"), scan_in_nets, scan_enable)
        kind, element = source[name]
        if kind != "break":
            following.setdefault((kind, element), []).append(name)

    # chains, from scan_out back to scan_in and, past a break, forward from scan_in
    chain_of = {}
    lengths = []
    for index, _, scan_out_net in ports:
        members = []
        kind, element = scan_source(cells, driver, scan_out_net, scan_in_nets, scan_enable)
        while kind == "flop" and element not in chain_of:
            chain_of[element] = index
            members.append(element)
            kind, element = source[element]
        complete = kind == "port" and element == index
        if not complete:
            where = f"before {members[-1]}" if members else f"at scan_out[{index}]"
            reason = element if kind == "break" else f"it reaches scan_in[{element}]" if kind == "port" else f"{element} repeats"
            faults.append(f"chain {index} breaks {where}: {reason}")
            forward = ("port", index)
            ahead = []
            while len(following.get(forward, [])) == 1 and following[forward][0] not in chain_of:
                element = following[forward][0]
                chain_of[element] = index
                ahead.append(element)
                forward = ("flop", element)
            if len(following.get(forward, [])) > 1:
                faults.append(f"chain {index} forks after {forward[1]}")
            print(f"chain {index}: broken, {len(members)} flops traced from scan_out[{index}], "
                  f"{len(ahead)} from scan_in[{index}]")
            members += ahead
        else:
            print(f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(members)} flops")
        lengths.append(len(members))

    # flops left off the chains
    left_off = {}
    for name in flops:
        master, pins = cells[name]
        if not SCAN_FLOP.match(master):
            left_off[name] = f"plain flop ({master})"
        elif name not in chain_of:
            left_off[name] = f"scan flop off the chains ({master})"
        elif pins.get("SCE") not in scan_enable:
            left_off[name] = f"scan enable on {pins.get('SCE') or 'no net'}, not on scan_en"
    scanned = len(flops) - len(left_off)

    # reasons
    with open(args.table) as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("pattern")]
    matched = {row["pattern"]: [] for row in rows}
    reason_of = {}
    for name in flops:
        output = cells[name][1].get("Q") or ""
        for row in rows:
            if fnmatch.fnmatchcase(name, row["pattern"]) or fnmatch.fnmatchcase(output, row["pattern"]):
                matched[row["pattern"]].append(name)
                reason_of.setdefault(name, row["reason"])
    for row in rows:
        names = matched[row["pattern"]]
        on_chains = [name for name in names if name not in left_off]
        if not names:
            faults.append(f"pattern {row['pattern']} matches no flop")
        elif on_chains:
            faults.append(f"pattern {row['pattern']} matches {len(on_chains)} flops on the chains, such as {on_chains[0]}")
    unlisted = [name for name in left_off if name not in reason_of]
    for name in unlisted:
        faults.append(f"flop {name} is left off the chains without a listed reason: {left_off[name]}")

    # clock gates
    gates = sorted(name for name, (master, _) in cells.items() if CLOCK_GATE.match(master))
    for name in gates:
        if cells[name][1].get("SCE") not in test_enable:
            faults.append(f"clock gate {name} has its test enable on {cells[name][1].get('SCE') or 'no net'}, not on test_mode")

    share = 100.0 * scanned / len(flops) if flops else 0.0
    print(f"flops: {len(flops)}, on the scan chains: {scanned} ({share:.2f}%), left off: {len(left_off)}")
    print(f"chain lengths: {', '.join(map(str, lengths))}")
    print(f"clock gates: {len(gates)}, with their test enable on test_mode: "
          f"{sum(cells[name][1].get('SCE') in test_enable for name in gates)}")
    for row in rows:
        count = sum(name in left_off and reason_of[name] == row["reason"] for name in matched[row["pattern"]])
        print(f"left off by {row['pattern']}: {count} ({row['reason']})")
    for name in sorted(left_off):
        print(f"flop {name} left off: {reason_of.get(name, 'no listed reason')}")
    for fault in faults:
        print("FAIL " + fault)
    print(f"scan share check {'failed' if faults else 'passed'}: {scanned} of {len(flops)} flops on "
          f"{len(lengths)} chains, {len(faults)} fault(s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
