#!/usr/bin/env python3
"""Worst setup slack by path class, from a stage's endpoint list (endpoint, slack, startpoint).

usage: path_classes.py ENDPOINT_SLACK.TXT [...]
"""
import re
import statistics
import sys

# first match wins
CLASSES = [
    ("ring crossing", lambda start, end: start.startswith(("u_ring_node.ring_addr", "u_ring_node.ring_wdata",
                                                           "u_ring_node.ring_write", "u_ring_node.ring_req",
                                                           "u_regs.rdata_", "u_regs.regs_ack"))),
    ("PHY inputs", lambda start, end: start.startswith("phy_rx_")),
    ("PHY outputs", lambda start, end: end.startswith("phy_tx_")),
    ("controller ports", lambda start, end: start.startswith("mc_") or end.startswith("mc_")),
    ("macro paths", lambda start, end: ".u_macro" in start or ".u_macro" in end),
    ("CRC trees", lambda start, end: re.search(r"(check_partial|flit_partial|select_partial|check_crc|ev_crc_err)", end)
     or re.match(r"u_tx_link\.phy_tx_flit\[(4[89]\d|5[01]\d)\]", end)),
    ("other register paths", lambda start, end: True),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    raise AssertionError("no class")


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        rows = {}
        with open(path) as channel:
            header = channel.readline().split()
            if header[:3] != ["endpoint", "slack_ps", "startpoint"]:
                sys.exit(f"path_classes: {path} has no endpoint list header")
            for line in channel:
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"path_classes: unparsed line in {path}: {line.strip()}")
                rows.setdefault(classify(fields[2], fields[0]), []).append(float(fields[1]))
        print(f"{path}: {sum(len(slacks) for slacks in rows.values())} endpoints")
        print(f"{'class':<22} {'endpoints':>9} {'worst ps':>9} {'median ps':>9}")
        for name, _ in CLASSES:
            slacks = rows.get(name, [])
            if slacks:
                print(f"{name:<22} {len(slacks):>9} {min(slacks):>9.1f} {statistics.median(slacks):>9.1f}")
            else:
                print(f"{name:<22} {0:>9} {'-':>9} {'-':>9}")


if __name__ == "__main__":
    main()
