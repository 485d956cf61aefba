"""Compare the markers of two DRC runs, report database by report database."""

import argparse
import collections
import os
import sys
import xml.etree.ElementTree as ElementTree


def markers(path):
    found = collections.Counter()
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = tuple(sorted((value.text or "").strip() for value in item.iter("value")))
        found[(category, cell, values)] += int(item.findtext("multiplicity") or 1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="folder of the reference run's report databases")
    parser.add_argument("compared", help="folder of the compared run's report databases")
    args = parser.parse_args()

    names = sorted({name for folder in (args.reference, args.compared)
                    for name in os.listdir(folder) if name.endswith(".lyrdb")})
    if not names:
        print("FAIL no report database in either folder")
        return 1
    faults = 0
    for name in names:
        paths = [os.path.join(folder, name) for folder in (args.reference, args.compared)]
        missing = [path for path in paths if not os.path.exists(path)]
        if missing:
            print("FAIL %s: missing %s" % (name, " ".join(missing)))
            faults += 1
            continue
        reference, compared = (markers(path) for path in paths)
        by_category = collections.defaultdict(lambda: [0, 0])
        for (category, _, _), count in reference.items():
            by_category[category][0] += count
        for (category, _, _), count in compared.items():
            by_category[category][1] += count
        only_reference = reference - compared
        only_compared = compared - reference
        print("%s: %d markers in the reference, %d compared, %d only in the reference, %d only compared" % (
            name, sum(reference.values()), sum(compared.values()),
            sum(only_reference.values()), sum(only_compared.values())))
        for category, (first, second) in sorted(by_category.items()):
            print("  %-14s %6d %6d" % (category, first, second))
        for label, extra in (("only in the reference", only_reference), ("only compared", only_compared)):
            for (category, cell, values), count in sorted(extra.items())[:10]:
                print("  %s: %s in %s at %s (%d)" % (label, category, cell, " ".join(values), count))
        if only_reference or only_compared:
            faults += 1
    print("marker comparison %s: %d report database(s) differ" % ("failed" if faults else "passed", faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
