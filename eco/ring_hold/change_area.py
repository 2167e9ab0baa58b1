#!/usr/bin/env python3
"""Print the 40 um square, in microns, centred on the cells that a metal change reconnects.

usage: change_area.py FINAL.def CHANGES.tsv
"""
import re
import sys

SIDE = 40.0


def main():
    definition, changes = sys.argv[1], sys.argv[2]
    names = {line.split("\t")[0] for line in open(changes).read().splitlines()[1:] if line}
    text = open(definition).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if name.replace("\\", "") in names:
            points.append((int(x) / units, int(y) / units))
    if len(points) != len(names):
        sys.exit(f"change_area: {len(points)} of the {len(names)} changed cells found in {definition}")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    left = max(0.0, x - SIDE / 2)
    bottom = max(0.0, y - SIDE / 2)
    print(f"{left:.1f} {bottom:.1f} {left + SIDE:.1f} {bottom + SIDE:.1f}")


if __name__ == "__main__":
    main()
