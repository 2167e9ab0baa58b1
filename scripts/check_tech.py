#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

passed = 0
failed = 0


def verdict(name, problems, detail):
    global passed, failed
    if problems:
        failed += 1
        print(f"FAIL {name}: {'; '.join(problems[:8])}" + (f"; and {len(problems) - 8} more" if len(problems) > 8 else ""))
    else:
        passed += 1
        print(f"PASS {name}: {detail}")


def stop(message):
    print(f"FAIL tech: {message}")
    print(f"{passed} passed, {failed + 1} failed")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        stop(f"{path} does not exist")
    return path.read_text().splitlines()


def tcl_words(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    if "{" in text or "}" in text or '"' in text or "[" in text:
        return None
    return text.split()


def read_tech_tcl(path):
    values = {}
    for line in read_lines(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"set\s+(\S+)\s+(.*)", line)
        words = tcl_words(match.group(2)) if match else None
        if words is None:
            stop(f"unparsed line in {path}: {line}")
        values[match.group(1)] = words
    return values


def read_tech_mk(path):
    values = {}
    for line in read_lines(path):
        if not line.strip():
            continue
        match = re.fullmatch(r"(\w+) := ?(.*)", line)
        if not match:
            stop(f"unparsed line in {path}: {line}")
        values[match.group(1)] = match.group(2).split()
    return values


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    text = os.path.realpath(path)
    for name, root in kit_roots.items():
        if text == str(root) or text.startswith(str(root) + os.sep):
            return f"${name}" + text[len(str(root)):]
    return str(path)


def in_kit(path):
    real = Path(os.path.realpath(path))
    return any(real == root or root in real.parents for root in kit_dirs)


def kit_files_named(name):
    if name not in kit_index:
        kit_index[name] = [path for root in kit_dirs for path in root.rglob(name) if path.is_file()]
    return kit_index[name]


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", Path(path).read_text(errors="replace"), re.M))


def liberty_cells(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", stream.read(), re.M))


def lef_layers(path):
    layers = {}
    current = None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"LAYER\s+(\S+)\s*$", line)
        if start:
            current = {"name": start.group(1)}
            continue
        if current is None:
            continue
        if re.match(r"\s*TYPE\s+ROUTING\s*;", line):
            current["routing"] = True
        direction = re.match(r"\s*DIRECTION\s+(\w+)\s*;", line)
        if direction:
            current["direction"] = direction.group(1).lower()
        pitch = re.match(r"\s*PITCH\s+([0-9.]+)\s*([0-9.]*)\s*;", line)
        if pitch:
            current["pitch"] = (pitch.group(1), pitch.group(2))
        if re.match(rf"END\s+{re.escape(current['name'])}\s*$", line):
            if current.get("routing"):
                layers[current["name"]] = current
            current = None
    return layers


parser = argparse.ArgumentParser()
parser.add_argument("setup", help="folder of the generated technology set-up")
args = parser.parse_args()
setup = Path(args.setup)

# the installed kit, by its environment variables alone
kit_env = {}
for name in ("FLOW_HOME", "PDK_ROOT"):
    if not os.environ.get(name):
        stop(f"${name} is not set")
    kit_env[name] = os.environ[name].rstrip("/")
kit_roots = {name: Path(os.path.realpath(value)) for name, value in kit_env.items()}
platform = kit_roots["FLOW_HOME"] / "platforms" / "asap7"
kit_dirs = [platform, kit_roots["PDK_ROOT"] / "asap7"]
for folder in kit_dirs:
    if not folder.is_dir():
        stop(f"{folder} is not a folder")
kit_index = {}

tcl = read_tech_tcl(setup / "tech.tcl")
make = read_tech_mk(setup / "tech.mk")
lists = {corner: [line for line in read_lines(setup / f"lib_{corner}.txt") if line] for corner in ("slow", "fast", "typical")}
listed_kit_files = [line for line in read_lines(setup / "kit_files.txt") if line]
dont_use_lines = [line for line in read_lines(setup / "dont_use.txt") if line]

for name in ("tech_lef", "cell_lefs", "macro_lefs", "cell_gds", "cell_netlists", "lib_slow", "lib_fast", "lib_typical",
             "rc_script", "rcx_rules", "tracks_script", "platform_dir", "site", "routing_stack", "tap_cell", "tap_distance",
             "tie_high", "tie_low", "filler_cells", "cts_buffers", "cts_root_buffer", "cts_inverters", "hold_cells",
             "clock_gate", "scan_pairs", "dont_use", "macros"):
    if name not in tcl:
        stop(f"{setup / 'tech.tcl'} sets no {name}")

# files: each one named lies in the kit, as the kit's own file; the track script is the set-up's own and is checked below
derived = {os.path.realpath(tcl["tracks_script"][0])}
named = set()
for key, words in list(tcl.items()) + list(make.items()):
    for word in words:
        if "/" in word and os.path.realpath(word) not in derived:
            named.add(word)
named.update(path for paths in lists.values() for path in paths)
named.update(listed_kit_files)
problems = []
for word in sorted(named):
    path = Path(word)
    if not path.exists():
        problems.append(f"{word} does not exist")
        continue
    if in_kit(path):
        continue
    if path.is_dir():
        problems.append(f"{word} is not a folder of the kit")
        continue
    digest = sha256(path)
    twins = kit_files_named(path.name)
    same = [twin for twin in twins if sha256(twin) == digest]
    if same:
        problems.append(f"{word} is not in the kit: a copy of {shown(same[0])}")
    elif twins:
        problems.append(f"{word} is not in the kit and differs from the kit's {shown(twins[0])} "
                        f"(sha256 {digest[:12]}, kit {sha256(twins[0])[:12]})")
    else:
        problems.append(f"{word} is not in the kit, which has no file of that name")
files = sorted(word for word in named if Path(word).is_file())
unlisted = sorted({word for word in named if Path(word).is_file()} - set(listed_kit_files))
problems += [f"{word} is named but not listed in kit_files.txt, so the stage stamps miss it" for word in unlisted]
verdict("files", problems, f"{len(files)} files named, every one read where it lies in $FLOW_HOME/platforms/asap7 or "
        "$PDK_ROOT/asap7, none a copy")

# the two forms of the set-up agree
problems = []
pairs = {"TECH_LEF": "tech_lef", "CELL_LEFS": "cell_lefs", "MACRO_LEFS": "macro_lefs", "CELL_GDS": "cell_gds",
         "CELL_NETLISTS": "cell_netlists", "LIB_SLOW": "lib_slow", "LIB_FAST": "lib_fast", "LIB_TYPICAL": "lib_typical",
         "RC_SCRIPT": "rc_script", "RCX_RULES": "rcx_rules", "SITE": "site", "TAP_CELL": "tap_cell",
         "TAP_DISTANCE": "tap_distance", "FILLER_CELLS": "filler_cells", "CLOCK_GATE": "clock_gate", "DONT_USE": "dont_use"}
for mk_name, tcl_name in pairs.items():
    if make.get(mk_name) != tcl[tcl_name]:
        problems.append(f"tech.mk {mk_name} differs from tech.tcl {tcl_name}")
for corner, paths in lists.items():
    if paths != tcl[f"lib_{corner}"]:
        problems.append(f"lib_{corner}.txt differs from tech.tcl lib_{corner}")
if dont_use_lines != tcl["dont_use"]:
    problems.append("dont_use.txt differs from tech.tcl dont_use")
verdict("agreement", problems, "tech.tcl, tech.mk, the Liberty lists and dont_use.txt name the same files and cells")

# cells of the kit and of the set-up's own views
kit_cells = set()
for lef in sorted((platform / "lef").glob("*.lef")):
    kit_cells |= lef_macros(lef)
setup_lef_cells = set()
for lef in tcl["cell_lefs"]:
    if Path(lef).is_file():
        setup_lef_cells |= lef_macros(lef)
timed = {}
for corner, paths in lists.items():
    timed[corner] = set()
    for path in paths:
        if Path(path).is_file():
            timed[corner] |= liberty_cells(path)
if not kit_cells or not setup_lef_cells or not all(timed.values()):
    stop("no cells read from the kit's LEFs, the set-up's cell LEFs or one of its Liberty lists")


def barred(cell, patterns):
    return [pattern for pattern in patterns if fnmatch.fnmatchcase(cell, pattern)]


# cell roles: each a kit cell with its own view in the set-up, and timed at every corner where it switches
roles = {
    "clock": tcl["cts_buffers"] + tcl["cts_root_buffer"] + tcl["cts_inverters"] + tcl["clock_gate"],
    "hold": tcl["hold_cells"],
    "tie": tcl["tie_high"][:1] + tcl["tie_low"][:1],
    "tap": tcl["tap_cell"],
    "filler": tcl["filler_cells"],
    "scan": tcl["scan_pairs"],
}
problems = []
for role, cells in roles.items():
    if not cells:
        problems.append(f"no {role} cells")
    for cell in cells:
        if cell not in kit_cells:
            problems.append(f"{role} cell {cell} is not a kit cell")
        elif cell not in setup_lef_cells:
            problems.append(f"{role} cell {cell} is in none of the set-up's cell LEFs")
        elif role not in ("tap", "filler"):
            for corner in lists:
                if cell not in timed[corner]:
                    problems.append(f"{role} cell {cell} has no timing in the {corner} Liberty")
verdict("roles", problems, ", ".join(f"{len(cells)} {role}" for role, cells in roles.items()) +
        " cells, every one a kit cell in the set-up's LEFs, timed at all three corners but taps and fillers")

# logic: the set-up's timed standard cells less the don't-use list, all kit cells
standard = {cell for cell in timed["slow"] if "_ASAP7_75t_" in cell}
logic = sorted(cell for cell in standard if not barred(cell, tcl["dont_use"]))
problems = [f"logic cell {cell} is not a kit cell" for cell in logic if cell not in kit_cells]
problems += [f"logic cell {cell} has no LEF in the set-up" for cell in logic if cell not in setup_lef_cells]
if not logic:
    problems.append("the don't-use list leaves no logic cell")
verdict("logic", problems, f"{len(logic)} logic cells of {len(standard)} timed standard cells, all kit cells with LEFs")

# don't use: the kit's own bars are all kept, and every added one bars some kit cell
config = (platform / "config.mk").read_text().replace("\\\n", " ")
kit_dont_use = []
for operator, value in re.findall(r"^\s*export\s+DONT_USE_CELLS\s*(\+=|\?=|:=|=)\s*(.*?)\s*$", config, re.M):
    kit_dont_use = (kit_dont_use if operator == "+=" else []) + value.split()
if not kit_dont_use:
    stop(f"no DONT_USE_CELLS in {shown(platform / 'config.mk')}")
problems = [f"the kit's bar {pattern} is missing, so the set-up would add cells the kit bars"
            for pattern in kit_dont_use if pattern not in tcl["dont_use"]]
added = [pattern for pattern in tcl["dont_use"] if pattern not in kit_dont_use]
problems += [f"{pattern} bars no kit cell" for pattern in added if not any(fnmatch.fnmatchcase(cell, pattern) for cell in kit_cells)]
verdict("dont_use", problems, f"the kit's {len(kit_dont_use)} bars ({' '.join(kit_dont_use)}) kept, "
        f"{len(added)} added ({' '.join(added)}), each of which bars kit cells")
for role in ("clock", "hold", "tie", "scan"):
    held = sorted(cell for cell in roles[role] if barred(cell, tcl["dont_use"]))
    if held:
        print(f"note: {role} cells barred by the list, used only where the flow places them itself or frees them "
              f"for that step: {' '.join(held)}")

# site, layer stack and tracks as the kit gives them
lef_text = Path(tcl["cell_lefs"][0]).read_text() if Path(tcl["cell_lefs"][0]).is_file() else ""
problems = [] if re.search(rf"^SITE\s+{re.escape(tcl['site'][0])}\s*$", lef_text, re.M) else [
    f"site {tcl['site'][0]} is not in {shown(tcl['cell_lefs'][0])}"]
kit_site = re.search(r"^\s*export\s+PLACE_SITE\s*\??=\s*(\S+)", config, re.M)
if not kit_site or kit_site.group(1) != tcl["site"][0]:
    problems.append(f"site {tcl['site'][0]} is not the kit's placement site")
verdict("site", problems, f"{tcl['site'][0]}, the kit's placement site, defined in the cell LEF")

layers = lef_layers(tcl["tech_lef"][0]) if Path(tcl["tech_lef"][0]).is_file() else {}
problems = []
for layer in tcl["routing_stack"]:
    if layer not in layers:
        problems.append(f"{layer} is not a routing layer of the kit")
        continue
    pitch_x, pitch_y = layers[layer]["pitch"]
    kit_pitch = pitch_y if pitch_y and layers[layer]["direction"] == "horizontal" else pitch_x
    if tcl.get(f"layer_direction({layer})") != [layers[layer]["direction"]]:
        problems.append(f"{layer} direction {tcl.get(f'layer_direction({layer})')} is not the kit's {layers[layer]['direction']}")
    if [float(word) for word in tcl.get(f"layer_pitch({layer})", ["nan"])] != [float(kit_pitch)]:
        problems.append(f"{layer} pitch {' '.join(tcl.get(f'layer_pitch({layer})', ['none']))} is not the kit's {kit_pitch}")
for name in ("pin_layer", "signal_layer_min", "signal_layer_max", "clock_layer_min", "clock_layer_max", "power_layers",
             "io_layer_horizontal", "io_layer_vertical"):
    for layer in tcl.get(name, []):
        if layer not in tcl["routing_stack"]:
            problems.append(f"{name} {layer} is not in the routing stack")
verdict("layers", problems, f"{' '.join(tcl['routing_stack'])} with the kit's directions and pitches")

# the set-up's tracks are the kit's lines without the pad layer, in the kit's order
kit_tracks = [line.strip() for line in (platform / "openRoad" / "make_tracks.tcl").read_text().splitlines() if line.strip()]
tracks = [line.strip() for line in read_lines(Path(tcl["tracks_script"][0])) if line.strip()]
problems = [f"'{line}' is not a line of the kit's make_tracks.tcl" for line in tracks if line not in kit_tracks]
kept = [line for line in kit_tracks if line in tracks]
if not problems and kept != tracks:
    problems.append("the lines are not in the kit's order")
for line in kit_tracks:
    layer = line.split()[1]
    if layer in tcl["routing_stack"] and line not in tracks:
        problems.append(f"the kit's '{line}' is missing")
removed = [line.split()[1] for line in kit_tracks if line not in tracks]
verdict("tracks", problems, f"{len(tracks)} lines of the kit's make_tracks.tcl, {len(removed)} left out ({' '.join(sorted(set(removed)))})")

tapcell_text = (platform / "openRoad" / "tapcell.tcl").read_text()
kit_distance = re.search(r"-distance\s+([0-9.]+)", tapcell_text)
problems = [] if kit_distance and tcl["tap_distance"] == [kit_distance.group(1)] else [
    f"tap distance {' '.join(tcl['tap_distance'])} is not the kit's {kit_distance.group(1) if kit_distance else 'none'}"]
verdict("tap_distance", problems, f"{tcl['tap_distance'][0]} um, as the kit's tapcell.tcl")

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
