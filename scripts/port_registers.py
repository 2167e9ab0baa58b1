#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL port_registers: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--port", default="phy_rx_flit", help="bus whose pins are measured")
parser.add_argument("--register", default=r"u_rx_link\.port_flit\\\[(\d+)\\\]\$_DFF_P_",
                    help="component name of the register of bit N, with N as the one group")
args = parser.parse_args()

path = Path(args.def_file)
if not path.exists():
    fail(f"{path} does not exist")
text = path.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"no units in {path}")
dbu = float(units.group(1))

pins = {}
for match in re.finditer(rf"^\s*- {args.port}\[(\d+)\] \+ NET .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S):
    pins[int(match.group(1))] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
registers = {}
for match in re.finditer(rf"^\s*- {args.register} (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
    registers[int(match.group(1))] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
if not pins or len(pins) != len(registers):
    fail(f"{len(pins)} pins of {args.port} and {len(registers)} registers in {path}")

# distance from the pin to the register's origin, along the edge and in all
along = []
total = []
for bit, (pin_x, pin_y) in pins.items():
    if bit not in registers:
        fail(f"no register for {args.port}[{bit}]")
    _, x, y = registers[bit]
    along.append(abs(x - pin_x))
    total.append(abs(x - pin_x) + abs(y - pin_y))


def describe(values):
    ranked = sorted(values)
    return (f"median {statistics.median(ranked):.1f} um, 95th percentile {ranked[int(0.95 * (len(ranked) - 1))]:.1f} um, "
            f"maximum {ranked[-1]:.1f} um")


print(f"{args.port}: {len(pins)} pins in {path}")
print(f"  along the edge: {describe(along)}")
print(f"  pin to register (x plus y): {describe(total)}")
