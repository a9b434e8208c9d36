#!/usr/bin/env python3
"""Unreadable endpoint line

Copies an endpoint file of scripts/route_estimate.tcl with the slack of one
endpoint replaced by a word, as a report cut off mid-line would leave it.
Usage: bad_route_estimate.py IN.txt OUT.txt ENDPOINT
"""
import sys


def main():
    source, target, endpoint = sys.argv[1], sys.argv[2], sys.argv[3]
    lines = open(source).read().split("\n")
    changed = 0
    for number, line in enumerate(lines):
        fields = line.split(" ")
        if len(fields) == 4 and fields[0] == endpoint:
            fields[2] = "unknown"
            lines[number] = " ".join(fields)
            changed += 1
    if changed != 1:
        sys.exit(f"bad_route_estimate: {endpoint} is on {changed} lines of {source}, not one")
    open(target, "w").write("\n".join(lines))
    print(f"bad_route_estimate: slack of {endpoint} replaced in {target}")


if __name__ == "__main__":
    main()
