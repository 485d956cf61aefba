"""Compare the markers of two DRC runs, report database by report database."""

import argparse
import collections
import os
import re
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

    # The extra rules' deck is one database, or several parts (extra0.lyrdb,
    # extra1.lyrdb, ...) when the run splits it over its jobs: the parts of a
    # folder are compared as one database.
    def group(name):
        return re.sub(r"^extra[0-9]+\.lyrdb$", "extra.lyrdb", name)

    files = {}
    for index, folder in enumerate((args.reference, args.compared)):
        for name in os.listdir(folder):
            if name.endswith(".lyrdb"):
                files.setdefault(group(name), ([], []))[index].append(os.path.join(folder, name))
    names = sorted(files)
    if not names:
        print("FAIL no report database in either folder")
        return 1
    faults = 0
    for name in names:
        parts = files[name]
        missing = [folder for folder, found in zip((args.reference, args.compared), parts) if not found]
        if missing:
            print("FAIL %s: missing in %s" % (name, " ".join(missing)))
            faults += 1
            continue
        reference, compared = (sum((markers(path) for path in sorted(found)), collections.Counter())
                               for found in parts)
        if any(len(found) > 1 for found in parts):
            print("%s: parts %s" % (name, " / ".join(" ".join(os.path.basename(path) for path in sorted(found))
                                                    for found in parts)))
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
