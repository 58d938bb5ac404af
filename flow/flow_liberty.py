#!/usr/bin/env python3
# ============================================================================
# flow_liberty.py : the flow's run-time copy of a kit standard-cell Liberty
# ============================================================================

# python3 flow/flow_liberty.py KIT.lib OUT.lib
#
# The copy differs from the kit's file in one attribute: pin A of the
# antenna diode sg13g2_antennanp gets "fanout_load : 0;". The kit's file
# gives the library a default_fanout_load of 1 and the diode none of its
# own, so the flow's timer counted each diode as one load of the net's
# fanout limit of 8, while sign-off counts a diode as capacitance and not
# as fanout. In run release_1_2_b the diodes so took 88 nets over the limit
# in the flow's eyes (none without them), and the routed repair split them
# with 99 of the smallest buffers (specification, section 7.6). With the
# copy the flow's fanout reads as sign-off's; capacitance, slew and timing
# are the kit's. The copy is written into the build folder at run time
# and is not committed. Anything but exactly one diode cell with exactly
# one pin A and no fanout_load of its own stops the script.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flow_liberty.py KIT.lib OUT.lib")
source, target = sys.argv[1], sys.argv[2]
text = open(source, encoding="ascii").read()

cells = [m for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
diode = [i for i, m in enumerate(cells) if m.group(1) == "sg13g2_antennanp"]
if len(diode) != 1:
    sys.exit(f"flow_liberty.py: {len(diode)} sg13g2_antennanp cells in {source}, expected 1")
start = cells[diode[0]].end()
end = cells[diode[0] + 1].start() if diode[0] + 1 < len(cells) else len(text)
body = text[start:end]
pins = list(re.finditer(r"^\s*pin\s*\(\s*\"?A\"?\s*\)\s*\{", body, re.M))
if len(pins) != 1:
    sys.exit(f"flow_liberty.py: {len(pins)} pins A in sg13g2_antennanp of {source}, expected 1")
if "fanout_load" in body:
    sys.exit(f"flow_liberty.py: sg13g2_antennanp of {source} already has a fanout_load")
if not re.search(r"^\s*default_fanout_load\s*:\s*1\s*;", text[:cells[0].start()], re.M):
    sys.exit(f"flow_liberty.py: no default_fanout_load of 1 in {source}")

at = start + pins[0].end()
out = (text[:at] + "\n      fanout_load : 0; /* run-time copy of " + source
       + " written by flow/flow_liberty.py: a diode counts as capacitance, not fanout */" + text[at:])
with open(target, "w", encoding="ascii") as handle:
    handle.write(out)
print(f"flow_liberty.py: {target} written from {source}")
