#!/usr/bin/env python3
"""Print a design description whose source paths count from the project's root.

usage: design_paths.py COPY/design.json COPY

The patched copy of the sources keeps paths relative to its own folder, so that tb/run.sh runs there
unchanged; the sign-off configuration of the ECO reads paths from the project's root.
"""
import json
import os
import sys


def rooted(folder, path):
    if not os.path.exists(os.path.join(folder, path)):
        sys.exit(f"design_paths: {path} is not in {folder}")
    return os.path.join(folder, path)


def main():
    source, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [rooted(folder, path) for path in design["files"]]
    design["bench"]["files"] = [rooted(folder, path) for path in design["bench"]["files"]]
    design["model"] = rooted(folder, design["model"])
    design["flow"]["sdc"] = [path for path in design["flow"]["sdc"] if os.path.exists(path)]
    if len(design["flow"]["sdc"]) != 2:
        sys.exit("design_paths: the constraints of both modes must be in the project's root")
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
