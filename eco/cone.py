#!/usr/bin/env python3
# Changed cones between two synthesized netlists

import argparse
import sys
from collections import defaultdict

BUFFER_PREFIXES = ("BUFx", "HB")


def fail(message):
    print(f"CONE FAIL: {message}", flush=True)
    sys.exit(1)


# Read the connections that eco/connections.tcl writes
# Each cell pin has a line of cell, master, pin, direction, net, driver and
# the cell's module.
def read_connections(path):
    cells = {}
    modules = {}
    pins = {}
    loads = defaultdict(list)
    ports = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# connections of "):
        fail(f"{path} does not start with the connections header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{path} line {number}: cannot parse {line!r}")
        cell, master, pin, direction, net, driver, module = fields
        if cell == "port":
            ports[pin] = driver
            continue
        if direction not in ("input", "output", "inout"):
            fail(f"{path} line {number}: unknown direction {direction}")
        cells[cell] = master
        modules[cell] = module
        pins[(cell, pin)] = (direction, net, driver)
        if direction == "input" and driver != "none":
            loads[driver].append(f"{cell}/{pin}")
    if not cells:
        fail(f"{path} holds no cell")
    return cells, pins, loads, ports, modules


# Follow a driver back through buffers of the start netlist
# The flow removes and adds buffers, so a buffer of the synthesized netlist
# may be missing from the database. The database script takes the first of
# these drivers that it finds.
def driver_candidates(driver, cells, pins):
    candidates = [driver]
    while not driver.startswith("port:") and driver != "none":
        cell = driver.rsplit("/", 1)[0]
        if not cells.get(cell, "").startswith(BUFFER_PREFIXES):
            break
        driver = pins[(cell, "A")][2]
        candidates.append(driver)
    return candidates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="connections of the released netlist")
    parser.add_argument("patched", help="connections of the patched netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old_cells, old_pins, old_loads, old_ports, _ = read_connections(args.start)
    new_cells, new_pins, new_loads, new_ports, new_modules = read_connections(args.patched)
    print(f"cone: {len(old_cells)} cells before, {len(new_cells)} after", flush=True)

    # Stop on a removed cell or a changed master
    removed = sorted(set(old_cells) - set(new_cells))
    if removed:
        fail(f"the patch removes {len(removed)} cells, first {removed[0]}")
    for cell in old_cells:
        if old_cells[cell] != new_cells[cell]:
            fail(f"{cell} changed from {old_cells[cell]} to {new_cells[cell]}")
    changed_ports = sorted(port for port in new_ports if old_ports.get(port) != new_ports[port])

    # Sweep the new cells that drive nothing
    added = set(new_cells) - set(old_cells)
    swept = []
    while True:
        dead = []
        for cell in sorted(added):
            outputs = [f"{cell}/{pin}" for (name, pin), (direction, _, _) in new_pins.items()
                       if name == cell and direction == "output"]
            used = [output for output in outputs
                    if any(load.rsplit("/", 1)[0] in set(new_cells) - set(swept) for load in new_loads[output])
                    or output in new_ports.values()]
            if not used:
                dead.append(cell)
        if not dead:
            break
        for cell in dead:
            added.discard(cell)
            swept.append(cell)
    for cell in swept:
        print(f"cone: {cell} ({new_cells[cell]}) drives nothing and is swept", flush=True)

    # Find the pins of start cells whose driver changed
    moved = []
    for (cell, pin), (direction, _, driver) in sorted(old_pins.items()):
        if direction != "input":
            continue
        new_driver = new_pins[(cell, pin)][2]
        if new_driver != driver:
            moved.append((cell, pin, driver, new_driver))
    if changed_ports:
        fail(f"output ports change their driver: {' '.join(changed_ports)}")

    # Write the patch
    # A driver in a start cell is written with its buffer chain. A new
    # cell's output keeps its net name from the patched netlist.
    with open(args.out, "w") as patch:
        patch.write(f"# cone patch from {args.start} to {args.patched}, written by eco/cone.py\n")
        for cell in sorted(added):
            patch.write(f"cell\t{cell}\t{new_cells[cell]}\t{new_modules[cell]}\n")
        for cell in sorted(added):
            for (name, pin), (direction, net, driver) in sorted(new_pins.items()):
                if name != cell:
                    continue
                if direction == "output":
                    patch.write(f"output\t{cell}\t{pin}\t{net}\n")
                    continue
                if driver.rsplit("/", 1)[0] in added:
                    sources = [driver]
                else:
                    sources = driver_candidates(driver, old_cells, old_pins)
                patch.write(f"input\t{cell}\t{pin}\t{' '.join(sources)}\n")
        for cell, pin, driver, new_driver in moved:
            if new_driver.rsplit("/", 1)[0] not in added:
                fail(f"{cell}/{pin} moves to {new_driver}, which is not a new cell")
            driver_cell, driver_pin = driver.rsplit("/", 1)
            driver_net = new_pins[(driver_cell, driver_pin)][1]
            patch.write(f"move\t{cell}\t{pin}\t{' '.join(driver_candidates(driver, old_cells, old_pins))}"
                        f"\t{driver_net}\t{new_driver}\n")

    flops = sum(1 for cell in added if new_cells[cell].startswith("DFF"))
    print(f"cone: {len(added)} cells to add ({flops} flops), {len(swept)} swept, "
          f"{len(moved)} start pins move to a new driver; patch in {args.out}", flush=True)


if __name__ == "__main__":
    main()
