#!/usr/bin/env python3
"""Liberty timing model of the block against flat port timing"""

import argparse
import json
import re
import sys

# Tolerance of a model figure against flat timing
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.005
CAPACITANCE_FF = 0.02
CAPACITANCE_SHARE = 0.01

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
    """Pins of the cell: {pin: {direction, arcs, capacitance, capacitance_line}}."""
    cells = [group for group in library_group(root).children if group.kind == "cell"]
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
        capacitance, capacitance_line = pin.attributes.get("capacitance", ("0", None))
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
                    "index_line": index[1] if index else None,
                }
            arcs.append({"type": timing_type, "related": related, "tables": tables})
        pins[pin.name] = {"direction": direction, "arcs": arcs, "capacitance": float(capacitance),
                          "capacitance_line": capacitance_line}
    return pins, problems


def library_group(root):
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ValueError("expected one library group, found %d" % len(libraries))
    return libraries[0]


def decode_checks(lines):
    # Drop the warning that two clocks have no common period
    text = "".join(line for line in lines if not line.startswith("[WARNING STA-1010]")).strip()
    if text and text != "No paths found.":
        return json.loads(text)["checks"]
    return []


def read_sections(path):
    """Reports of a port path file: [(load, clock ports, {(port, direction, edge, delay): [check]})]."""
    sections = []
    key = None
    chunks = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("### "):
                words = line.split()
                if words[1] == "load" and len(words) == 3:
                    chunks = {}
                    sections.append((float(words[2]), set(), chunks))
                    key = None
                elif chunks is None:
                    raise ValueError("report before the first load in %s: %s" % (path, line.strip()))
                elif words[1] == "clock" and len(words) == 3:
                    sections[-1][1].add(words[2])
                    key = None
                elif words[1] == "port" and len(words) == 6:
                    key = tuple(words[2:])
                    chunks[key] = []
                else:
                    raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
            elif key is not None:
                chunks[key].append(line)
            elif line.strip():
                raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
    if not sections:
        raise ValueError("no output load in %s" % path)
    return [(load, clocks, {key: decode_checks(lines) for key, lines in chunks.items()})
            for load, clocks, chunks in sections]


def read_paths(path):
    """Flat worst paths by port: {port: {(direction, edge, delay): [check]}}, clocks, load."""
    sections = read_sections(path)
    if len(sections) != 1:
        raise ValueError("expected one load in %s, found %d" % (path, len(sections)))
    load, clocks, reports = sections[0]
    ports = {}
    for (port, direction, edge, delay), checks in reports.items():
        ports.setdefault(port, {})[(direction, edge, delay)] = checks
    return ports, clocks, load


def read_output_arrivals(path):
    """Earliest output paths at several loads: {port: {edge: [(load, check)]}}."""
    outputs = {}
    for load, _, reports in read_sections(path):
        for (port, direction, edge, delay), checks in reports.items():
            if direction != "output" or delay != "min":
                raise ValueError("%s: %s %s %s report in %s" % (port, direction, edge, delay, path))
            outputs.setdefault(port, {}).setdefault(edge, []).extend((load, check) for check in checks)
    return outputs


def picoseconds(seconds):
    return seconds * 1e12


def femtofarads(farads):
    return farads * 1e15


def input_figures(checks, delay):
    """Worst setup (max) or hold (min) figure by capture clock, in the port's own frame."""
    figures = {}
    for check in checks:
        if check.get("target_clock_edge") != "rise":
            raise ValueError("%s: capture on a %s edge" % (check["endpoint"], check.get("target_clock_edge")))
        # The path's arrivals count from its launch edge, and the capture
        # clock's from the capture edge. data_arrival_time adds the launch
        # edge, which is not 0 where the capture clock has another period
        # (scan_en into ring_clk flops in func is launched at 19,992 ps).
        port_arrival = check["source_path"][0]["arrival"]
        data = picoseconds(check["source_path"][-1]["arrival"] - port_arrival)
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
    """Latest (max) or earliest (min) arrival at the port by launch clock, with its check."""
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
        figures[clock] = (figure, check["startpoint"], check)
    return figures


