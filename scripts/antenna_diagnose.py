# ============================================================================
# antenna_diagnose.py : the nets of an antenna report, by class
# ============================================================================
#
# openroad -python -exit scripts/antenna_diagnose.py ODB REPORT OUT.csv
#
# REPORT is the text of OpenROAD's check_antennas -report_file on ODB. For
# every net with a violated ratio the script writes one row per violating
# gate pin: the net, its driver and the driver's unit, the sink pin, its
# cell and gate area, the unit of the sink, the worst ratio and its layer,
# the routed length of the whole net on each layer, and where the sink
# stands: in a memory channel (between two macro rows, or between a macro
# row and the core edge, within the macros' x span) or in open rows.
#
# A line of the report that is not understood, a net or pin of the report
# that is not in the database, or a report with no net stops the script
# with an error.

import csv
import re
import sys

import odb

odb_path, report_path, out_path = sys.argv[1:4]

db = odb.dbDatabase.create()
db = odb.read_db(db, odb_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# ---------------------------------------------------------------- report
NET = re.compile(r"^Net: (\S+)$")
PIN = re.compile(r"^  Pin:\s+(\S+) \((\S+)\)$")
LAYER = re.compile(r"^    Layer: (\S+)$")
RATIO = re.compile(r"^      (Partial|Cumulative) area ratio:\s+([0-9.]+)$")
REQUIRED = re.compile(r"^      Required ratio:\s+([0-9.]+) \(([A-Za-z ]+)\)( \(VIOLATED\))?\s*$")

violations = {}          # (net, pin) -> [ratio, layer, cell]
order = []
net = pin = layer = None
ratio = None
with open(report_path) as report:
    for number, line in enumerate(report, 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        m = NET.match(line)
        if m:
            net, pin, layer = m.group(1), None, None
            continue
        m = PIN.match(line)
        if m:
            pin, cell = m.group(1), m.group(2)
            continue
        m = LAYER.match(line)
        if m:
            layer = m.group(1)
            continue
        m = RATIO.match(line)
        if m:
            ratio = float(m.group(2))
            continue
        m = REQUIRED.match(line)
        if m:
            if m.group(3):
                if net is None or pin is None or layer is None or ratio is None:
                    sys.exit(f"error: {report_path}:{number}: a violation outside a net, pin or layer")
                key = (net, pin)
                if key not in violations:
                    violations[key] = [ratio, layer, cell]
                    order.append(key)
                elif ratio > violations[key][0]:
                    violations[key][0:2] = [ratio, layer]
            continue
        sys.exit(f"error: {report_path}:{number}: line not understood: {line!r}")

if not violations:
    sys.exit(f"error: {report_path}: no violated ratio in the report")

# ---------------------------------------------------------------- geometry
core = block.getCoreArea()
macros = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
if not macros:
    sys.exit("error: no macro in the database")
macro_x0 = min(b.xMin() for b in macros)
macro_x1 = max(b.xMax() for b in macros)


def where(x, y):
    """memory channel or open rows, for a point in database units"""
    for b in macros:
        if b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax():
            return "over a macro"
    if not (macro_x0 <= x <= macro_x1):
        return "open rows"
    below = [b.yMax() for b in macros if b.xMin() <= x <= b.xMax() and b.yMax() <= y]
    above = [b.yMin() for b in macros if b.xMin() <= x <= b.xMax() and b.yMin() >= y]
    if above and (below or y - core.yMin() < 150 * dbu):
        return "memory channel"
    if below and core.yMax() - y < 150 * dbu:
        return "memory channel"
    return "open rows"


def unit(name):
    """the design unit of a flat instance name"""
    name = name.replace("\\", "")
    parts = name.split("/")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_engine" and len(parts) > 2 and parts[1].startswith("pair["):
        return "u_engine/pair"
    return parts[0]


def wire_lengths(net):
    lengths = {}
    wire = net.getWire()
    if wire is None:
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    # Each segment of a path runs from the last point to the next one.
    last = None
    layer = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2] if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                length = abs(point[0] - last[0]) + abs(point[1] - last[1])
                lengths[layer] = lengths.get(layer, 0) + length / dbu
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() \
                else via.getBottomLayer().getName()
        elif op in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RECT,
                    odb.dbWireDecoder.RULE):
            continue
        else:
            sys.exit(f"error: wire of {net.getName()}: unknown opcode {op}")
    return lengths


LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

rows = []
for (net_name, pin_name) in order:
    ratio, layer, cell = violations[(net_name, pin_name)]
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"error: net {net_name} of the report is not in the database")
    inst_name, _, term = pin_name.rpartition("/")
    sink = None
    driver = "?"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm.getInst().getName() + "/" + iterm.getMTerm().getName()
        if iterm.getInst().getName().replace("\\", "") == inst_name.replace("\\", "") and \
                iterm.getMTerm().getName() == term:
            sink = iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = "port " + bterm.getName()
    if sink is None:
        sys.exit(f"error: pin {pin_name} of net {net_name} is not in the database")
    model = sink.getMTerm().getDefaultAntennaModel() if sink.getMTerm().hasDefaultAntennaModel() else None
    gate_area = sum(a for a, _ in model.getGateArea()) if model else 0.0
    found, x, y = sink.getAvgXY()
    if not found:
        x, y = sink.getInst().getLocation()
    lengths = wire_lengths(net)
    unknown = set(lengths) - set(LAYERS)
    if unknown:
        sys.exit(f"error: net {net_name} is routed on unknown layers {sorted(unknown)}")
    rows.append({
        "net": net_name.replace("\\", ""),
        "driver": driver.replace("\\", ""),
        "driver_unit": unit(driver) if not driver.startswith("port ") else "port",
        "sink": pin_name.replace("\\", ""),
        "sink_cell": cell,
        "sink_unit": unit(inst_name),
        "gate_area_um2": f"{gate_area:.4f}",
        "worst_ratio": f"{ratio:.1f}",
        "worst_layer": layer,
        "sink_x_um": f"{x / dbu:.1f}",
        "sink_y_um": f"{y / dbu:.1f}",
        "sink_stands": where(x, y),
        "sinks": sum(1 for i in net.getITerms() if i.isInputSignal()),
        **{f"{name}_um": f"{lengths.get(name, 0):.0f}" for name in LAYERS},
        "total_um": f"{sum(lengths.values()):.0f}",
    })

with open(out_path, "w", newline="") as out:
    writer = csv.DictWriter(out, fieldnames=list(rows[0].keys()))
    writer.writeheader()
    writer.writerows(rows)

nets = {r["net"] for r in rows}
print(f"antenna_diagnose: {len(nets)} nets, {len(rows)} pins written to {out_path}")
