#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py : design description of a patched copy of the tree
# ----------------------------------------------------------------------------
"""Prints the design description of the copy at FOLDER, with every path of
its RTL, bench, model and specification moved into the copy, so that
sign-off reads the patched files from the project's root.

Usage: eco_design.py COPY/design.json FOLDER
"""

import json
import os
import sys


def moved(folder, path):
    copy = os.path.join(folder, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing from the copy")
    return copy


def main():
    source, folder = sys.argv[1:3]
    with open(source) as channel:
        design = json.load(channel)

    design["files"] = [moved(folder, path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(folder, path) for path in bench["files"]]
    bench["data"] = [moved(folder, path) for path in bench.get("data", [])]
    design["model"] = moved(folder, design["model"])
    for macro in design.get("macros", []):
        macro["model"] = [moved(folder, path) for path in macro.get("model", [])]

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
