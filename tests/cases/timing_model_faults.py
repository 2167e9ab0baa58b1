#!/usr/bin/env python3
# Writes a copy of a Liberty view with one arc shifted by 20 ps, which the timing model check must report:
# both tables of the setup check of phy_rx_flit[100].
import re
import sys

source, target = sys.argv[1], sys.argv[2]
shift_ps = 20.0
text = open(source).read()

pin = re.search(r'^\s*pin\("phy_rx_flit\[100\]"\) \{\n', text, re.MULTILINE)
if not pin:
    sys.exit(f"{source} has no pin phy_rx_flit[100]")
setup = text.find("timing_type : setup_rising;", pin.end())
group = text.rfind("timing() {", pin.end(), setup)
if setup < 0 or group < 0 or text.find('pin("', pin.end(), setup) >= 0:
    sys.exit(f"phy_rx_flit[100] of {source} has no setup check")

# the timing group ends where its braces balance
depth = 0
for end in range(group, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0 and text[end] == "}":
        break


def shift(match):
    values = ",".join(f"{float(value) + shift_ps:g}" for value in match.group(1).split(","))
    return f'"{values}"'


arc, count = re.subn(r'"([-\d.,e]+)"', shift, text[group:end])
if count == 0:
    sys.exit(f"the setup check of phy_rx_flit[100] in {source} has no values")
open(target, "w").write(text[:group] + arc + text[end:])
