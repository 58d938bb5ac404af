# ============================================================================
# check_lef.py : abstract LEF against the block's database
# ============================================================================

import os
import sys

import odb
from openroad import Design, Tech

TOP = "berneray_mme"
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"

failures = []


# The openroad Python shell prints a traceback for sys.exit, so leave at
# once with the status instead.
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


for name in ("CHECK_ODB", "CHECK_LEF"):
    if not os.environ.get(name):
        print(f"FAIL  {name} is not set")
        finish(1)

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CHECK_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

library = odb.read_lef(tech.getDB(), os.environ["CHECK_LEF"])
macro = library.findMaster(TOP) if library else None
if macro is None:
    print(f"FAIL  no macro {TOP} in {os.environ['CHECK_LEF']}")
    finish(1)
print(f"check_lef.py: {os.environ['CHECK_LEF']} against {os.environ['CHECK_ODB']}")


def um(value):
    return f"{value / dbu:.3f}"


def shapes(boxes):
    return sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in boxes)


def show(shape):
    layer, left, bottom, right, top = shape
    return f"{layer} ({um(left)} {um(bottom)}) ({um(right)} {um(top)})"


# ---------------------------------------------------------------- outline
if macro.getType() != "BLOCK":
    fail(f"{TOP} is of class {macro.getType()}, not BLOCK")
if (macro.getWidth(), macro.getHeight()) != (die.dx(), die.dy()):
    fail(f"size {um(macro.getWidth())} x {um(macro.getHeight())} um, the die {um(die.dx())} x {um(die.dy())} um")

# ---------------------------------------------------------------- pins as placed
ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
pins = {mterm.getName(): mterm for mterm in macro.getMTerms()}
for name in sorted(set(ports) - set(pins)):
    fail(f"port {name} has no pin in the LEF")
for name in sorted(set(pins) - set(ports)):
    fail(f"pin {name} is no port of the database")

for name in sorted(set(ports) & set(pins)):
    bterm, mterm = ports[name], pins[name]
    if mterm.getIoType() != bterm.getIoType():
        fail(f"{name} is {mterm.getIoType()} in the LEF, {bterm.getIoType()} in the database")
    if mterm.getSigType() != bterm.getSigType():
        fail(f"{name} is used as {mterm.getSigType()} in the LEF, {bterm.getSigType()} in the database")
    placed = shapes(box for bpin in bterm.getBPins() for box in bpin.getBoxes())
    written = shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if written != placed:
        extra = [show(shape) for shape in written if shape not in placed]
        missing = [show(shape) for shape in placed if shape not in written]
        fail(f"{name} differs from its placed pin: LEF only {extra or 'none'}, database only {missing or 'none'}")

# ---------------------------------------------------------------- supply pins
# The die grid lands on the TopMetal1 straps, so they must be the supply
# pins, whole and on that layer only.
for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
    mterm = pins.get(name)
    if mterm is None:
        fail(f"no supply pin {name}")
        continue
    if mterm.getSigType() != kind:
        fail(f"{name} is used as {mterm.getSigType()}, not {kind}")
    written = shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
    layers = sorted({shape[0] for shape in written})
    if layers != [SUPPLY_LAYER]:
        fail(f"{name} lies on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
    print(f"supply {name}: {len(written)} straps on {', '.join(layers)}")

# ---------------------------------------------------------------- layers
allowed = set(BLOCK_LAYERS)
obstructions = shapes(macro.getObstructions())
for shape in obstructions:
    if shape[0] not in allowed:
        fail(f"obstruction on {shape[0]}, outside Metal1 to TopMetal1: {show(shape)}")
for name, mterm in sorted(pins.items()):
    for shape in shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry()):
        if shape[0] not in allowed:
            fail(f"pin {name} on {shape[0]}, outside Metal1 to TopMetal1")

# Every layer from Metal1 to TopMetal1 carries the block's cells, macros,
# grid or routes over the whole core, so each needs an obstruction there.
for layer in BLOCK_LAYERS:
    covering = [shape for shape in obstructions if shape[0] == layer and shape[1] <= core.xMin()
                and shape[2] <= core.yMin() and shape[3] >= core.xMax() and shape[4] >= core.yMax()]
    if not covering:
        fail(f"no obstruction on {layer} covers the core")
print(f"obstructions: {len(obstructions)} on {', '.join(sorted({shape[0] for shape in obstructions}))}")

# ---------------------------------------------------------------- antenna areas
# Each input that reaches a gate inside the block needs its gate area, and
# each output its driver's diffusion area, for the top level's antenna check.
checked = 0
for name in sorted(set(ports) & set(pins)):
    bterm, mterm = ports[name], pins[name]
    net = bterm.getNet()
    if bterm.getSigType() in ("POWER", "GROUND") or net is None:
        continue
    terms = net.getITerms()
    gates = [iterm for iterm in terms if iterm.getMTerm().getIoType() == "INPUT"
             and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
    drivers = [iterm for iterm in terms if iterm.getMTerm().getIoType() == "OUTPUT"]
    gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea()) \
        if mterm.hasDefaultAntennaModel() else 0.0
    diffusion = sum(area for area, _ in mterm.getDiffArea())
    if gates and gate <= 0:
        fail(f"no antenna gate area on {name}, which reaches {len(gates)} gates")
    if drivers and diffusion <= 0:
        fail(f"no antenna diffusion area on {name}, which {len(drivers)} cells drive")
    checked += 1
print(f"antenna areas: {checked} signal pins checked")

# ---------------------------------------------------------------- verdict
if failures:
    print(f"check_lef.py: FAIL, {len(failures)} misses")
    finish(1)
print("check_lef.py: PASS")
finish(0)