def driver_load(check):
    """Load on the net that drives an output port, in fF."""
    for point in reversed(check["source_path"][:-1]):
        if "capacitance" in point:
            return femtofarads(point["capacitance"])
    raise ValueError("%s: no driver capacitance on the path" % check["source_path"][-1]["pin"])


def port_loads(flat, load, delay):
    """Load of every port's own net as flat timing sees it: the smallest of both edges for min, the largest for max."""
    pick = min if delay == "min" else max
    found = {}

    def add(port, value):
        found[port] = pick(found[port], value) if port in found else value

    for port, paths in flat.items():
        for (direction, edge, path_delay), checks in paths.items():
            if path_delay != delay:
                continue
            for check in checks:
                if direction == "input":
                    add(port, femtofarads(check["source_path"][0]["capacitance"]))
                    continue
                add(port, driver_load(check) - load)
                # Take the clock port from the launch clock path, which is timed with the same delay
                clock_port = check["source_clock_path"][0]
                if clock_port.get("cell") == "scutum_attn":
                    add(clock_port["pin"], femtofarads(clock_port["capacitance"]))
    return found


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


def replace_table(lines, table, index, values):
    """Write a new index and new values into a table with an index."""
    if table["index_line"] is None:
        raise ValueError("table on line %d has no index" % (table["line"] + 1))
    text = ",  ".join("%.5f" % value for value in index)
    lines[table["index_line"]] = re.sub(r'index_1\("[^"]*"\)', 'index_1("%s")' % text, lines[table["index_line"]])
    text = ",".join("%.5f" % value for value in values)
    lines[table["line"]] = re.sub(r'values\("[^"]*"\)', 'values("%s")' % text, lines[table["line"]])


def replace_capacitance(lines, pin, value):
    line = pin["capacitance_line"]
    if line is None:
        raise ValueError("pin without a capacitance")
    lines[line] = re.sub(r'capacitance\s*:\s*[-0-9.eE+]+', "capacitance : %.4f" % value, lines[line])


def rename_library(lines, root, name):
    library = library_group(root)
    lines[library.line] = re.sub(r'\([^()]*\)', "(%s)" % name, lines[library.line], count=1)


def early_tables(pin, clock, edge, arrivals):
    """Index, delays and transitions of the earliest path to an output edge, one point a load."""
    points = []
    for load, check in arrivals.get(edge, []):
        if check["source_clock"] != clock:
            continue
        figures = output_figures([check], "min")
        arrival = figures[clock][0]
        slew = picoseconds(check["source_path"][-1]["slew"])
        points.append((load, arrival, slew, driver_load(check) - load))
    loads = sorted(set(point[0] for point in points))
    if len(loads) < 2 or len(loads) != len(points):
        raise ValueError("%s %s from %s: %d earliest paths at %d loads" % (pin, edge, clock, len(points), len(loads)))
    points.sort()
    # The port's own load must not change with the external one, or set_load did not take.
    # The reports give 4 digits, so the own load may differ by 0.01 fF.
    internal = [point[3] for point in points]
    if max(internal) - min(internal) > 0.05:
        raise ValueError("%s %s: own load %.3f to %.3f fF over the loads, so a load was not timed"
                         % (pin, edge, min(internal), max(internal)))
    return points, min(internal)


