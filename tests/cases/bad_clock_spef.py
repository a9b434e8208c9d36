#!/usr/bin/env python3
"""Slow clock leaf

Copies a SPEF file with the resistances of the clock net at one register's
CLK pin multiplied, so that the register's clock arrives late.
Usage: bad_clock_spef.py IN.spef OUT.spef INSTANCE FACTOR
INSTANCE may leave out the suffix from the first '$' on.
"""
import re
import sys


def spef_name(name):
    return re.sub(r"([\[\]$/])", lambda m: m.group(1) if m.group(1) == "/" else "\\" + m.group(1), name)


def main():
    source, target, instance, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    lines = open(source).read().split("\n")
    wanted = spef_name(instance)
    index = None
    for line in lines:
        fields = line.split(" ", 1)
        if len(fields) == 2 and fields[0].startswith("*") and fields[1].startswith(wanted + "\\$"):
            index = fields[0]
            break
    for line in lines if index is None else []:
        fields = line.split(" ", 1)
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == wanted:
            index = fields[0]
            break
    if index is None:
        sys.exit(f"bad_clock_spef: {instance} is not in the name map of {source}")
    pin = f"{index}:CLK"
    start = None
    found = None
    for number, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = number
        elif start is not None and line.startswith("*I ") and line.split()[1] == pin:
            found = start
            break
    if found is None:
        sys.exit(f"bad_clock_spef: no net reaches {pin}")
    changed = 0
    section = None
    for number in range(found, len(lines)):
        line = lines[number]
        if line.startswith("*END"):
            break
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*"):
            section = None
            continue
        if section == "res" and line.strip():
            fields = line.split()
            fields[3] = f"{float(fields[3]) * factor:g}"
            lines[number] = " ".join(fields)
            changed += 1
    if changed == 0:
        sys.exit(f"bad_clock_spef: the net at {pin} has no resistances")
    open(target, "w").write("\n".join(lines))
    print(f"bad_clock_spef: {changed} resistances of the net at {instance}/CLK multiplied by {factor:g}")


if __name__ == "__main__":
    main()
