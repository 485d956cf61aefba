#!/usr/bin/env python3
"""Write a copy of a placed DEF with spare cells that breaks their rules on purpose.

Every cluster within 320 um of one standard cell is removed, one NAND2 input
of another cluster is moved from its tie onto a signal net, and a spare flop
of that cluster becomes a scan flop on a chain net and on scan enable. The
spare-cell check must fail on the copy with at least these three faults.
"""
import math
import re
import sys


def add_pin(text, nets_start, pattern, pin):
    match = re.compile(pattern, re.M).search(text, nets_start)
    assert match, "no net for %s" % pin
    return text[:match.end()] + " ( %s )" % pin + text[match.end():]


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # clusters near one cell
    cell = re.search(r"^\s*- (?!spare_)(\S+) sg13g2_(?!IOPad|Corner|Filler|fill|decap)\w+ (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \)",
                     text, re.M)
    x, y = int(cell.group(2)), int(cell.group(3))
    near = set()
    for match in re.finditer(r"^\s*- (spare_\d+)_\S+ \S+ (?:\+ SOURCE \w+ )?\+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M):
        if math.hypot(int(match.group(2)) - x, int(match.group(3)) - y) < 320000:
            near.add(match.group(1))
    assert near, "no cluster near %s" % cell.group(1)
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    removed = re.compile(r"^\s*- (?:%s)_\S+ [^;]*;\n" % "|".join(sorted(near)), re.M)
    section, count = removed.subn("", text[start:end])
    total = int(re.search(r"COMPONENTS (\d+) ;", section).group(1))
    section = re.sub(r"COMPONENTS \d+ ;", "COMPONENTS %d ;" % (total - count), section, count=1)
    text = text[:start] + section + text[end:]
    text = re.sub(r" \( (?:%s)_\S+ \S+ \)" % "|".join(sorted(near)), "", text)

    # an untied input and a spare flop in a chain
    kept = sorted({m.group(1) for m in re.finditer(r"^\s*- (spare_\d+)_", text, re.M)}, key=lambda n: int(n[6:]))
    cluster = kept[0]
    nets = text.index("\nNETS ")
    text = text.replace(" ( %s_nand2_0 A )" % cluster, "", 1)
    text = add_pin(text, nets, r"^\s*- (?!spare_)\S+(?= \( )", "%s_nand2_0 A" % cluster)

    flop = "%s_flop_0" % cluster
    text = text.replace(" %s sg13g2_dfrbpq_1 " % flop, " %s sg13g2_sdfrbpq_1 " % flop, 1)
    scan_flop = re.search(r"\( (\S+) SCD \)", text[nets:]).group(1)
    text = add_pin(text, nets, r"^\s*- \S+(?=[^;]*\( %s SCD \))" % re.escape(scan_flop), "%s SCD" % flop)
    text = add_pin(text, nets, r"^\s*- \S+(?=[^;]*\( %s SCE \))" % re.escape(scan_flop), "%s SCE" % flop)

    open(target, "w").write(text)
    print("removed %s near %s; untied %s_nand2_0/A; %s put in a chain after %s" % (
        " ".join(sorted(near)), cell.group(1), cluster, flop, scan_flop))


if __name__ == "__main__":
    main()
