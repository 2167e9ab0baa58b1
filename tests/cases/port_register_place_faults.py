#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out")
parser.add_argument("--along", nargs=2, action="append", default=[], metavar=("REGISTER", "UM"),
                    help="move a register east along the edge by UM microns")
parser.add_argument("--up", nargs=2, action="append", default=[], metavar=("REGISTER", "ROWS"),
                    help="move a register north by ROWS rows of 0.27 um")
args = parser.parse_args()

text = Path(args.def_file).read_text()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
row_height = 0.27

moves = [(name, round(float(um) * dbu), 0) for name, um in args.along]
moves += [(name, 0, round(int(rows) * row_height * dbu)) for name, rows in args.up]
for name, east, north in moves:
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
    pattern = re.compile(rf"^(\s*- {escaped} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+)", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + east} {int(match.group(3)) + north}{match.group(4)}", text)
    if count != 1:
        print(f"port_register_place_faults: {name} found {count} times in {args.def_file}")
        sys.exit(1)
    print(f"port_register_place_faults: {name} moved {east / dbu:.2f} um east and {north / dbu:.2f} um north")

Path(args.out).write_text(text)
