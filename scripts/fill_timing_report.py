#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STATES = ("nofill", "fill")
SLACK_KEYS = ("setup_worst", "hold_worst")


class Missing(Exception):
    pass


def read_caps(path):
    if not path.exists():
        raise Missing(f"{path}: missing")
    fill_boxes = None
    total = None
    nets = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "fill_boxes" and len(words) == 2:
            fill_boxes = int(words[1])
        elif words[0] == "total_capacitance" and len(words) == 3:
            total = (float(words[1]), int(words[2]))
        elif words[0] == "net" and len(words) == 3:
            nets[words[2]] = float(words[1])
        elif words[0] != "fill_layer":
            raise Missing(f"{path}: line not understood: {line}")
    if fill_boxes is None or total is None:
        raise Missing(f"{path}: no fill_boxes or total_capacitance line")
    if total[1] != len(nets) or total[1] == 0:
        raise Missing(f"{path}: {len(nets)} net lines, the total counts {total[1]}")
    if abs(sum(nets.values()) - total[0]) > 1e-3 * max(total[0], 1.0):
        raise Missing(f"{path}: net lines do not add up to the total")
    return fill_boxes, total[0], nets


def read_slacks(path):
    if not path.exists():
        raise Missing(f"{path}: missing")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(setup_worst|hold_worst) (-?\d+\.\d+)$", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    for key in SLACK_KEYS:
        if key not in found:
            raise Missing(f"{path}: no {key} line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--modes", default="func shift capture bist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--scales", default="slow 1.12 fast 0.88",
                        help="capacitance factor of each corner, as the extraction applied it")
    parser.add_argument("--table", type=Path)
    arguments = parser.parse_args()

    words = arguments.scales.split()
    scales = {corner: float(factor) for corner, factor in zip(words[0::2], words[1::2])}
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    failures = []

    try:
        caps = {state: read_caps(arguments.folder / f"caps_{state}.txt") for state in STATES}
        slacks = {(mode, corner, state): read_slacks(arguments.folder / f"{mode}_{corner}_{state}.rpt")
                  for mode in modes for corner in corners for state in STATES}
        for corner in corners:
            if corner not in scales:
                raise Missing(f"no capacitance factor for corner {corner}")
    except (Missing, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    fill_boxes = caps["fill"][0]
    if caps["nofill"][0] != 0:
        failures.append(f"the run without fill read {caps['nofill'][0]} fill boxes")
    if fill_boxes == 0:
        failures.append("the run with fill read no fill box")
    before_nets, after_nets = caps["nofill"][2], caps["fill"][2]
    if set(before_nets) != set(after_nets):
        failures.append(f"the two extractions differ in their nets ({len(before_nets)} and {len(after_nets)})")
    common = set(before_nets) & set(after_nets)
    worst_net = max(common, key=lambda name: after_nets[name] - before_nets[name])

    lines = [f"fill boxes read: {fill_boxes}", ""]
    header = ("mode", "corner", "setup before", "setup after", "hold before", "hold after",
              "wire cap before", "wire cap after", "increase")
    rows = []
    for mode in modes:
        for corner in corners:
            scale = scales[corner]
            before = slacks[(mode, corner, "nofill")]
            after = slacks[(mode, corner, "fill")]
            total_before = caps["nofill"][1] * scale / 1000
            total_after = caps["fill"][1] * scale / 1000
            rows.append((mode, corner, f"{before['setup_worst']:.3f}", f"{after['setup_worst']:.3f}",
                         f"{before['hold_worst']:.3f}", f"{after['hold_worst']:.3f}",
                         f"{total_before:.2f} pF", f"{total_after:.2f} pF",
                         f"{100 * (total_after / total_before - 1):+.1f}%"))
            for check in ("setup", "hold"):
                if after[f"{check}_worst"] < 0:
                    failures.append(f"{mode} {corner}: {check} slack after fill is negative "
                                    f"({after[check + '_worst']:.3f} ns)")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    lines.append("")
    lines.append("slacks in ns, wire capacitance as extracted (ground and coupling) without pin loads")
    lines.append("")
    lines.append(f"largest increase of one net: {worst_net}")
    for corner in corners:
        scale = scales[corner]
        lines.append(f"  {corner}: {before_nets[worst_net] * scale:.2f} fF before, "
                     f"{after_nets[worst_net] * scale:.2f} fF after fill")

    text = "\n".join(lines)
    print(text)
    if arguments.table:
        arguments.table.write_text(text + "\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: every slack after fill is met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