def fold(arguments):
    """Write the late and the early model from the writer's nominal model and flat timing.

    write_timing_model leaves out set_timing_derate, so every arc is nominal,
    and it writes the latest clock-to-output path only. A timing check of the
    model takes no derate at the top, so setup and hold take the flat figures
    with the block's derate, in both models. The late model keeps the writer's
    clock-to-output tables. The early model gets the earliest paths, timed
    without derate at each load, and the ports' minimum loads, so that the
    top's own derates apply to both.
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
    arrivals = read_output_arrivals(arguments.outputs)

    # Set setup and hold from flat timing
    constraints = 0
    for pin, data in pins.items():
        for arc in data["arcs"]:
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

    late = list(lines)
    rename_library(late, root, "scutum_attn_%s_late" % arguments.corner)
    early = list(lines)
    rename_library(early, root, "scutum_attn_%s_early" % arguments.corner)

    # Write the earliest clock-to-output tables
    # Each table counts from the pin's own early load, which the top adds to
    # its net, so a point of the index is that load plus one external load.
    tables = 0
    own_loads = {}
    for pin, data in pins.items():
        for arc in data["arcs"]:
            if arc["type"] != "rising_edge":
                continue
            series = {}
            for edge in ("rise", "fall"):
                series[edge] = early_tables(pin, arc["related"], edge, arrivals.get(pin, {}))
            own = min(series[edge][1] for edge in series)
            own_loads[pin] = min(own, own_loads.get(pin, own))
            for edge, (points, _) in series.items():
                index = [own + point[0] for point in points]
                for name, column in (("cell_" + edge, 1), (edge + "_transition", 2)):
                    table = arc["tables"].get(name)
                    if table is None:
                        sys.exit("liberty_model: %s has no %s table from %s" % (pin, name, arc["related"]))
                    replace_table(early, table, index, [point[column] for point in points])
                    tables += 1

    # Set the early pin capacitances
    flat_loads = port_loads(flat, load, "min")
    capacitances = 0
    for pin, data in pins.items():
        if data["direction"] == "output":
            value = own_loads.get(pin)
        else:
            value = flat_loads.get(pin)
        if value is not None:
            replace_capacitance(early, data, value)
            capacitances += 1

    for side, name, model_lines, text in (
        ("late", arguments.late, late, "clock-to-output delays are the latest paths, nominal, for the top's late derate"),
        ("early", arguments.early, early, "clock-to-output delays are the earliest paths, nominal, for the top's early "
                                          "derate, and pin capacitances are the minimum loads"),
    ):
        header = [
            "/* Generated by make views (flow/views.tcl): %s timing model of scutum_attn, mode func, corner %s */"
            % (side, arguments.corner),
            "/* Setup and hold values include the block's OCV derate; %s */" % text,
        ]
        with open(name, "w") as handle:
            handle.write("\n".join(header + model_lines))
    print("liberty_model: %d setup and hold values set from flat timing in both models, written to %s"
          % (constraints, arguments.late))
    print("liberty_model: %d earliest clock-to-output tables and %d pin capacitances, written to %s"
          % (tables, capacitances, arguments.early))


def within(model, flat):
    return abs(model - flat) <= TOLERANCE_PS + TOLERANCE_SHARE * abs(flat)


def within_capacitance(model, flat):
    return abs(model - flat) <= CAPACITANCE_FF + CAPACITANCE_SHARE * abs(flat)


def check(arguments):
    """Compare every arc and pin load of one model with flat timing and print one line per port and group."""
    failures = []
    notes = []

    def fail(text):
        failures.append(text)
        print("FAIL " + text)

    side = arguments.model
    delay = "min" if side == "early" else "max"
    root, _, unparsed = parse_liberty(arguments.model_file)
    for number, text in unparsed:
        fail("unparsed model line %d: %s" % (number, text.strip()))
    pins, problems = model_arcs(root)
    for problem in problems:
        fail(problem)
    library = library_group(root).name
    if not library.endswith("_" + side):
        fail("library %s is not named as the %s model" % (library, side))
    flat, clocks, load = read_paths(arguments.paths)
    derates = sdc_derates(arguments.sdc)
    print("check_liberty: %s model %s against %s, %d ports, outputs at %.1f fF, derates %.2f early and %.2f late"
          % (side, arguments.model_file, arguments.paths, len(flat) + len(clocks), load,
             derates["early"], derates["late"]))
    print("check_liberty: tolerance %.1f ps + %.1f%% of the flat figure, %.2f fF + %.0f%% on pin loads"
          % (TOLERANCE_PS, 100 * TOLERANCE_SHARE, CAPACITANCE_FF, 100 * CAPACITANCE_SHARE))

    worst = {}

    def record(group, difference, where):
        if abs(difference) >= abs(worst.get(group, (0.0, ""))[0]):
            worst[group] = (difference, where)

    for clock in sorted(clocks):
        if clock not in pins:
            fail("%s: clock port missing from the model" % clock)
    for pin in sorted(set(pins) - set(flat) - clocks - {"VDD", "VSS"}):
        fail("%s: pin in the model but not in the design" % pin)

    # Compare the pin loads
    flat_loads = port_loads(flat, load, delay)
    for port in sorted(flat_loads):
        if port not in pins:
            continue
        model_value = pins[port]["capacitance"]
        record("pin load", model_value - flat_loads[port], port)
        if not within_capacitance(model_value, flat_loads[port]):
            fail("%s pin load: %.4f / %.4f fF" % (port, model_value, flat_loads[port]))

    for port in sorted(flat):
        paths = flat[port]
        direction = "input" if ("input", "rise", "max") in paths else "output"
        if port not in pins:
            fail("%s: port missing from the model" % port)
            continue
        model_direction, arcs, capacitance = pins[port]["direction"], pins[port]["arcs"], pins[port]["capacitance"]
        if model_direction != direction:
            fail("%s: %s in the model, %s in the design" % (port, model_direction, direction))
            continue
        seen = set()
        if direction == "input":
            for kind, check_delay in (("setup", "max"), ("hold", "min")):
                by_edge = {edge: input_figures(paths[(direction, edge, check_delay)], check_delay)
                           for edge in ("rise", "fall")}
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
                        record("%s %s" % (kind, "core" if clock == "core_clk" else clock), difference,
                               "%s %s" % (port, edge))
                        if not within(model_value, flat_value):
                            good = False
                            parts[-1] += " off by %.1f" % difference
                    line = "%s %s %s: %s ps" % (port, kind, clock, ", ".join(parts))
                    if good:
                        print("ok   " + line)
                    else:
                        fail(line)
        else:
            by_edge = {edge: output_figures(paths[(direction, edge, delay)], delay) for edge in ("rise", "fall")}
            clock_names = set(by_edge["rise"]) | set(by_edge["fall"])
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
                    if clock not in by_edge[edge] or table is None or table["index"] is None:
                        fail("%s clock-to-output %s %s: can't be timed" % (port, clock, edge))
                        good = False
                        continue
                    # OpenSTA adds the output pin's own capacitance to the load
                    nominal = interpolate(table, load + capacitance)
                    model_value = nominal * derates[side]
                    flat_value = by_edge[edge][clock][0]
                    difference = model_value - flat_value
                    parts.append("%s %.1f / %.1f" % (edge, model_value, flat_value))
                    record("clock-to-output %s" % ("core" if clock == "core_clk" else clock), difference,
                           "%s %s" % (port, edge))
                    if not within(model_value, flat_value):
                        good = False
                        parts[-1] += " off by %.1f" % difference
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

    print("check_liberty: summary of the %s model %s" % (side, arguments.model_file))
    for group in sorted(worst):
        difference, where = worst[group]
        unit = "fF" if group == "pin load" else "ps"
        print("  %-26s worst difference %+.2f %s (%s)" % (group, difference, unit, where))
    if notes:
        print("  no arc and no flat path: %s" % " ".join(notes))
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
    fold_parser.add_argument("outputs")
    fold_parser.add_argument("late")
    fold_parser.add_argument("early")
    fold_parser.add_argument("--corner", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("model_file")
    check_parser.add_argument("paths")
    check_parser.add_argument("--model", choices=("early", "late"), required=True)
    check_parser.add_argument("--sdc", default="constraints/func.sdc")
    arguments = parser.parse_args()
    try:
        if arguments.command == "fold":
            fold(arguments)
        else:
            check(arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s can't run: %s" % ("check_liberty" if arguments.command == "check" else "liberty_model", error))
        sys.exit(2)


if __name__ == "__main__":
    main()
