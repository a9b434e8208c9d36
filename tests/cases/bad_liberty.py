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
            # Move every point of the table, so the change shows at any load
            match = re.search(r'values\("([^"]*)"\)', line)
            old_values = [float(value) for value in match.group(1).split(",")]
            new_values = ",".join("%.5f" % (value + float(shift)) for value in old_values)
            lines[number] = line[:match.start(1)] + new_values + line[match.end(1):]
            changed = ("%.5f" % old_values[0], "%.5f" % (old_values[0] + float(shift)))
            break
    if changed is None:
        sys.exit("bad_liberty: no %s %s arc on %s in %s" % (timing_type, edge, pin, model))

    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    print("bad_liberty: %s %s %s moved by %s ps (first point %s to %s) in %s"
          % (pin, timing_type, edge, shift, changed[0], changed[1], copy))


if __name__ == "__main__":
    main()
