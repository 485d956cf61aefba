"""Strict antenna check of a GDS with a run-time copy of the PDK's antenna deck.

The PDK's deck counts a diode on a net whenever the whole net reaches one,
even where the diode joins only through a metal that is made after the gate's
lower metals. The copy written here counts a diode only at the metal levels
that already join it to the gate, and applies the limit without a diode
everywhere else.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# each edit: text in the PDK's deck, its replacement, and how often it stands there
EDITS = (
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\"", 1),
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },", 1),
    ("area(#{var}) / area", "(area(d) > 0.16 ? 0 : area(#{var})) / area", 1),
)


def write_deck(source, target):
    text = source.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"{source}: '{old}' stands {found} times, expected {count}; the deck has changed")
        text = text.replace(old, new)

    # the deck finds its rule values next to itself
    anchor = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(anchor) != 1:
        sys.exit(f"{source}: no single '{anchor}' line")
    text = text.replace(anchor, f"script_dir = '{source.parent}'")
    target.write_text(text)
    print(f"wrote {target} from {source}")


def read_report(report):
    if not report.is_file():
        sys.exit(f"{report}: no report")
    root = ElementTree.parse(report).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories[name] = 0
    items = root.find("items")
    if items is None:
        sys.exit(f"{report}: no items section")
    for item in items.iter("item"):
        name = (item.findtext("category") or "").strip("'")
        categories[name] = categories.get(name, 0) + 1

    rules = [name for name in categories if name.startswith("Ant.")]
    if not rules:
        sys.exit(f"{report}: no antenna rule in the report")
    markers = sum(categories[name] for name in rules)
    for name in sorted(rules):
        if categories[name]:
            print(f"{name}: {categories[name]} markers")
    print(f"{len(rules)} antenna rules, {markers} markers")
    if markers:
        sys.exit(f"strict antenna check failed: {markers} markers")
    print("strict antenna check passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    deck = commands.add_parser("deck")
    deck.add_argument("source", type=Path)
    deck.add_argument("target", type=Path)
    report = commands.add_parser("report")
    report.add_argument("report", type=Path)
    arguments = parser.parse_args()
    if arguments.command == "deck":
        write_deck(arguments.source, arguments.target)
    else:
        read_report(arguments.report)


if __name__ == "__main__":
    main()
