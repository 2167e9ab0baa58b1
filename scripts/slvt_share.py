#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL slvt_share: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit-pct", type=float, default=28.0)
parser.add_argument("--macros", nargs="*", default=[])
args = parser.parse_args()

if not Path(args.netlist).exists():
    fail(f"{args.netlist} does not exist")
text = Path(args.netlist).read_text()
body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
if not body:
    fail(f"no module in {args.netlist}")

# threshold of every cell instance; fill, decap and taps are left out, as they switch nothing
thresholds = Counter()
for statement in body.group(1).split(";"):
    statement = statement.strip()
    if not statement or re.match(r"(input|output|inout|wire|assign)\b", statement):
        continue
    cell = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\(", statement)
    if not cell:
        fail(f"unparsed statement in {args.netlist}: {statement[:80]}")
    name = cell.group(1)
    kind = re.fullmatch(r"\w+_ASAP7_75t_(SL|L|R)", name)
    if kind:
        if not PHYSICAL.match(name):
            thresholds[kind.group(1)] += 1
    elif name not in args.macros:
        fail(f"{name} in {args.netlist} is neither a kit cell nor a listed macro")

cells = sum(thresholds.values())
if cells == 0:
    fail(f"no standard cells in {args.netlist}")
share = 100.0 * thresholds["SL"] / cells
figure = (f"{share:.1f}% SLVT ({thresholds['SL']} SLVT, {thresholds['L']} LVT, {thresholds['R']} RVT of {cells} cells "
          f"without fill and taps) in {args.netlist}, limit {args.limit_pct:g}%")
if share > args.limit_pct:
    fail(figure)
print(f"PASS slvt_share: {figure}")
