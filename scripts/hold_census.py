#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = ["PHY inputs", "controller inputs", "reset, scan and ring ports", "macro inputs",
           "scan and synchronizer paths", "register to register"]


def fail(message):
    print(f"FAIL hold_census: {message}")
    sys.exit(1)


def read_lefs(paths):
    outputs = collections.defaultdict(set)
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro and pin is None:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[:1] == ["END"] and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return outputs, sizes


def read_def(path, with_nets=True):
    if not path.exists():
        fail(f"{path} does not exist")
    text = path.read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no components in {path}")
    masters = {name: master for name, master in re.findall(r"^\s*- (\S+) (\S+)", text[start:end], re.M)}
    nets = {}
    if with_nets:
        start = text.find("\nNETS ")
        end = text.find("\nEND NETS")
        if start < 0 or end < 0:
            fail(f"no nets in {path}")
        for block in text[start:end].split("\n    - ")[1:]:
            head = re.split(r"\s\+\s|;", block, maxsplit=1)[0]
            name = head.split()[0]
            nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return masters, nets


parser = argparse.ArgumentParser()
parser.add_argument("final", help="DEF of the layout censused")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--stages", nargs="*", default=[], help="STAGE=DEF, in flow order, for the stage that inserted each buffer")
parser.add_argument("--chains", help="file for one line a chain")
args = parser.parse_args()

outputs, sizes = read_lefs(args.lef)
masters, nets = read_def(Path(args.final))
stage_sets = [(name, set(read_def(Path(path), with_nets=False)[0])) for name, _, path in
              (item.partition("=") for item in args.stages)]

# each hold buffer's input and output net
net_of = {}
for net, pins in nets.items():
    for inst, pin in pins:
        net_of[(inst, pin)] = net
holds = [name for name in masters if name.startswith("hold")]


def driver(net):
    found = [(inst, pin) for inst, pin in nets[net] if inst == "PIN" or pin in outputs.get(masters.get(inst, ""), ())]
    if len(found) != 1:
        fail(f"net {net} has {len(found)} drivers")
    return found[0]


def source_port(inst):
    # an input buffer between the port and the chain
    if inst in masters and inst.startswith("input"):
        upstream, pin = driver(net_of[(inst, "A")])
        if upstream == "PIN":
            return pin
    return None


rows = []
for head in holds:
    if (head, "A") not in net_of or (head, "Y") not in net_of:
        fail(f"hold buffer {head} is not connected")
    up_inst, up_pin = driver(net_of[(head, "A")])
    if up_inst.startswith("hold"):
        continue
    members = []
    loads = []
    frontier = [head]
    while frontier:
        member = frontier.pop()
        members.append(member)
        for inst, pin in nets[net_of[(member, "Y")]]:
            if inst == member:
                continue
            if inst.startswith("hold"):
                frontier.append(inst)
            else:
                loads.append((inst, pin))
    port = up_pin if up_inst == "PIN" else source_port(up_inst)
    load_masters = [masters.get(inst, "PIN") for inst, _ in loads]
    if port and port.startswith("phy_"):
        kind = "PHY inputs"
    elif port and port.startswith("mc_"):
        kind = "controller inputs"
    elif port:
        kind = "reset, scan and ring ports"
    elif any(master.startswith("fakeram") for master in load_masters):
        kind = "macro inputs"
    elif all(pin == "SI" for _, pin in loads) or re.search(r"u_sync|u_ring_node|stage[12]", up_inst + " ".join(i for i, _ in loads)):
        kind = "scan and synchronizer paths"
    else:
        kind = "register to register"
    rows.append((kind, head, members, up_inst, up_pin, loads))

stages = [name for name, _ in stage_sets] + ["later"]
counts = collections.defaultdict(collections.Counter)
cells = collections.Counter()
for kind, head, members, up_inst, up_pin, loads in rows:
    counts[kind]["chains"] += 1
    for member in members:
        counts[kind]["buffers"] += 1
        counts[kind]["area"] += sizes[masters[member]]
        cells[masters[member]] += 1
        stage = next((name for name, present in stage_sets if member in present), "later")
        counts[kind][stage] += 1
total = sum(counts[kind]["buffers"] for kind in CLASSES)
if total != len(holds):
    fail(f"{total} buffers in chains, {len(holds)} hold buffers in {args.final}")

print(f"hold buffers of {args.final}: {len(holds)} in {sum(counts[k]['chains'] for k in CLASSES)} chains")
print(f"{'class':30s} {'buffers':>8s} {'chains':>7s} {'area_um2':>9s}  " + " ".join(f"{stage:>7s}" for stage in stages))
for kind in CLASSES + ["total"]:
    values = counts[kind] if kind != "total" else sum((counts[k] for k in CLASSES), collections.Counter())
    print(f"{kind:30s} {values['buffers']:8d} {values['chains']:7d} {values['area']:9.1f}  "
          + " ".join(f"{values[stage]:7d}" for stage in stages))
print("cells: " + ", ".join(f"{master} {count}" for master, count in cells.most_common()))

if args.chains:
    with open(args.chains, "w") as channel:
        channel.write("class\thead\tlength\tdriver\tloads\n")
        for kind, head, members, up_inst, up_pin, loads in rows:
            channel.write(f"{kind}\t{head}\t{len(members)}\t{up_inst}/{up_pin}\t{','.join(f'{i}/{p}' for i, p in loads)}\n")
