# Faulty spare cells for the spare check

import argparse
import sys

import odb
from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser(prog="bad_spares.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--remove-cluster", type=int, metavar="N")
    fault.add_argument("--move", metavar="INSTANCE")
    parser.add_argument("--sites", type=int, default=3)
    arguments = parser.parse_args(sys.argv[1:])

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    print(f"bad_spares: from {arguments.odb}", flush=True)

    # Remove one whole cluster with its tie nets
    if arguments.remove_cluster is not None:
        prefix = f"spare_{arguments.remove_cluster}_"
        cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
        nets = {iterm.getNet().getName(): iterm.getNet() for inst in cells
                if inst.getName() in (prefix + "tie_low", prefix + "tie_high")
                for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet()}
        nets = list(nets.values())
        if not cells:
            sys.exit(f"bad_spares: no instance named {prefix}*")
        for net in nets:
            net.setDoNotTouch(False)
        for inst in cells:
            inst.setDoNotTouch(False)
            odb.dbInst_destroy(inst)
        for net in nets:
            odb.dbNet_destroy(net)
        print(f"bad_spares: cluster {arguments.remove_cluster} removed, {len(cells)} cells and {len(nets)} tie nets")

    # Move one spare cell along its row
    if arguments.move is not None:
        inst = block.findInst(arguments.move)
        if inst is None:
            sys.exit(f"bad_spares: no instance {arguments.move}")
        # Release the cell to move it, then fix it again as the flow left it
        status = inst.getPlacementStatus()
        x, y = inst.getLocation()
        step = arguments.sites * inst.getMaster().getSite().getWidth()
        inst.setDoNotTouch(False)
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + step, y)
        inst.setPlacementStatus(status)
        inst.setDoNotTouch(True)
        print(f"bad_spares: {arguments.move} moved {arguments.sites} sites east, from x {x} to {x + step} database units")

    design.writeDb(arguments.out)
    print(f"bad_spares: wrote {arguments.out}")


if __name__ == "__main__":
    main()
