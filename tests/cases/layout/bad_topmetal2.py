#!/usr/bin/env python3
"""Write a copy of a DEF with a TopMetal2 strap 3 um beside another one.

The TopMetal2 spacing check must fail on the copy.
"""
import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    strap = re.search(r"NEW TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    width, x1, y, x2 = int(strap.group(1)), strap.group(2), int(strap.group(3)), strap.group(4)
    neighbour = "\n      NEW TopMetal2 %d + SHAPE STRIPE ( %s %d ) ( %s %d )" % (width, x1, y + width + 3000, x2, y + width + 3000)
    text = text[:strap.end()] + neighbour + text[strap.end():]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
