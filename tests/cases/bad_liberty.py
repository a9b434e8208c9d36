#!/usr/bin/env python3
"""Timing model with one arc altered"""

import re
import sys


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: bad_liberty.py MODEL COPY PIN TIMING_TYPE EDGE PICOSECONDS")
    model, copy, pin, timing_type, edge, shift = sys.argv[1:]
    with open(model) as handle:
        lines = handle.read().split("\n")

    # Find the pin, its timing group and the edge's table
    state = "pin"
    changed = None
    for number, line in enumerate(lines):
        text = line.strip()
        if state == "pin" and text == 'pin("%s") {' % pin:
            state = "type"
        elif state == "type" and text == "timing_type : %s;" % timing_type:
            state = "table"
        elif state == "type" and text.startswith("pin("):
            break
        elif state == "table" and text.startswith((edge + "_constraint(", "cell_" + edge + "(")):
            state = "values"
        elif state == "values" and text.startswith("values("):
            match = re.search(r'values\("([-0-9.]+)', line)
            value = float(match.group(1)) + float(shift)
            lines[number] = line[:match.start(1)] + "%.5f" % value + line[match.end(1):]
            changed = (match.group(1), "%.5f" % value)
            break
    if changed is None:
        sys.exit("bad_liberty: no %s %s arc on %s in %s" % (timing_type, edge, pin, model))

    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print("bad_liberty: %s %s %s moved from %s to %s ps in %s" % (pin, timing_type, edge, changed[0], changed[1], copy))


if __name__ == "__main__":
    main()
