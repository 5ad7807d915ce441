#!/usr/bin/env python3
# This is a deliberate test bug: the tile's link valid flop with its D pin open
#
# Reads the tile's final netlist (build/proj_tile/6_final.v unless a path is
# given), leaves the D pin of the flop behind lnk_valid unconnected and writes
# the netlist back in its place, or to the second path given. The flop then
# holds an unknown value through reset, so lnk_valid is unknown after reset,
# which the four-state check on the netlist (make xprop-tile-netlist) must
# report. Without a second path, run it only in a copy of the project.

import re
import sys
from pathlib import Path

FLOP = r"\u_out_buf.lnk_valid_q_reg"

source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/proj_tile/6_final.v")
target = Path(sys.argv[2]) if len(sys.argv) > 2 else source
text = source.read_text()

# Open the D pin of the flop's instance, which runs from its name to ");"
instance = re.compile(re.escape(FLOP) + r"\s*\((.*?)\);", re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"damage_netlist: {len(found)} instances {FLOP} in {source}, not 1")
pins = found[0].group(1)
opened, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D()", pins)
if count != 1:
    sys.exit(f"damage_netlist: {count} D pins on {FLOP}, not 1")
text = text[:found[0].start(1)] + opened + text[found[0].end(1):]

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text)
print(f"damage_netlist: opened D of {FLOP}, wrote {target}")
