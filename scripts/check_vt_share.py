#!/usr/bin/env python3
# SLVT share check

import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|SL|R))\s+\S")
# Taps, fill and ties are left out: the ties on the scan inputs go when the
# chains are stitched, and would only dilute the share.
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt_share.py NETLIST.v")
    path = sys.argv[1]
    print(f"check_vt_share: reading {path}")
    counts = {"L": 0, "SL": 0, "R": 0}
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match and not match.group(1).startswith(LEFT_OUT):
                counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("check_vt_share: FAIL no standard cells found")
    share = 100.0 * counts["SL"] / total
    print(f"check_vt_share: {total} cells, LVT {counts['L']}, SLVT {counts['SL']}, RVT {counts['R']}")
    if share > LIMIT_PCT:
        sys.exit(f"check_vt_share: FAIL SLVT is {share:.1f}% of the cells, above {LIMIT_PCT:.0f}%")
    print(f"check_vt_share: passed, SLVT {share:.1f}% of the cells (limit {LIMIT_PCT:.0f}%)")


if __name__ == "__main__":
    main()
