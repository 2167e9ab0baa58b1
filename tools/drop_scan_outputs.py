"""Copy a flat netlist with the scan outputs turned into internal wires.

Equivalence with the RTL is proved in functional mode, where the scan outputs carry no function.
"""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

header_end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = text[header_end:]
body, count = re.subn(r"^\s*output\s+\[16:0\]\s+scan_out;", " wire [16:0] scan_out;", body, count=1, flags=re.M)
if count != 1 or header == text[:header_end]:
    sys.exit(f"{source}: no scan_out port to drop")

open(target, "w").write(header + body)
