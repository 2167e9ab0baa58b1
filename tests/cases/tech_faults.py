#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True, exist_ok=True)
for name in ("tech.tcl", "tech.mk", "make_tracks.tcl", "dont_use.txt", "kit_files.txt", "lib_slow.txt", "lib_fast.txt", "lib_typical.txt"):
    shutil.copy(source / name, target / name)


def edit(name, old, new):
    path = target / name
    text = path.read_text()
    if not re.search(old, text, re.M):
        sys.exit(f"tech_faults: no '{old}' in {path}")
    path.write_text(re.sub(old, new, text, count=1, flags=re.M))


# a wire-value script of its own in place of the kit's, as an edited copy would be
kit_script = re.search(r"^set rc_script (\S+)$", (target / "tech.tcl").read_text(), re.M).group(1)
own_script = target / Path(kit_script).name
own_script.write_text("set_layer_rc -layer M2 -resistance 1.0e-02 -capacitance 1.0e-01\n")
edit("tech.tcl", r"^set rc_script \S+$", f"set rc_script {own_script}")
edit("tech.mk", r"^RC_SCRIPT := \S+$", f"RC_SCRIPT := {own_script}")
edit("kit_files.txt", rf"^{re.escape(kit_script)}$", str(own_script))

# a hold cell that the kit does not have
edit("tech.tcl", r"^set hold_cells \{", "set hold_cells {HB5xp67_ASAP7_75t_L ")

# the kit's bar on clock gates dropped
edit("tech.tcl", r"^(set dont_use \{.*?) ICG\*", r"\1")
edit("tech.mk", r"^(DONT_USE := .*?) ICG\*", r"\1")
edit("dont_use.txt", r"^ICG\*\n", "")

# M4 tracks and the M5 pitch changed
edit("make_tracks.tcl", r"^(make_tracks M4 .*-y_pitch) 0\.048$", r"\1 0.040")
edit("tech.tcl", r"^set layer_pitch\(M5\) .*$", "set layer_pitch(M5) 0.040")
edit("tech.tcl", r"^set tracks_script \S+$", f"set tracks_script {target / 'make_tracks.tcl'}")
edit("tech.mk", r"^TRACKS_SCRIPT := \S+$", f"TRACKS_SCRIPT := {target / 'make_tracks.tcl'}")
