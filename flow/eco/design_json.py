#!/usr/bin/env python3
# ============================================================================
# design_json.py : design description of the patched tree
# ============================================================================
"""design_json.py SOURCE.json TREE OUT.json

Writes the design description of a level for the sign-off command's ECO
configuration: the file lists, the model and the bench of SOURCE.json (the
patched tree's own description) with every project path moved into TREE.
The written file is generated and is never committed.
"""

import json
import os
import sys


def moved(path, tree):
    return os.path.join(tree, path) if not os.path.isabs(path) else path


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    source, tree, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, tree) for path in design["files"]]
    design["model"] = moved(design["model"], tree)
    bench = design.get("bench")
    if bench is None:
        raise SystemExit(f"design_json: {source} has no bench")
    bench["files"] = [moved(path, tree) for path in bench["files"]]

    for path in design["files"] + bench["files"] + [design["model"]]:
        if not os.path.isfile(path):
            raise SystemExit(f"design_json: {path} is missing")
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
