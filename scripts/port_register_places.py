#!/usr/bin/env python3
import argparse
import gzip
import re
import statistics
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL port_register_places: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.exists():
        fail(f"{path} does not exist")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells, for pin directions and functions")
parser.add_argument("--ports", nargs="+", default=["phy_rx_flit[*]", "phy_rx_valid", "phy_tx_flit[*]", "phy_tx_valid"],
                    help="port names, where * stands for any text")
parser.add_argument("--expect", type=int, default=1026, help="number of port registers")
parser.add_argument("--rows", type=int, default=8, help="rows along the south edge that hold the registers")
parser.add_argument("--along-um", type=float, default=5.0, help="largest distance along the edge from register centre to pin")
parser.add_argument("--list", type=int, default=10, help="registers named per failing rule")
args = parser.parse_args()

# cell sizes and the row site
sizes = {}
sites = {}
for lef in args.lef:
    text = read_text(lef)
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
        if size:
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# Pin directions, buffers and inverters, and registers from Liberty. The LEF pins of the kit carry no direction.
directions = {}
functions = {}
registers = set()
for liberty in args.liberty:
    cell = None
    pin = None
    for line in read_text(liberty).splitlines():
        line = line.strip()
        if line.startswith("cell ("):
            cell = line[line.index("(") + 1:line.index(")")].strip().strip('"')
            directions[cell] = {}
            functions[cell] = {}
            pin = None
        elif cell is None:
            continue
        elif line.startswith("pin ("):
            pin = line[line.index("(") + 1:line.index(")")].strip().strip('"')
        elif line.startswith(("pg_pin (", "bus (")):
            pin = None
        elif line.startswith(("ff (", "latch (", "ff_bank (", "latch_bank (")):
            registers.add(cell)
        elif pin and line.startswith("direction"):
            directions[cell][pin] = line.split(":")[1].strip(" ;\"")
        elif pin and line.startswith("function"):
            functions[cell][pin] = line.split(":", 1)[1].strip(" ;\"").replace(" ", "")


# the input pin of a buffer or inverter, else None
def repeater_input(cell):
    if cell in registers or cell not in directions:
        return None
    inputs = [pin for pin, direction in directions[cell].items() if direction == "input"]
    outputs = [pin for pin, direction in directions[cell].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = functions[cell].get(outputs[0], "")
    if function.strip("()") in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})'", f"{inputs[0]}'"):
        return inputs[0]
    return None


def unescape(name):
    return name.replace("\\", "")


# layout
path = Path(args.def_file)
text = read_text(path)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail(f"no units in {path}")
dbu = float(units.group(1))

rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) ", text, re.M)
if not rows:
    fail(f"no rows in {path}")
core_south = min(int(y) for _, _, y in rows) / dbu
row_sites = {site for site, _, _ in rows}
if len(row_sites) != 1 or row_sites.pop() not in sites:
    fail(f"rows of {path} use sites {sorted({site for site, _, _ in rows})}, not one site of the LEF files")
row_height = sites[rows[0][0]][1]
rows_top = core_south + args.rows * row_height

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"no components in {path}")
components = {}
for match in re.finditer(r"^\s*- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                         section.group(1), re.M):
    components[match.group(1)] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu, match.group(5))

section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
if not section:
    fail(f"no pins in {path}")
port_patterns = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.ports]
pins = {}
for entry in section.group(1).split(";"):
    name = re.search(r"^\s*- (\S+) \+ NET (\S+)", entry)
    if not name:
        continue
    if not any(pattern.match(name.group(1)) for pattern in port_patterns):
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry)
    shape = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not (direction and shape and place):
        fail(f"pin {name.group(1)} of {path} has no direction, shape or place")
    if place.group(3) not in ("N", "S", "FN", "FS"):
        fail(f"pin {name.group(1)} of {path} is turned {place.group(3)}")
    centre_x = (int(place.group(1)) + (int(shape.group(1)) + int(shape.group(3))) / 2) / dbu
    pins[name.group(1)] = (name.group(2), direction.group(1), centre_x, int(place.group(2)) / dbu)
if not pins:
    fail(f"no pin of {path} matches {' '.join(args.ports)}")

# connections of every net, without the wires
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not section:
    fail(f"no nets in {path}")
net_pins = {}
pin_net = {}
for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
    head = entry.split("+", 1)[0]
    name = head.split(None, 1)[0]
    connections = re.findall(r"\( (\S+) (\S+) \)", head)
    net_pins[name] = connections
    for instance, pin in connections:
        if instance != "PIN":
            pin_net[(instance, pin)] = name
del text


def cell_of(instance):
    if instance not in components:
        fail(f"{unescape(instance)} is connected but not placed in {path}")
    return components[instance][0]


