"""Tabulate the worst slack of each check, mode and corner of two sign-off reports."""

import argparse
import json
import re


def slacks(path):
    report = json.load(open(path))
    found = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"(-?[\d.]+) ns", item.get("text", ""))
        if match:
            found[item["name"]] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, after = slacks(args.before), slacks(args.after)
    names = sorted(set(before) | set(after), key=lambda name: name.split("/")[1:] + name.split("/")[:1])
    print("%-44s %10s %10s %8s" % ("check/mode/corner", "before ns", "after ns", "change"))
    for name in names:
        old, new = before.get(name), after.get(name)
        change = "%+8.3f" % (new - old) if old is not None and new is not None else "       -"
        print("%-44s %10s %10s %s" % (name, "%.3f" % old if old is not None else "-",
                                       "%.3f" % new if new is not None else "-", change))


if __name__ == "__main__":
    main()
