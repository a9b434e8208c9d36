#!/usr/bin/env python3
"""Liberty timing model of the block against flat port timing"""

import argparse
import json
import re
import sys

# Tolerance of a model figure against flat timing
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.005

CONSTRAINT_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
KNOWN_TYPES = set(CONSTRAINT_TYPES) | {"rising_edge", "min_clock_tree_path", "max_clock_tree_path"}

GROUP = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
COMMENT = re.compile(r'^/\*.*\*/$')


class Group:
    def __init__(self, kind, name, line):
        self.kind = kind
        self.name = name
        self.line = line
        self.attributes = {}
        self.children = []


def unquote(text):
    return text.strip().strip('"')


def numbers(text):
    return [float(value) for value in unquote(text).split(",")]


def parse_liberty(path):
    """Read a Liberty file into groups; every line must be understood."""
    root = Group("file", path, 0)
    stack = [root]
    unparsed = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines):
        text = raw.strip()
        if not text or COMMENT.match(text):
            continue
        if text == "}":
            if len(stack) == 1:
                unparsed.append((number + 1, raw))
            else:
                stack.pop()
            continue
        match = GROUP.match(text)
        if match:
            group = Group(match.group(1), unquote(match.group(2)), number)
            stack[-1].children.append(group)
            stack.append(group)
            continue
        match = COMPLEX.match(text)
        if match:
            stack[-1].attributes[match.group(1)] = (match.group(2), number)
            continue
        match = SIMPLE.match(text)
        if match and match.group(2):
            stack[-1].attributes[match.group(1)] = (match.group(2), number)
            continue
        unparsed.append((number + 1, raw))
    if len(stack) != 1:
        unparsed.append((len(lines), "end of file inside group " + stack[-1].kind))
    return root, lines, unparsed


