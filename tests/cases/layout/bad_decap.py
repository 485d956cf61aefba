#!/usr/bin/env python3
"""Write a copy of a filled DEF in which one row has lost its decap cells.

Every decap cell in the row of the first decap component is removed, so the
gaps of that row hold none. The decap check must fail on the copy.
"""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    section = text[start:end]

    first = re.search(r"^\s*- \S+ sg13g2_decap_\w+ [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", section, re.M)
    assert first, "no decap cell in %s" % source
    row_y = first.group(1)
    pattern = r"^\s*- \S+ sg13g2_decap_\w+ [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ %s \)[^;]*;\n" % row_y
    section, count = re.subn(pattern, "", section, flags=re.M)
    total = int(re.search(r"COMPONENTS (\d+) ;", section).group(1))
    section = re.sub(r"COMPONENTS \d+ ;", "COMPONENTS %d ;" % (total - count), section, count=1)

    open(target, "w").write(text[:start] + section + text[end:])
    print("removed %d decap cells from the row at y %s" % (count, row_y))


if __name__ == "__main__":
    main()
