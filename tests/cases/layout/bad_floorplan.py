#!/usr/bin/env python3
"""Write a copy of a placed DEF that breaks the floorplan on purpose.

Bank 0 is turned to MY, one standard cell is moved into the monitor keep-out,
the in_clk pin is moved to the east side and one scan link is cut. The
floorplan check must fail on the copy with at least these four faults.
"""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    die_x = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (\d+)", text).group(1))

    text, count = re.subn(r"(u_bank\\?\[0\\?\]\S* RM_IHPSG13_1P_2048x64\S* \+ \w+ \( -?\d+ -?\d+ \)) N\b", r"\1 FN", text)
    assert count == 1, "bank 0 not found"

    cell = re.search(r"^\s*- (\S+) sg13g2_(?!IOPad|Corner|Filler)\w+ \+ PLACED \( (-?\d+) (-?\d+) \)", text, re.M)
    keepout_x, keepout_y = die_x - 340000 - 200000, die_x - 340000 - 200000
    text = text.replace(cell.group(0), cell.group(0).replace(
        "( %s %s )" % (cell.group(2), cell.group(3)), "( %d %d )" % (keepout_x, keepout_y)), 1)

    pin = re.search(r"(- in_clk \+ NET in_clk.*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))", text, re.S)
    text = text[:pin.start(2)] + str(die_x - int(pin.group(2))) + text[pin.end(2):]

    nets = text.index("\nNETS ")
    link = text.index(" SCD )", nets)
    text = text[:link] + " D )" + text[link + len(" SCD )"):]

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
