#!/usr/bin/env python3
"""Abstract check: pin edges and layers, obstruction layers, supply straps"""

import re
import sys
import tomllib

# Pin plan of the integration notes: edge, layer and pin count by port group
PLAN = [
    ("north", "M5", 258, re.compile(r"^kv_")),
    ("west", "M4", 34, re.compile(r"^query_")),
    ("east", "M4", 66, re.compile(r"^out_")),
    ("south", "M5", 55, re.compile(r"^(ring_|scan_|core_clk$|core_rst_n$|ring_clk$|ring_rst_n$)")),
]
BLOCK_LAYERS = ["M%d" % level for level in range(1, 8)]
SUPPLY_LAYER = "M7"
EDGE_TOLERANCE = 0.001

failures = 0


def judge(ok, what, detail):
    global failures
    if ok:
        print("ok   %s: %s" % (what, detail))
    else:
        print("FAIL %s: %s" % (what, detail))
        failures += 1


def parse_lef(path):
    """Macro size, pins {name: {use, direction, shapes [(layer, rect)]}} and obstructions."""
    size = None
    pins = {}
    obstructions = []
    unparsed = []
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, 1):
        text = raw.strip()
        words = text.rstrip(";").split()
        if not text or text.startswith("#"):
            continue
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "MACRO"):
            continue
        if text in ("END UNITS", "END LIBRARY", "END scutum_attn"):
            continue
        if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            pins[pin] = {"use": None, "direction": None, "shapes": []}
            section = "pin"
        elif words[0] in ("DIRECTION", "USE") and section == "pin" and len(words) == 2:
            pins[pin][words[0].lower()] = words[1]
        elif text == "PORT" and section == "pin":
            layer = None
        elif text == "OBS":
            section = "obs"
            layer = None
        elif words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
            rect = tuple(float(value) for value in words[1:])
            if section == "pin":
                pins[pin]["shapes"].append((layer, rect))
            elif section == "obs":
                obstructions.append((layer, rect))
            else:
                unparsed.append((number, raw))
        elif text == "END" and section in ("pin", "obs"):
            layer = None
            if section == "obs":
                section = None
        elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
            section = None
            pin = None
        else:
            unparsed.append((number, raw))
    return size, pins, obstructions, unparsed


def edges_touched(rect, width, height):
    x0, y0, x1, y1 = rect
    touched = []
    if abs(x0) <= EDGE_TOLERANCE:
        touched.append("west")
    if abs(x1 - width) <= EDGE_TOLERANCE:
        touched.append("east")
    if abs(y0) <= EDGE_TOLERANCE:
        touched.append("south")
    if abs(y1 - height) <= EDGE_TOLERANCE:
        touched.append("north")
    return touched


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef.py LEF POWER_TOML")
    lef, power = sys.argv[1:]
    print("check_lef: reading %s and the feed points of %s" % (lef, power))
    size, pins, obstructions, unparsed = parse_lef(lef)
    judge(not unparsed, "lines", "%d unparsed %s" % (len(unparsed), unparsed[:3]))
    judge(size is not None, "outline", "SIZE %s" % (size,))
    if size is None:
        sys.exit(1)
    width, height = size

    # Signal pins on their edge and layer
    counts = {edge: 0 for edge, _, _, _ in PLAN}
    for name in sorted(pins):
        pin = pins[name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plan = [entry for entry in PLAN if entry[3].match(name)]
        if len(plan) != 1:
            judge(False, "pin %s" % name, "in no group of the pin plan")
            continue
        edge, layer, _, _ = plan[0]
        shapes = pin["shapes"]
        problems = []
        if not shapes:
            problems.append("no shape")
        for shape_layer, rect in shapes:
            touched = edges_touched(rect, width, height)
            if shape_layer != layer:
                problems.append("on %s" % shape_layer)
            if touched != [edge]:
                problems.append("on the %s edge" % ("/".join(touched) or "no"))
            if edge == "north" and (rect[0] + rect[2]) / 2 > width / 2:
                problems.append("east of the middle at x %.3f" % ((rect[0] + rect[2]) / 2))
        if problems:
            judge(False, "pin %s" % name, "%s expected on the %s edge on %s" % (", ".join(problems), edge, layer))
        else:
            counts[edge] += 1
    for edge, layer, expected, _ in PLAN:
        judge(counts[edge] == expected, "%s edge" % edge, "%d pins on %s, %d in the pin plan" % (counts[edge], layer, expected))

    # Obstructions and supply pins
    layers = sorted({layer for layer, _ in obstructions})
    judge(bool(obstructions) and set(layers) <= set(BLOCK_LAYERS), "obstructions",
          "on %s, allowed %s to %s" % (" ".join(layers), BLOCK_LAYERS[0], BLOCK_LAYERS[-1]))
    straps = {}
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or pin["use"] != use:
            judge(False, "supply %s" % net, "no %s pin" % use)
            continue
        other = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
        straps[net] = [rect for layer, rect in pin["shapes"] if layer == SUPPLY_LAYER]
        judge(not other and straps[net], "supply %s" % net, "%d straps on %s, other layers %s" % (
            len(straps[net]), SUPPLY_LAYER, other or "none"))

    # Feed points of the top's M8 straps on the block's M7 straps
    with open(power, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net, rects in straps.items():
        points = sources.get(net, [])
        missed = []
        fed = set()
        for layer, x, y in points:
            hits = [index for index, (x0, y0, x1, y1) in enumerate(rects)
                    if layer == SUPPLY_LAYER and x0 <= x <= x1 and y0 <= y <= y1]
            if hits:
                fed.update(hits)
            else:
                missed.append("(%.3f, %.3f)" % (x, y))
        judge(points and not missed, "feed points %s" % net,
              "%d of %d on a %s strap of the abstract %s" % (len(points) - len(missed), len(points), net, " ".join(missed[:4])))
        judge(len(fed) == len(rects), "fed straps %s" % net, "%d of %d straps have a feed point" % (len(fed), len(rects)))

    if failures:
        print("check_lef: FAIL, %d misses" % failures)
        sys.exit(1)
    print("check_lef: passed")


if __name__ == "__main__":
    main()
