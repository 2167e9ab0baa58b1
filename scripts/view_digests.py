import argparse
import hashlib
import sys


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The same routed database extracted in another session gives the same net totals in another name-map
# order, and a few resistor networks split differently (9 of 56,906 nets, at the eighth digit). The nets'
# total capacitances, as written and sorted by name, do not depend on either.
def spef_figures(path):
    names = {}
    units = {}
    capacitance = {}
    resistance = 0.0
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*C_UNIT", "*R_UNIT") and len(words) == 3:
                units[keyword] = (float(words[1]), words[2])
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                section = None
                name = names.get(words[1], words[1])
                if name in capacitance:
                    sys.exit(f"FAIL view_digests: net {name} appears twice in {path}")
                capacitance[name] = words[2]
            elif keyword in ("*CONN", "*CAP", "*END"):
                section = None
            elif keyword == "*RES":
                section = "resistors"
            elif section == "names" and keyword.startswith("*") and len(words) == 2:
                names[keyword] = words[1]
            elif section == "resistors" and len(words) == 4:
                resistance += float(words[3])
    if not capacitance or set(units) != {"*C_UNIT", "*R_UNIT"}:
        sys.exit(f"FAIL view_digests: {path} has no nets or no units")
    digest = hashlib.sha256("".join(f"{name} {capacitance[name]}\n" for name in sorted(capacitance)).encode())
    scale, unit = units["*C_UNIT"]
    total_capacitance = f"{scale * sum(float(value) for value in capacitance.values()):.6f} {unit}"
    scale, unit = units["*R_UNIT"]
    total_resistance = f"{scale * resistance / 1000:.1f} k{unit}"
    return len(capacitance), total_capacitance, total_resistance, digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--spef", required=True)
args = parser.parse_args()

print(f"gds sha256 {file_sha256(args.gds)} {args.gds}")
print(f"spef sha256 {file_sha256(args.spef)} {args.spef}")
nets, total_capacitance, total_resistance, digest = spef_figures(args.spef)
print(f"spef {nets} nets, total capacitance {total_capacitance}, total resistance {total_resistance}")
print(f"spef net capacitance sha256 {digest}")
