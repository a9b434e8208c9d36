#!/usr/bin/env python3
"""Abstract with one pin moved to another edge"""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: bad_lef.py LEF COPY PIN west|east|south|north")
    lef, copy, pin, edge = sys.argv[1:]
    with open(lef) as handle:
        lines = handle.read().split("\n")
    size = next(re.match(r"\s*SIZE (\S+) BY (\S+) ;", line) for line in lines if line.strip().startswith("SIZE"))
    width, height = float(size.group(1)), float(size.group(2))

    # Move the pin's shapes onto the edge, keeping their size
    inside = False
    moved = 0
    for number, line in enumerate(lines):
        text = line.strip()
        if text == "PIN %s" % pin:
            inside = True
        elif text == "END %s" % pin:
            break
        elif inside and text.startswith("RECT"):
            x0, y0, x1, y1 = (float(value) for value in text.rstrip(" ;").split()[1:])
            if edge == "west":
                x0, x1 = 0.0, x1 - x0
            elif edge == "east":
                x0, x1 = width - (x1 - x0), width
            elif edge == "south":
                y0, y1 = 0.0, y1 - y0
            else:
                y0, y1 = height - (y1 - y0), height
            lines[number] = line[:line.index("RECT")] + "RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1)
            moved += 1
    if not moved:
        sys.exit("bad_lef: no shape of pin %s in %s" % (pin, lef))

    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print("bad_lef: %d shapes of %s moved to the %s edge in %s" % (moved, pin, edge, copy))


if __name__ == "__main__":
    main()
