# ============================================================================
# lef_antenna.py : antenna areas of the block's pins into its LEF
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech


# The openroad Python shell prints a traceback for sys.exit, so leave at
# once with the status instead.
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    print(f"lef_antenna: {message}")
    finish(1)


for name in ("ANTENNA_ODB", "ANTENNA_IN", "ANTENNA_OUT"):
    if not os.environ.get(name):
        fail(f"{name} is not set")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ANTENNA_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


# ---------------------------------------------------------------- wire area
# Metal area of a routed net on each layer, from its wire segments with
# their default width and half a width of extension at each end. The
# router's small patches are left out, since the Python binding cannot
# return their rectangles.
def metal_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if previous is not None and layer is not None:
                width = layer.getWidth()
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                area = (length + width) * width / dbu / dbu
                areas[layer.getName()] = areas.get(layer.getName(), 0.0) + area
            previous = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            below, above = via.getBottomLayer(), via.getTopLayer()
            layer = above if layer is not None and layer.getName() == below.getName() else below
    return areas


# ---------------------------------------------------------------- areas of each port
# Gate area of every input the port's net reaches inside the block, and
# diffusion area of its drivers and antenna diodes, from the cells' LEF.
lines = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    pin_layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms() if net else []:
        mterm = iterm.getMTerm()
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    entries = []
    for layer, area in sorted(metal_areas(net).items() if net else []):
        entries.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
    if diffusion > 0:
        entries.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {pin_layer} ;")
    if gate > 0:
        entries.append("    ANTENNAMODEL OXIDE1 ;")
        entries.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {pin_layer} ;")
    lines[bterm.getName()] = entries

# ---------------------------------------------------------------- patched LEF
# The areas go after each pin's USE statement, ahead of its ports.
with open(os.environ["ANTENNA_IN"]) as source:
    text = source.read()

patched = 0


def insert(match):
    global patched
    name = match.group(2)
    if name not in lines:
        return match.group(0)
    patched += 1
    return match.group(0) + "".join(line + "\n" for line in lines[name])


text = re.sub(r"(  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+)", insert, text)
if patched != len(lines):
    fail(f"found {patched} of {len(lines)} signal pins in {os.environ['ANTENNA_IN']}")

with open(os.environ["ANTENNA_OUT"], "w") as target:
    target.write(text)

gates = sum(1 for entries in lines.values() if any("GATEAREA" in line for line in entries))
diffusions = sum(1 for entries in lines.values() if any("DIFFAREA" in line for line in entries))
metals = sum(1 for entries in lines.values() if any("METALAREA" in line for line in entries))
print(f"lef_antenna: {len(lines)} signal pins, {gates} with gate area, {diffusions} with diffusion area, "
      f"{metals} with wire area, written to {os.environ['ANTENNA_OUT']}")
finish(0)
