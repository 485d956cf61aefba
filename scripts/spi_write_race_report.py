#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_report(path, groups):
    if not path.exists():
        raise Missing(f"{path}: missing")
    found = {group: None for group in groups}
    endpoints = {group: [] for group in groups}
    worst = {}
    paths_without = None
    source = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "group" and len(words) == 8 and words[1] in found:
            found[words[1]] = {"pins": int(words[3]), "reached": int(words[5]), "through_clear": int(words[7])}
        elif words[0] == "endpoint" and len(words) == 5 and words[1] in endpoints:
            endpoints[words[1]].append((float(words[2]), words[3], words[4]))
        elif words[0] == "worst" and len(words) == 3:
            worst[words[1]] = words[2]
        elif words[0] == "source" and len(words) == 2:
            source = words[1]
        elif words[0] == "paths_without_clear_arcs" and len(words) == 2:
            paths_without = int(words[1])
    for group in groups:
        if found[group] is None:
            raise Missing(f"{path}: no line for group {group}")
        if len(endpoints[group]) != found[group]["reached"]:
            raise Missing(f"{path}: {len(endpoints[group])} endpoint lines for group {group}, "
                          f"the group line counts {found[group]['reached']}")
    if paths_without is None or source is None:
        raise Missing(f"{path}: no source or paths_without_clear_arcs line")
    return source, found, endpoints, worst, paths_without


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--states", default="nofill")
    parser.add_argument("--groups", default="hold_d gate_enable")
    parser.add_argument("--table", type=Path)
    arguments = parser.parse_args()

    corners = arguments.corners.split()
    states = arguments.states.split()
    groups = arguments.groups.split()
    failures = []
    header = ("group", "corner", "state", "worst hold slack", "endpoints reached", "through a clear",
              "without clear arcs", "worst endpoint", "clear pin")
    rows = []
    for corner in corners:
        for state in states:
            report = arguments.folder / f"{corner}_{state}.rpt"
            try:
                source, found, endpoints, worst, paths_without = read_report(report, groups)
            except (Missing, ValueError) as error:
                failures.append(str(error))
                continue
            path_text = Path(f"{report}.paths").read_text() if Path(f"{report}.paths").exists() else ""
            for group in groups:
                counts = found[group]
                reached = endpoints[group]
                through = [entry for entry in reached if entry[2] != "none"]
                if not through:
                    failures.append(f"{corner} {state}: {group}: no path from {source} through a clear pin")
                    rows.append((group, corner, state, "none", f"{counts['reached']} of {counts['pins']}",
                                 "0", str(paths_without), "-", "-"))
                    continue
                slack, endpoint, clear_pin = min(reached)
                if worst.get(group) != endpoint:
                    failures.append(f"{corner} {state}: {group}: the full path is of {worst.get(group)}, "
                                    f"the worst endpoint is {endpoint}")
                elif clear_pin != "none" and clear_pin not in path_text:
                    failures.append(f"{corner} {state}: {group}: clear pin {clear_pin} is not in the full path")
                rows.append((group, corner, state, f"{slack:.3f}", f"{counts['reached']} of {counts['pins']}",
                             str(len(through)), str(paths_without), endpoint, clear_pin.split("/")[-1]))
                if slack < 0:
                    failures.append(f"{corner} {state}: {group}: hold slack at {endpoint} is negative "
                                    f"({slack:.3f} ns)")

    lines = []
    if rows:
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines.append("")
        lines.append("slacks in ns; endpoints that the source does not reach are listed in each report")
    text = "\n".join(lines)
    print(text)
    if arguments.table:
        arguments.table.write_text(text + "\n")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: every endpoint reached through a clear pin meets hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
