# Spare cell check

import argparse
import json
import os
import re
import sys
import traceback

import numpy
from openroad import Design, Tech

SHARE_RANGE_PCT = (1.0, 2.0)
HALO_UM = 2.0
STRAP_LAYER = "M5"
STRAP_MARGIN_UM = 0.054
PORT_BAND_UM = 2.16
PORT_REACH_UM = 3.0
TIE_CLASSES = {"tie_low": 0, "tie_high": 1}
TIE_NETS = {0: "low", 1: "high"}
# Cells that the share leaves out besides macros and spares
NOT_LOGIC = ("TAPCELL", "TIE", "FILLER", "DECAP")
SHOWN = 8

failures = 0


def step(text):
    print(f"check_spares: {text}", flush=True)


def judge(ok, item, detail, offenders=()):
    global failures
    if ok:
        print(f"PASS {item}: {detail}", flush=True)
        return
    failures += 1
    first = f"; first miss {offenders[0]}" if offenders else ""
    count = f", {len(offenders)} {'miss' if len(offenders) == 1 else 'misses'}" if offenders else ""
    print(f"FAIL {item}: {detail}{count}{first}", flush=True)
    for line in list(offenders)[1:SHOWN]:
        print(f"    {line}")
    if len(offenders) > SHOWN:
        print(f"    and {len(offenders) - SHOWN} more")


def stop(item, detail):
    judge(False, item, detail)
    step(f"FAILED, {failures} items failed")
    sys.exit(1)


def read_plan(path):
    with open(path) as handle:
        plan = json.load(handle)
    cells = []
    for entry in plan["cluster"]:
        for k in range(entry["count"]):
            name = entry["class"] + (str(k) if entry["count"] > 1 else "")
            cells.append({"name": name, "class": entry["class"], "master": entry["master"], "row": entry["row"],
                          "inputs": list(entry["inputs"]), "ties": dict(entry["ties"])})
    if set(TIE_CLASSES) - {cell["class"] for cell in cells}:
        raise ValueError("the plan has no tie_low or tie_high class")
    return cells, float(plan["distance_um"])


def read_places(path):
    places = {}
    unparsed = []
    pattern = re.compile(r"^(\d+) (spare_(\d+)_\w+) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90)$")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        unparsed.append("line 1: no comment line first")
        lines = [""] + lines
    for number, line in enumerate(lines[1:], 2):
        match = pattern.match(line.strip())
        if not match or match.group(1) != match.group(3) or match.group(2) in places:
            unparsed.append(f"line {number}: {line!r}")
            continue
        places[match.group(2)] = {"cluster": int(match.group(1)), "master": match.group(4),
                                  "x": float(match.group(5)), "y": float(match.group(6)), "orient": match.group(7)}
    return places, unparsed


def box_of(inst):
    box = inst.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlapping(boxes, keep_outs):
    """Index pairs (box, keep-out) that share area."""
    if not len(boxes) or not len(keep_outs):
        return []
    a = numpy.asarray(boxes)[:, None, :]
    b = numpy.asarray(keep_outs)[None, :, :]
    hit = (a[..., 0] < b[..., 2]) & (b[..., 0] < a[..., 2]) & (a[..., 1] < b[..., 3]) & (b[..., 1] < a[..., 3])
    return list(zip(*numpy.nonzero(hit)))