def model_arcs(root):
    """Pins of the cell with their arcs: {pin: (direction, [arc])}."""
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("expected one library group, found %d" % len(libraries))
    cells = [group for group in libraries[0].children if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError("expected one cell, found %d" % len(cells))
    pins = {}
    problems = []
    pin_groups = []
    for group in cells[0].children:
        if group.kind == "pin":
            pin_groups.append(group)
        elif group.kind == "bus":
            pin_groups.extend(child for child in group.children if child.kind == "pin")
    for pin in pin_groups:
        direction = unquote(pin.attributes.get("direction", ("none", 0))[0])
        capacitance = float(pin.attributes.get("capacitance", ("0", 0))[0])
        arcs = []
        for timing in pin.children:
            if timing.kind != "timing":
                problems.append("%s: unexpected group %s" % (pin.name, timing.kind))
                continue
            timing_type = unquote(timing.attributes.get("timing_type", ("none", 0))[0])
            if timing_type not in KNOWN_TYPES:
                problems.append("%s: unknown timing type %s" % (pin.name, timing_type))
                continue
            related = unquote(timing.attributes.get("related_pin", ("", 0))[0])
            tables = {}
            for table in timing.children:
                if "values" not in table.attributes:
                    problems.append("%s: table %s without values" % (pin.name, table.kind))
                    continue
                values, line = table.attributes["values"]
                index = table.attributes.get("index_1")
                tables[table.kind] = {
                    "values": numbers(values),
                    "index": numbers(index[0]) if index else None,
                    "line": line,
                }
            arcs.append({"type": timing_type, "related": related, "tables": tables})
        pins[pin.name] = (direction, arcs, capacitance)
    return pins, problems


def read_paths(path):
    """Flat worst paths by port: {port: {(direction, edge, delay): [check]}}, clocks, load."""
    ports = {}
    clocks = set()
    load = None
    key = None
    chunks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("### "):
                words = line.split()
                if words[1] == "load":
                    load = float(words[2])
                elif words[1] == "clock":
                    clocks.add(words[2])
                elif words[1] == "port" and len(words) == 6:
                    key = (words[2], words[3], words[4], words[5])
                    chunks[key] = []
                else:
                    raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            elif key is not None:
                chunks[key].append(line)
            elif line.strip():
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
    for (port, direction, edge, delay), text in chunks.items():
        # Drop the warning that two clocks have no common period
        text = "".join(line for line in text if not line.startswith("[WARNING STA-1010]")).strip()
        checks = []
        if text and text != "No paths found.":
            checks = json.loads(text)["checks"]
        ports.setdefault(port, {})[(direction, edge, delay)] = checks
    if load is None:
        raise ValueError("no output load in %s" % path)
    return ports, clocks, load


def picoseconds(seconds):
    return seconds * 1e12


def input_figures(checks, delay):
    """Worst setup (max) or hold (min) figure by capture clock, in the port's own frame."""
    figures = {}
    for check in checks:
        if check.get("target_clock_edge") != "rise":
            raise ValueError("%s: capture on a %s edge" % (check["endpoint"], check.get("target_clock_edge")))
        port_arrival = check["source_path"][0]["arrival"]
        data = picoseconds(check["data_arrival_time"] - port_arrival)
        latency = picoseconds(check["target_clock_path"][-1]["arrival"])
        margin = picoseconds(check["margin"])
        if delay == "max":
            figure = data + margin - latency
        else:
            figure = latency + margin - data
        clock = check["target_clock"]
        if clock not in figures or figure > figures[clock][0]:
            figures[clock] = (figure, check["endpoint"])
    return figures


def output_figures(checks, delay):
    """Latest (max) or earliest (min) arrival at the port by launch clock."""
    figures = {}
    for check in checks:
        if check.get("source_clock_edge") != "rise":
            raise ValueError("%s: launch on a %s edge" % (check["startpoint"], check.get("source_clock_edge")))
        figure = picoseconds(check["data_arrival_time"])
        clock = check["source_clock"]
        if clock in figures:
            later = figure > figures[clock][0]
            if later != (delay == "max"):
                continue
        figures[clock] = (figure, check["startpoint"])
    return figures


def interpolate(table, load):
    index, values = table["index"], table["values"]
    if index is None:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, value in enumerate(index) if value <= load)
    high = low + 1
    share = (load - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def sdc_derates(path):
    """Global cell and net derates of constraints/func.sdc."""
    found = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$', line)
            if match:
                found[(match.group(1), match.group(3))] = float(match.group(2))
    derates = {}
    for side in ("early", "late"):
        if (side, "cell") not in found or (side, "net") not in found:
            raise ValueError("no global %s cell and net derate in %s" % (side, path))
        if found[(side, "cell")] != found[(side, "net")]:
            raise ValueError("%s cell and net derates differ in %s" % (side, path))
        derates[side] = found[(side, "cell")]
    return derates


def shift_table(lines, table, offset):
    """Add an offset to every value of a table, in place in the file's lines."""
    values = ",".join("%.5f" % (value + offset) for value in table["values"])
    line = table["line"]
    lines[line] = re.sub(r'values\("[^"]*"\)', 'values("%s")' % values, lines[line])


def fold(arguments):
    """Set the setup and hold values to flat timing and add the header.

    write_timing_model leaves out set_timing_derate, so every arc is nominal.
    A timing check of the model takes no derate at the top, so setup and hold
    take the flat figures with the block's derate. The clock-to-output tables
    stay nominal and take the top's own derate.
    """
    root, lines, unparsed = parse_liberty(arguments.raw)
    if unparsed:
        for number, text in unparsed[:10]:
            print("liberty_model: unparsed line %d: %s" % (number, text.strip()))
        sys.exit("liberty_model: %d unparsed lines in %s" % (len(unparsed), arguments.raw))
    pins, problems = model_arcs(root)
    if problems:
        sys.exit("liberty_model: " + "; ".join(problems[:10]))
    flat, clocks, load = read_paths(arguments.paths)
    constraints = 0
    for pin, (direction, arcs, _) in pins.items():
        for arc in arcs:
            kind = CONSTRAINT_TYPES.get(arc["type"])
            if kind is not None:
                delay = "max" if kind == "setup" else "min"
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(edge + "_constraint")
                    figures = input_figures(flat.get(pin, {}).get(("input", edge, delay), []), delay)
                    if table is None or arc["related"] not in figures:
                        sys.exit("liberty_model: no flat %s figure for %s %s from %s" % (kind, pin, edge, arc["related"]))
                    shift_table(lines, table, figures[arc["related"]][0] - table["values"][0])
                    constraints += 1
    header = [
        "/* Generated by make views (flow/views.tcl): timing model of scutum_attn, mode func, corner %s */" % arguments.corner,
        "/* Setup and hold values include the block's OCV derate; clock-to-output delays are nominal, for the top's own derate */",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + lines))
    print("liberty_model: %d setup and hold values set from flat timing, written to %s" % (constraints, arguments.out))


