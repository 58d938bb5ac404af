# ============================================================================
# check_pin_order.py : pin order file against the LEF and placed pins
# ============================================================================

import os
import re
import sys

import odb
from openroad import Design, Tech

TOP = "berneray_mme"

# The tracking block's order from the north end of the west edge
WEST_ORDER = ["vec_data", "vec_channel", "vec_word", "vec_exponent", "vec_valid", "vec_ready",
              "res_data", "res_valid", "res_ready"]
WIDTHS = {"vec_data": 64, "res_data": 80}
TOLERANCE = 0.001

failures = []


# The openroad Python shell prints a traceback for sys.exit, so leave at
# once with the status instead.
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


for name in ("CHECK_ODB", "CHECK_LEF", "CHECK_PINS"):
    if not os.environ.get(name):
        print(f"FAIL  {name} is not set")
        finish(1)

tech = Tech()
design = Design(tech)
design.readDb(os.environ["CHECK_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
print(f"check_pin_order.py: {os.environ['CHECK_PINS']} against {os.environ['CHECK_LEF']} "
      f"and {os.environ['CHECK_ODB']}")


# ---------------------------------------------------------------- pins three ways
def side_of(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    return "north"


def pin_of(boxes):
    box = boxes[0]
    return (side_of(box), box.getTechLayer().getName(),
            (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


placed = {}
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        placed[bterm.getName()] = pin_of([box for bpin in bterm.getBPins() for box in bpin.getBoxes()])

library = odb.read_lef(tech.getDB(), os.environ["CHECK_LEF"])
macro = library.findMaster(TOP) if library else None
if macro is None:
    print(f"FAIL  no macro {TOP} in {os.environ['CHECK_LEF']}")
    finish(1)
abstract = {}
for mterm in macro.getMTerms():
    if mterm.getSigType() not in ("POWER", "GROUND"):
        boxes = [box for mpin in mterm.getMPins() for box in mpin.getGeometry()]
        if boxes:
            abstract[mterm.getName()] = pin_of(boxes)

listed = []
with open(os.environ["CHECK_PINS"]) as pins_file:
    for number, line in enumerate(pins_file, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"line {number} of the pin file does not read as side, port, direction, layer, x, y")
            continue
        side, name, _, layer, x, y = fields
        listed.append((name, (side, layer, float(x), float(y))))


def show(pin):
    side, layer, x, y = pin
    return f"{side} {layer} ({x:.3f}, {y:.3f})"


def same(first, second):
    return first[:2] == second[:2] and abs(first[2] - second[2]) <= TOLERANCE \
        and abs(first[3] - second[3]) <= TOLERANCE


# ---------------------------------------------------------------- every port once, where it is placed
names = [name for name, _ in listed]
for name in sorted(set(placed) - set(names)):
    fail(f"port {name} is missing from the pin file")
for name in sorted({name for name in names if names.count(name) > 1}):
    fail(f"port {name} is listed {names.count(name)} times")
for name, pin in listed:
    if name not in placed:
        fail(f"{name} in the pin file is no port of the database")
        continue
    if not same(pin, placed[name]):
        fail(f"{name}: the pin file has {show(pin)}, the database {show(placed[name])}")
    if name not in abstract:
        fail(f"{name} has no pin shape in the LEF")
    elif not same(pin, abstract[name]):
        fail(f"{name}: the pin file has {show(pin)}, the LEF {show(abstract[name])}")


# ---------------------------------------------------------------- west order
def bits(port):
    found = []
    for name in placed:
        match = re.fullmatch(rf"{re.escape(port)}\[(\d+)\]", name)
        if name == port:
            return [name]
        if match:
            found.append((int(match.group(1)), name))
    return [name for _, name in sorted(found)]


expected = []
for port in WEST_ORDER:
    if not bits(port):
        fail(f"no port {port}")
    if port in WIDTHS and len(bits(port)) != WIDTHS[port]:
        fail(f"{port} has {len(bits(port))} bits, not {WIDTHS[port]}")
    expected += bits(port)

west_listed = [name for name, pin in listed if pin[0] == "west"]
for index, (want, have) in enumerate(zip(expected, west_listed)):
    if want != have:
        fail(f"west pins out of order in the pin file at position {index} from the north: {have} where {want} belongs")
        break
if len(west_listed) != len(expected):
    fail(f"the pin file has {len(west_listed)} west pins, the order {len(expected)}")

west_placed = sorted((name for name in placed if placed[name][0] == "west"), key=lambda name: -placed[name][3])
if west_placed != expected:
    index = next((i for i, (a, b) in enumerate(zip(west_placed, expected)) if a != b), len(expected))
    fail(f"west pins out of order as placed at position {index} from the north")

for first, second in zip(west_listed, west_listed[1:]):
    if dict(listed)[second][3] >= dict(listed)[first][3]:
        fail(f"{second} is listed after {first} but is not south of it")

# ---------------------------------------------------------------- other sides and layers
for name, pin in sorted(placed.items()):
    if name not in expected and pin[0] != "south":
        fail(f"{name} is on the {pin[0]} edge, not the south edge")
for side in ("west", "south"):
    layers = sorted({pin[1] for pin in placed.values() if pin[0] == side})
    if len(layers) != 1:
        fail(f"the {side} pins use {', '.join(layers) or 'no layer'}, not one layer")
    print(f"{side}: {sum(1 for pin in placed.values() if pin[0] == side)} pins on {', '.join(layers)}")

# ---------------------------------------------------------------- verdict
if failures:
    print(f"check_pin_order.py: FAIL, {len(failures)} misses")
    finish(1)
print(f"check_pin_order.py: PASS, {len(expected)} west pins in the tracking block's order")
finish(0)