def main():
    parser = argparse.ArgumentParser(prog="check_spares.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--places", required=True)
    arguments = parser.parse_args(sys.argv[1:])

    # Read the plan, the places and the database
    for item, path in (("plan", arguments.plan), ("places", arguments.places), ("database", arguments.odb)):
        if not os.path.isfile(path):
            stop(item, f"{path} does not exist")
    try:
        plan, distance_rule = read_plan(arguments.plan)
    except (OSError, ValueError, KeyError, TypeError) as error:
        stop("plan", f"{arguments.plan} could not be read: {error}")
    step(f"plan {arguments.plan}: {len(plan)} cells a cluster, distance rule {distance_rule:g} um")
    places, unparsed = read_places(arguments.places)
    judge(not unparsed and bool(places), "places",
          f"{len(places)} cells read from {arguments.places}, {len(unparsed)} lines unparsed", unparsed)
    if not places:
        stop("places", "no cell to check")

    step(f"reading {arguments.odb}")
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    if block is None:
        stop("database", f"{arguments.odb} holds no block")
    dbu = block.getDefUnits()

    def um(value):
        return value / dbu

    instances = {inst.getName(): inst for inst in block.getInsts()}
    step(f"{len(instances)} instances in block {block.getName()}, {dbu} database units a micron")

    clusters = sorted({place["cluster"] for place in places.values()})
    planned = {}
    for cluster in clusters:
        for cell in plan:
            planned[f"spare_{cluster}_{cell['name']}"] = dict(cell, cluster=cluster)
    present = {name: instances[name] for name in planned if name in instances}

    # Check the clusters and their cells by class
    offenders = []
    for cluster in clusters:
        listed = {name for name, place in places.items() if place["cluster"] == cluster}
        wanted = {name for name, cell in planned.items() if cell["cluster"] == cluster}
        missing = sorted(name for name in wanted if name not in instances)
        if len(missing) == len(wanted):
            offenders.append(f"cluster {cluster}: none of its {len(wanted)} cells is in the database")
        elif missing:
            offenders.append(f"cluster {cluster}: {len(missing)} cells missing, first {missing[0]}")
        if listed != wanted:
            offenders.append(f"cluster {cluster}: the places file lists {sorted(listed ^ wanted)[:3]} against the plan")
        for name in sorted(wanted & listed):
            if places[name]["master"] != planned[name]["master"]:
                offenders.append(f"{name}: the places file gives {places[name]['master']}, the plan {planned[name]['master']}")
    for name, inst in present.items():
        master = inst.getMaster().getName()
        if master != planned[name]["master"]:
            offenders.append(f"{name} is a {master}, the plan asks for {planned[name]['master']}")
    extra = sorted(name for name in instances if name.startswith("spare_") and name not in planned)
    for name in extra:
        offenders.append(f"{name} is named as a spare but is not planned")
    if clusters != list(range(len(clusters))):
        offenders.append(f"clusters are not numbered 0 to {len(clusters) - 1}")
    judge(not offenders, "clusters",
          f"{len(clusters)} clusters of {len(plan)} cells in the places file, {len(present)} of {len(planned)} planned cells"
          f" in the database, {len(extra)} other instances named spare_*", offenders)

    # Measure the spare area and its share
    # Logic cells are the standard cells other than spares, taps, tie cells
    # and fill (TAPCELL*, TIE*, FILLER*, DECAP*); macros are left out too.
    spare_area = 0.0
    logic_area = 0.0
    for name, inst in instances.items():
        master = inst.getMaster()
        area = um(master.getWidth()) * um(master.getHeight())
        if name in planned:
            spare_area += area
        elif not master.isBlock() and not master.getName().startswith(NOT_LOGIC) and not name.startswith("spare_"):
            logic_area += area
    share = 100.0 * spare_area / logic_area if logic_area else float("inf")
    share_with = 100.0 * spare_area / (logic_area + spare_area) if logic_area + spare_area else float("inf")
    low, high = SHARE_RANGE_PCT
    judge(low <= share <= high, "share",
          f"{len(clusters)} clusters, {len(present)} cells, {spare_area:.1f} um2, {share:.2f}% of the {logic_area:.1f} um2"
          f" of logic cells (standard cells less spares, taps, tie and fill cells) and {share_with:.2f}% of logic and"
          f" spares together, limit {low:g}% to {high:g}%")

    # Check that every spare is fixed at its planned place
    offenders = []
    for name, inst in present.items():
        place = places.get(name)
        if place is None:
            continue
        status = inst.getPlacementStatus()
        x, y = inst.getLocation()
        want = (round(place["x"] * dbu), round(place["y"] * dbu))
        if status not in ("FIRM", "LOCKED") or not inst.isDoNotTouch():
            offenders.append(f"{name} is {status}{'' if inst.isDoNotTouch() else ' and not dont_touch'}")
        if (x, y) != want or inst.getOrient() != place["orient"]:
            offenders.append(f"{name} at ({um(x):.3f}, {um(y):.3f}) {inst.getOrient()}, planned at"
                             f" ({place['x']:.3f}, {place['y']:.3f}) {place['orient']}")
    judge(not offenders, "fixed",
          f"{len(present)} cells against their planned place and orientation, FIRM or LOCKED and dont_touch",
          offenders)

    # Check the rows of each cluster
    # Row A lies below row B, each cell on a row of its own orientation and
    # on the site grid, and no two spares overlap.
    row_list = [row for row in block.getRows() if row.getSite().getClass() == "CORE"]
    rows_at = {}
    for row in row_list:
        box = row.getBBox()
        rows_at.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), row.getOrient(), row.getSpacing()))
    offenders = []
    for cluster in clusters:
        heights = {"A": set(), "B": set()}
        for cell in plan:
            name = f"spare_{cluster}_{cell['name']}"
            if name in present:
                heights[cell["row"]].add(present[name].getBBox().yMin())
        if len(heights["A"]) > 1 or len(heights["B"]) > 1:
            offenders.append(f"cluster {cluster}: row A at {sorted(heights['A'])}, row B at {sorted(heights['B'])}")
        elif heights["A"] and heights["B"]:
            bottom, top = heights["A"].pop(), heights["B"].pop()
            if top - bottom != block.getRows()[0].getSite().getHeight():
                offenders.append(f"cluster {cluster}: row B at {um(top):.3f} um is not the row above row A at {um(bottom):.3f} um")
    for name, inst in present.items():
        x0, y0, x1, _ = box_of(inst)
        fits = [row for row in rows_at.get(y0, []) if row[0] <= x0 and x1 <= row[1]]
        if not fits:
            offenders.append(f"{name} at ({um(x0):.3f}, {um(y0):.3f}) lies in no row")
        elif fits[0][2] != inst.getOrient() or (x0 - fits[0][0]) % fits[0][3]:
            offenders.append(f"{name} is {inst.getOrient()} at x {um(x0):.3f}, off the orientation or site grid of its row")
    names = list(present)
    boxes = [box_of(present[name]) for name in names]
    for i, j in overlapping(boxes, boxes):
        if i < j:
            offenders.append(f"{names[i]} overlaps {names[j]}")
    judge(not offenders, "rows",
          f"{len(present)} cells of {len(clusters)} clusters against the rows, their site grid and each other, row B"
          f" above row A", offenders)

    # Check the ties of every input
    offenders = []
    tie_nets = 0
    for cluster in clusters:
        prefix = f"spare_{cluster}_"
        members = {name for name, cell in planned.items() if cell["cluster"] == cluster}
        for cell in plan:
            name = prefix + cell["name"]
            inst = present.get(name)
            if inst is None:
                continue
            inputs = {mterm.getName() for mterm in inst.getMaster().getMTerms()
                      if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")}
            if inputs != set(cell["inputs"]) or set(cell["ties"]) != inputs:
                offenders.append(f"{name}: inputs {sorted(inputs)}, the plan ties {sorted(cell['ties'])}")
            for pin in sorted(inputs):
                state = cell["ties"].get(pin)
                iterm = inst.findITerm(pin)
                net = iterm.getNet() if iterm else None
                if state is None:
                    continue
                tie = prefix + TIE_NETS[state]
                tie_cell = prefix + ("tie_high" if state else "tie_low")
                if net is None:
                    offenders.append(f"{name}/{pin} has no net, planned on {tie} from {tie_cell}")
                    continue
                drivers = [other.getInst().getName() + "/" + other.getMTerm().getName()
                           for other in net.getITerms() if other.getIoType() in ("OUTPUT", "INOUT")]
                drivers += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                if len(drivers) != 1 or not drivers[0].startswith(tie_cell + "/") or net.getName() != tie:
                    offenders.append(f"{name}/{pin} is on net {net.getName()} driven by {drivers}, planned on {tie}"
                                     f" from {tie_cell}")
        for kind in TIE_CLASSES:
            inst = present.get(prefix + kind)
            if inst is None:
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getIoType() != "OUTPUT" or net is None:
                    continue
                tie_nets += 1
                outside = [other.getInst().getName() for other in net.getITerms() if other.getInst().getName() not in members]
                outside += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                if not net.isDoNotTouch():
                    offenders.append(f"tie net {net.getName()} is not dont_touch")
                if outside:
                    offenders.append(f"tie net {net.getName()} reaches {len(outside)} pins outside cluster {cluster},"
                                     f" first {outside[0]}")
    judge(not offenders, "inputs tied",
          f"inputs of {len(present)} cells against their own cluster's planned ties, {tie_nets} tie nets against"
          f" pins outside their cluster", offenders)

    # Check that no output drives a load
    offenders = []
    outputs = 0
    for name, inst in present.items():
        if planned[name]["class"] in TIE_CLASSES:
            continue
        for iterm in inst.getITerms():
            if iterm.getIoType() != "OUTPUT" or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            outputs += 1
            net = iterm.getNet()
            if net is None:
                continue
            loads = [other for other in net.getITerms() if other != iterm]
            if loads or net.getBTerms():
                offenders.append(f"{name}/{iterm.getMTerm().getName()} drives net {net.getName()} with"
                                 f" {len(loads) + len(net.getBTerms())} other pins")
    judge(not offenders, "outputs open", f"{outputs} spare outputs against any load", offenders)

    # Measure the distance from every row site to the nearest cluster
    # Site centers are taken row by row against the center of each cluster's
    # bounding box, in database units.
    centers = []
    for cluster in clusters:
        boxes = [box_of(inst) for name, inst in present.items() if planned[name]["cluster"] == cluster]
        if boxes:
            x0 = min(box[0] for box in boxes)
            y0 = min(box[1] for box in boxes)
            x1 = max(box[2] for box in boxes)
            y1 = max(box[3] for box in boxes)
            centers.append((cluster, (x0 + x1) / 2.0, (y0 + y1) / 2.0))
    if not centers or not row_list:
        judge(False, "distance", f"{len(centers)} cluster centers and {len(row_list)} rows, nothing to measure")
    else:
        center_x = numpy.array([center[1] for center in centers])
        center_y = numpy.array([center[2] for center in centers])
        worst = -1.0
        worst_at = None
        sites = 0
        for row in row_list:
            if row.getDirection() != "HORIZONTAL":
                raise RuntimeError(f"row {row.getName()} is not horizontal")
            site = row.getSite()
            box = row.getBBox()
            xs = box.xMin() + row.getSpacing() * numpy.arange(row.getSiteCount()) + site.getWidth() / 2.0
            y = box.yMin() + site.getHeight() / 2.0
            distance = numpy.abs(xs[:, None] - center_x[None, :]) + numpy.abs(y - center_y)[None, :]
            nearest = distance.min(axis=1)
            far = int(nearest.argmax())
            sites += len(xs)
            if nearest[far] > worst:
                worst = float(nearest[far])
                worst_at = (xs[far], y, centers[int(distance[far].argmin())][0])
        judge(um(worst) <= distance_rule, "distance",
              f"{sites} row sites in {len(row_list)} rows against {len(centers)} cluster centers, worst"
              f" {um(worst):.2f} um at ({um(worst_at[0]):.3f}, {um(worst_at[1]):.3f}) from cluster {worst_at[2]},"
              f" rule {distance_rule:g} um")

    # Collect the keep-outs
    # Macros with their halo, taps and end caps, M5 supply straps widened by
    # one site each side, and the port bands along the core edges.
    keep_outs = []
    labels = []
    macros = 0
    halo = round(HALO_UM * dbu)
    for name, inst in instances.items():
        master = inst.getMaster()
        if master.isBlock():
            x0, y0, x1, y1 = box_of(inst)
            keep_outs.append((x0 - halo, y0 - halo, x1 + halo, y1 + halo))
            labels.append(f"macro {name} with its halo")
            macros += 1
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or master.getName().startswith("TAPCELL"):
            keep_outs.append(box_of(inst))
            labels.append(f"tap {name}")
    macro_and_taps = len(keep_outs)
    margin = round(STRAP_MARGIN_UM * dbu)
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            raise RuntimeError(f"no net {net_name}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia() or sbox.getTechLayer().getName() != STRAP_LAYER:
                    continue
                if sbox.getDY() > sbox.getDX():
                    keep_outs.append((sbox.xMin() - margin, sbox.yMin(), sbox.xMax() + margin, sbox.yMax()))
                else:
                    keep_outs.append((sbox.xMin(), sbox.yMin() - margin, sbox.xMax(), sbox.yMax() + margin))
                labels.append(f"{net_name} {STRAP_LAYER} strap at x {um(sbox.xMin()):.3f}")
    straps = len(keep_outs) - macro_and_taps
    if straps == 0:
        raise RuntimeError(f"no {STRAP_LAYER} supply straps found")
    core = block.getCoreArea()
    band = round(PORT_BAND_UM * dbu)
    reach = round(PORT_REACH_UM * dbu)
    bands = 0
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if y < core.yMin():
                keep_outs.append((x - reach, core.yMin(), x + reach, core.yMin() + band))
            elif y > core.yMax():
                keep_outs.append((x - reach, core.yMax() - band, x + reach, core.yMax()))
            elif x < core.xMin():
                keep_outs.append((core.xMin(), y - reach, core.xMin() + band, y + reach))
            else:
                keep_outs.append((core.xMax() - band, y - reach, core.xMax(), y + reach))
            labels.append(f"port band of {bterm.getName()}")
            bands += 1

    # Check the spares against the keep-outs
    names = list(present)
    hits = overlapping([box_of(present[name]) for name in names], keep_outs)
    offenders = [f"{names[i]} overlaps the {labels[k]}" for i, k in hits]
    judge(not hits, "keep-outs",
          f"{len(names)} cells against {macros} macros with a {HALO_UM:g} um halo, {macro_and_taps - macros} taps,"
          f" {straps} {STRAP_LAYER} supply straps widened {STRAP_MARGIN_UM} um each side and {bands} port bands"
          f" ({PORT_BAND_UM} um deep, {PORT_REACH_UM:g} um beside each pin), {len({i for i, _ in hits})} cells overlap",
          offenders)

    if failures:
        step(f"FAILED, {failures} items failed")
        sys.exit(1)
    step("passed")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        print("FAIL check: the check could not run to its end", flush=True)
        sys.exit(2)
