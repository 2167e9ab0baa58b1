#!/usr/bin/env python3
# Writes a copy of a netlist with three scan faults, each of which the scan shift check must report:
# an open scan input, a scan enable tied low and a clock pin tied low.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
faults = {2000: ("SI", ""), 5000: ("SE", "1'b0"), 8000: ("CLK", "1'b0")}
count = 0


def plant(match):
    global count
    count += 1
    if count not in faults:
        return match.group(0)
    pin, value = faults[count]
    return re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({value})", match.group(0))


text = re.sub(r"\bSDFHx\d+_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);", plant, open(source).read())
if count < max(faults):
    sys.exit(f"{source} has only {count} scan flops")
open(target, "w").write(text)