def within(model, flat):
    return abs(model - flat) <= TOLERANCE_PS + TOLERANCE_SHARE * abs(flat)


def check(arguments):
    """Compare every arc of the model with flat timing and print one line per port and group."""
    failures = []
    notes = []

    def fail(text):
        failures.append(text)
        print("FAIL " + text)

    root, _, unparsed = parse_liberty(arguments.model)
    for number, text in unparsed:
        fail("unparsed model line %d: %s" % (number, text.strip()))
    pins, problems = model_arcs(root)
    for problem in problems:
        fail(problem)
    flat, clocks, load = read_paths(arguments.paths)
    derates = sdc_derates(arguments.sdc)
    print("check_liberty: %s against %s, %d ports, outputs at %.1f fF, derates %.2f early and %.2f late"
          % (arguments.model, arguments.paths, len(flat) + len(clocks), load, derates["early"], derates["late"]))
    print("check_liberty: tolerance %.1f ps + %.1f%% of the flat figure" % (TOLERANCE_PS, 100 * TOLERANCE_SHARE))

    worst = {}
    hold_gap = (0.0, "")
    for clock in sorted(clocks):
        if clock not in pins:
            fail("%s: clock port missing from the model" % clock)
    for pin in sorted(set(pins) - set(flat) - clocks - {"VDD", "VSS"}):
        fail("%s: pin in the model but not in the design" % pin)

    for port in sorted(flat):
        paths = flat[port]
        direction = "input" if ("input", "rise", "max") in paths else "output"
        if port not in pins:
            fail("%s: port missing from the model" % port)
            continue
        model_direction, arcs, capacitance = pins[port]
        if model_direction != direction:
            fail("%s: %s in the model, %s in the design" % (port, model_direction, direction))
            continue
        seen = set()
        if direction == "input":
            for kind, delay in (("setup", "max"), ("hold", "min")):
                by_edge = {edge: input_figures(paths[(direction, edge, delay)], delay) for edge in ("rise", "fall")}
                clock_names = set(by_edge["rise"]) | set(by_edge["fall"])
                for arc in arcs:
                    if CONSTRAINT_TYPES.get(arc["type"]) == kind:
                        clock_names.add(arc["related"])
                for clock in sorted(clock_names):
                    matches = [arc for arc in arcs if CONSTRAINT_TYPES.get(arc["type"]) == kind and arc["related"] == clock]
                    if len(matches) != 1:
                        fail("%s %s %s: %d arcs in the model, flat timing has %s" % (
                            port, kind, clock, len(matches), "a path" if clock in by_edge["rise"] else "none"))
                        continue
                    seen.add(id(matches[0]))
                    parts = []
                    good = True
                    for edge in ("rise", "fall"):
                        table = matches[0]["tables"].get(edge + "_constraint")
                        if clock not in by_edge[edge] or table is None:
                            fail("%s %s %s %s: can't be timed (model %s, flat %s)" % (
                                port, kind, clock, edge, "arc" if table else "none",
                                "path" if clock in by_edge[edge] else "none"))
                            good = False
                            continue
                        model_value = table["values"][0]
                        flat_value = by_edge[edge][clock][0]
                        difference = model_value - flat_value
                        parts.append("%s %.1f / %.1f" % (edge, model_value, flat_value))
                        group = "%s %s" % (kind, "core" if clock == "core_clk" else clock)
                        if abs(difference) >= abs(worst.get(group, (0.0, ""))[0]):
                            worst[group] = (difference, "%s %s" % (port, edge))
                        if not within(model_value, flat_value):
                            good = False
                            parts[-1] += " off by %.1f" % difference
                    line = "%s %s %s: %s ps" % (port, kind, clock, ", ".join(parts))
                    if good:
                        print("ok   " + line)
                    else:
                        fail(line)
        else:
            by_edge = {(edge, delay): output_figures(paths[(direction, edge, delay)], delay)
                       for edge in ("rise", "fall") for delay in ("max", "min")}
            clock_names = set(by_edge[("rise", "max")]) | set(by_edge[("fall", "max")])
            for arc in arcs:
                if arc["type"] == "rising_edge":
                    clock_names.add(arc["related"])
            for clock in sorted(clock_names):
                matches = [arc for arc in arcs if arc["type"] == "rising_edge" and arc["related"] == clock]
                if len(matches) != 1:
                    fail("%s clock-to-output %s: %d arcs in the model" % (port, clock, len(matches)))
                    continue
                seen.add(id(matches[0]))
                parts = []
                good = True
                for edge in ("rise", "fall"):
                    table = matches[0]["tables"].get("cell_" + edge)
                    if clock not in by_edge[(edge, "max")] or table is None or table["index"] is None:
                        fail("%s clock-to-output %s %s: can't be timed" % (port, clock, edge))
                        good = False
                        continue
                    # OpenSTA adds the output pin's own capacitance to the load
                    nominal = interpolate(table, load + capacitance)
                    model_value = nominal * derates["late"]
                    flat_value = by_edge[(edge, "max")][clock][0]
                    difference = model_value - flat_value
                    parts.append("%s %.1f / %.1f" % (edge, model_value, flat_value))
                    group = "clock-to-output %s" % ("core" if clock == "core_clk" else clock)
                    if abs(difference) >= abs(worst.get(group, (0.0, ""))[0]):
                        worst[group] = (difference, "%s %s" % (port, edge))
                    if not within(model_value, flat_value):
                        good = False
                        parts[-1] += " off by %.1f" % difference
                    if clock in by_edge[(edge, "min")]:
                        gap = nominal * derates["early"] - by_edge[(edge, "min")][clock][0]
                        if gap > hold_gap[0]:
                            hold_gap = (gap, "%s %s" % (port, edge))
                line = "%s clock-to-output %s: %s ps" % (port, clock, ", ".join(parts))
                if good:
                    print("ok   " + line)
                else:
                    fail(line)
        for arc in arcs:
            if id(arc) not in seen and arc["type"] in KNOWN_TYPES - {"min_clock_tree_path", "max_clock_tree_path"}:
                fail("%s: %s arc to %s has no flat path" % (port, arc["type"], arc["related"]))
        if not arcs and not any(paths.values()):
            notes.append(port)

    print("check_liberty: summary of %s" % arguments.model)
    for group in sorted(worst):
        difference, where = worst[group]
        print("  %-26s worst difference %+.2f ps (%s)" % (group, difference, where))
    if notes:
        print("  no arc and no flat path: %s" % " ".join(notes))
    print("  note: the model has one clock-to-output arc per edge, so the earliest flat arrival is up to "
          "%.1f ps before the model's with the early derate (%s); not judged" % hold_gap)
    if failures:
        print("check_liberty: FAIL, %d misses" % len(failures))
        sys.exit(1)
    print("check_liberty: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    fold_parser = commands.add_parser("fold")
    fold_parser.add_argument("raw")
    fold_parser.add_argument("paths")
    fold_parser.add_argument("out")
    fold_parser.add_argument("--corner", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("model")
    check_parser.add_argument("paths")
    check_parser.add_argument("--sdc", default="constraints/func.sdc")
    arguments = parser.parse_args()
    try:
        if arguments.command == "fold":
            fold(arguments)
        else:
            check(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL check_liberty can't run: %s" % error)
        sys.exit(2)


if __name__ == "__main__":
    main()
