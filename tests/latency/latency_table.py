#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

BIN = re.compile(r"^LATENCY bin +(\d+) +([\d.]+) ns rising +(\d+) +(\d+) +(\d+) falling +(\d+) +(\d+) +(\d+)$")
WORST = re.compile(r"^LATENCY worst (\d+) cycles \(([\d.]+) ns\), typical (\d+) cycles")
COUNTS = re.compile(r"^LATENCY (\d+) classed, (\d+) checked")
PHASE = re.compile(r"phase_([\d.]+)\.log$")


def main(paths):
    runs = []
    bins = defaultdict(lambda: {"offset": 0.0, "rising": [0, Counter(), 0], "falling": [0, Counter(), 0]})
    for path in paths:
        phase = PHASE.search(path).group(1)
        run = {"phase": phase}
        for line in open(path):
            line = line.rstrip()
            match = BIN.match(line)
            if match:
                entry = bins[int(match.group(1))]
                entry["offset"] = float(match.group(2))
                for edge, first in (("rising", 3), ("falling", 6)):
                    samples, typical, worst = (int(match.group(first + k)) for k in range(3))
                    entry[edge][0] += samples
                    entry[edge][1][typical] += samples
                    entry[edge][2] = max(entry[edge][2], worst)
            match = WORST.match(line)
            if match:
                run["worst"], run["worst_ns"], run["typical"] = int(match.group(1)), match.group(2), int(match.group(3))
            match = COUNTS.match(line)
            if match:
                run["checked"] = int(match.group(2))
        if "worst" not in run or "checked" not in run:
            sys.exit(f"{path}: no latency figures")
        runs.append(run)

    print("in_clk phase    samples  typical  worst  worst")
    print("(ns)            checked  (cycles) (cycles) (ns)")
    for run in sorted(runs, key=lambda run: float(run["phase"])):
        print(f"{float(run['phase']):7.3f}  {run['checked']:12d}  {run['typical']:7d}  {run['worst']:6d}  {run['worst_ns']:>8}")
    print()
    print("edge offset     rising edge               falling edge")
    print("after clk (ns)  samples  typical  worst   samples  typical  worst")
    for number in sorted(bins):
        entry = bins[number]
        cells = []
        for edge in ("rising", "falling"):
            samples, typical, worst = entry[edge]
            common = typical.most_common(1)[0][0] if samples else 0
            cells.append(f"{samples:7d}  {common:7d}  {worst:5d}")
        print(f"{entry['offset']:6.3f}          " + "   ".join(cells))
    print()
    print(f"worst {max(run['worst'] for run in runs)} cycles over {len(runs)} runs and "
          f"{sum(run['checked'] for run in runs)} samples")


if __name__ == "__main__":
    main(sys.argv[1:])
