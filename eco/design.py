#!/usr/bin/env python3
# Design description of the patched copy

import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: design.py PATCHED_DESIGN_JSON SOURCE_FOLDER OUT", file=sys.stderr)
        sys.exit(2)
    patched, folder, out = sys.argv[1], sys.argv[2].rstrip("/"), sys.argv[3]
    design = json.loads(Path(patched).read_text())

    # Point the RTL and bench files at the patched copy
    for key in ("files", "inc"):
        design[key] = [f"{folder}/{name}" for name in design[key]]
    for key in ("files", "inc"):
        design["bench"][key] = [f"{folder}/{name}" for name in design["bench"][key]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            print(f"design.py: FAIL {name} is missing", file=sys.stderr)
            sys.exit(1)
    Path(out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"design.py: {len(design['files'])} RTL and {len(design['bench']['files'])} bench files from {folder}")


if __name__ == "__main__":
    main()