# from an output port back through buffers and inverters to the register that drives it
def register_behind_output(port, net):
    for _ in range(32):
        drivers = [(instance, pin) for instance, pin in net_pins.get(net, [])
                   if instance != "PIN" and directions.get(cell_of(instance), {}).get(pin) == "output"]
        if len(drivers) != 1:
            fail(f"{port}: net {unescape(net)} has {len(drivers)} drivers")
        instance, _ = drivers[0]
        cell = cell_of(instance)
        if cell in registers:
            return instance
        through = repeater_input(cell)
        if through is None:
            fail(f"{port}: {unescape(instance)} ({cell}) drives the port and is neither a register, buffer nor inverter")
        net = pin_net.get((instance, through))
        if net is None:
            fail(f"{port}: input {through} of {unescape(instance)} is unconnected")
    fail(f"{port}: no register within 32 cells of the port")


# from an input port forward through buffers and inverters to the register whose D pin it reaches
def register_behind_input(port, net):
    found = set()
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in net_pins.get(net, []):
            if instance == "PIN":
                continue
            cell = cell_of(instance)
            if cell in registers and pin == "D":
                found.add(instance)
            elif repeater_input(cell) == pin:
                output = next(name for name, direction in directions[cell].items() if direction == "output")
                if (instance, output) in pin_net:
                    nets.append(pin_net[(instance, output)])
    if len(found) != 1:
        fail(f"{port} reaches the D pin of {len(found)} registers through buffers and inverters")
    return found.pop()


# each port's register, its row and its distance along the edge
results = []
for port, (net, direction, pin_x, pin_y) in sorted(pins.items()):
    if pin_y >= core_south:
        fail(f"pin {port} at y {pin_y:.3f} um is not below the core's south edge at {core_south:.3f} um")
    if direction == "OUTPUT":
        instance = register_behind_output(port, net)
    elif direction == "INPUT":
        instance = register_behind_input(port, net)
    else:
        fail(f"pin {port} has direction {direction}")
    cell, x, y, orientation = components[instance]
    if cell not in sizes:
        fail(f"{cell} of {unescape(instance)} is in no LEF file")
    if orientation not in ("N", "S", "FN", "FS"):
        fail(f"{unescape(instance)} is turned {orientation}")
    width, height = sizes[cell]
    row = int((y - core_south) / row_height + 1e-6)
    inside = y >= core_south - 1e-6 and y + height <= rows_top + 1e-6
    along = abs(x + width / 2 - pin_x)
    results.append({"port": port, "register": unescape(instance), "row": row, "inside": inside, "along": along,
                    "receive": direction == "INPUT"})

if len(results) != args.expect:
    fail(f"{len(results)} port registers found in {path}, {args.expect} expected")
if len({result["register"] for result in results}) != len(results):
    fail(f"a register serves several ports in {path}")


def percentile_95(values):
    ranked = sorted(values)
    return ranked[int(0.95 * (len(ranked) - 1))]


def summary(group, key, unit, digits):
    values = [result[key] for result in group]
    worst = max(group, key=lambda result: result[key])
    return (f"median {statistics.median(values):.{digits}f}{unit}, 95th percentile {percentile_95(values):.{digits}f}{unit}, "
            f"worst {worst[key]:.{digits}f}{unit} ({worst['register']} at {worst['port']})")


print(f"port registers of {path}: {len(results)} ({sum(r['receive'] for r in results)} receive, "
      f"{sum(not r['receive'] for r in results)} transmit)")
print(f"rows: the first {args.rows} of {row_height:.3f} um from the core's south edge at {core_south:.3f} um, up to {rows_top:.3f} um")
print(f"limit along the edge: {args.along_um:.1f} um from register centre to pin")
for label, group in (("all", results), ("receive", [r for r in results if r["receive"]]),
                     ("transmit", [r for r in results if not r["receive"]])):
    print(f"  {label}, {len(group)} registers")
    print(f"    row: {summary(group, 'row', '', 0)}")
    print(f"    along the edge: {summary(group, 'along', ' um', 2)}")

# the rules
failed = []
outside = sorted((r for r in results if not r["inside"]), key=lambda r: -r["row"])
far = sorted((r for r in results if r["along"] > args.along_um), key=lambda r: -r["along"])
for result in outside[:args.list]:
    print(f"  outside the rows: {result['register']} at {result['port']}, row {result['row']}")
for result in far[:args.list]:
    print(f"  far along the edge: {result['register']} at {result['port']}, {result['along']:.2f} um")
if outside:
    failed.append(f"{len(outside)} of {len(results)} registers outside the first {args.rows} rows")
if far:
    failed.append(f"{len(far)} of {len(results)} registers more than {args.along_um:.1f} um along the edge from their pins")
if failed:
    fail(", ".join(failed))
print(f"PASS port_register_places: {len(results)} registers within the first {args.rows} rows and "
      f"{args.along_um:.1f} um along the edge of their pins")
