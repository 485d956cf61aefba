#!/usr/bin/env python3
"""Write a copy of a final netlist and of the table of unscanned flops that break the scan rules on purpose.

One chain flop goes back to its plain twin, which cuts its chain, and another
gets its scan enable tied low. The table gains a pattern that matches no flop
and one that names the core reset synchronizer, which is on a chain. The scan
share check must fail on the copies with all four faults.
"""
import re
import sys

SCAN_FLOP = re.compile(r"^( *)sg13g2_sdfrbpq_1 (\\\S+ |\w+ )\s*\(([^;]*)\);", re.M)


def main():
    netlist, table, bad_netlist, bad_table = sys.argv[1:5]
    text = open(netlist).read()

    flops = [match for match in SCAN_FLOP.finditer(text) if "spare" not in match.group(2)]
    assert len(flops) > 4, "too few scan flops in %s" % netlist
    plain, tied = flops[len(flops) // 2], flops[len(flops) // 4]

    # later edit first, so that the earlier offsets hold
    edits = sorted([plain, tied], key=lambda match: match.start(), reverse=True)
    for match in edits:
        indent, name, body = match.groups()
        if match is plain:
            body = re.sub(r",?\s*\.(SCD|SCE)\([^)]*\)", "", body)
            statement = "%ssg13g2_dfrbpq_1 %s(%s);" % (indent, name, body.lstrip(","))
        else:
            body = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", body)
            statement = "%ssg13g2_sdfrbpq_1 %s(%s);" % (indent, name, body)
        text = text[:match.start()] + statement + text[match.end():]
    open(bad_netlist, "w").write(text)

    rows = open(table).read().rstrip("\n")
    rows += "\nu_core.u_monitor.*,flops of a unit that the design does not hold"
    rows += "\nu_core.u_reset.u_core_sync.*,\"reset synchronizer, which the chains do hold\"\n"
    open(bad_table, "w").write(rows)
    print("%s swapped back to sg13g2_dfrbpq_1, scan enable of %s tied low, two patterns added" % (
        plain.group(2).strip().lstrip("\\"), tied.group(2).strip().lstrip("\\")))


if __name__ == "__main__":
    main()
