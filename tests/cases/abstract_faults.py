#!/usr/bin/env python3
# Writes a copy of the abstract with two faults, each of which the abstract check must report: one receive
# pin moved 0.96 um west along the south edge, and the M3 obstruction cut back so that it no longer covers
# the top 20 um of the block.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pin = re.search(r"^  PIN phy_rx_flit\[100\]\n.*?^  END phy_rx_flit\[100\]\n", text, re.MULTILINE | re.DOTALL)
if not pin:
    sys.exit(f"{source} has no pin phy_rx_flit[100]")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1 - 0.96:.3f} {y1:g} {x2 - 0.96:.3f} {y2:g} ;"


moved, count = re.subn(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, pin.group(0))
if count != 1:
    sys.exit(f"phy_rx_flit[100] of {source} has {count} shapes, not one")
text = text[:pin.start()] + moved + text[pin.end():]

size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
width, height = float(size.group(1)), float(size.group(2))
obstruction = re.compile(r"(^\s+LAYER M3 ;\n\s+RECT\s+)0 0 [\d.]+ [\d.]+( ;)", re.MULTILINE)
obstructions = text[text.index("\n  OBS\n"):]
cut, count = obstruction.subn(rf"\g<1>0 0 {width:g} {height - 20:g}\g<2>", obstructions)
if count != 1:
    sys.exit(f"{source} has {count} whole-block M3 obstructions, not one")
text = text[:text.index("\n  OBS\n")] + cut
open(target, "w").write(text)
