# ============================================================================
# route_demand.py : global-route demand and capacity over the memories
# ============================================================================

# openroad -python -exit scripts/route_demand.py RUN_NAME GRT_ODB OUT_JSON
#
# Reads the guides (dbGuide) and the router's own gcell capacity and usage
# (dbGCellGrid) of a global-routed database, which it leaves as it is.

import bisect
import collections
import json
import re
import sys

import odb

run_name, odb_path, out_path = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, odb_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
gx = list(grid.getGridX())
gy = list(grid.getGridY())
core = block.getCoreArea()

VERTICAL = ["Metal2", "Metal4", "TopMetal1"]
HORIZONTAL = ["Metal1", "Metal3", "Metal5"]
LAYERS = HORIZONTAL + VERTICAL
layer_obj = {name: tech.findLayer(name) for name in LAYERS}


def um(v):
    return v / dbu


def col(x):
    return bisect.bisect_right(gx, x) - 1


def row(y):
    return bisect.bisect_right(gy, y) - 1


# ---------------------------------------------------------------- macros
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append({"name": inst.getName(), "short": inst.getName().split("/")[0].replace("\\", ""),
                       "x0": box.xMin(), "y0": box.yMin(), "x1": box.xMax(), "y1": box.yMax(),
                       "orient": inst.getOrient()})
macros.sort(key=lambda m: -m["y1"])

# Back-to-back pairs: neighbours less than 10 um apart
bands = []
for m in macros:
    bands.append({"name": m["short"], "x0": m["x0"], "x1": m["x1"], "y0": m["y0"], "y1": m["y1"], "members": [m["short"]]})
for upper, lower in zip(macros[:-1], macros[1:]):
    if upper["y0"] - lower["y1"] < 10 * dbu:
        bands.append({"name": lower["short"] + "+" + upper["short"],
                      "x0": max(upper["x0"], lower["x0"]), "x1": min(upper["x1"], lower["x1"]),
                      "y0": lower["y0"], "y1": upper["y1"], "members": [lower["short"], upper["short"]]})

channels = []
for upper, lower in zip(macros[:-1], macros[1:]):
    if upper["y0"] - lower["y1"] >= 10 * dbu:
        channels.append({"name": "channel " + upper["short"] + "/" + lower["short"],
                         "upper": upper["short"], "lower": lower["short"],
                         "x0": upper["x0"], "x1": upper["x1"], "y0": lower["y1"], "y1": upper["y0"]})

block_west = min(m["x0"] for m in macros)
block_south = min(m["y0"] for m in macros)


def columns_in(x0, x1):
    """gcell columns whose centre lies inside [x0, x1]"""
    return [i for i in range(len(gx) - 1) if x0 <= (gx[i] + gx[i + 1]) / 2 <= x1]


def rows_in(y0, y1):
    return [j for j in range(len(gy) - 1) if y0 <= (gy[j] + gy[j + 1]) / 2 <= y1]


def region(x, y):
    """Floorplan region of a point, for the unit report"""
    for m in macros:
        if m["x0"] <= x <= m["x1"] and m["y0"] <= y <= m["y1"]:
            return "pin edge " + m["short"]
    for c in channels:
        if c["x0"] <= x <= c["x1"] and c["y0"] <= y <= c["y1"]:
            return c["name"]
    if x < block_west and y >= block_south:
        return "west rows"
    if y < block_south:
        return "south rows"
    return "other"


# ---------------------------------------------------------------- guides
# For every net: the gcell boundaries that its guides cross on each
# layer. Vertical layers cross row boundaries gy[k] in column i, and
# horizontal layers cross column boundaries gx[i] in row j.
crossV = {}   # net -> set of (layer, i, k)
crossV_by_row = {}
crossH = {}   # net -> set of (layer, i, j)
m5_boxes = {}
wrong_way = collections.Counter()
usageV = collections.Counter()
usageH = collections.Counter()
nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    v = set()
    h = set()
    m5 = []
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        box = guide.getBox()
        if name in VERTICAL:
            for i in range(col(box.xMin()), col(box.xMax() - 1) + 1):
                for k in range(row(box.yMin()) + 1, row(box.yMax() - 1) + 1):
                    v.add((name, i, k))
            if col(box.xMax() - 1) > col(box.xMin()):
                wrong_way[name] += 1
        elif name in HORIZONTAL:
            for j in range(row(box.yMin()), row(box.yMax() - 1) + 1):
                for i in range(col(box.xMin()) + 1, col(box.xMax() - 1) + 1):
                    h.add((name, i, j))
            if row(box.yMax() - 1) > row(box.yMin()):
                wrong_way[name] += 1
            if name == "Metal5":
                m5.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not v and not h and not m5:
        continue
    nets[net.getName()] = net
    crossV[net.getName()] = v
    crossH[net.getName()] = h
    m5_boxes[net.getName()] = m5
    by_row = collections.defaultdict(list)
    for t in v:
        usageV[t] += 1
        by_row[t[2]].append((t[0], t[1]))
    crossV_by_row[net.getName()] = by_row
    for t in h:
        usageH[t] += 1


# ---------------------------------------------------------------- router capacity
# The database keeps each gcell's raw track count and its usage, where the
# usage is the wires on the gcell's upper (vertical layers) or eastern
# (horizontal layers) edge plus the router's own reduction for blockages,
# straps and adjustments. The derated capacity is the raw count less that
# reduction.
def gcell(name, i, j):
    layer = layer_obj[name]
    capacity = grid.getCapacity(layer, i, j)
    usage = grid.getUsage(layer, i, j)
    if name in VERTICAL:
        wires = usageV[(name, i, j + 1)]
    else:
        wires = usageH[(name, i + 1, j)]
    reduction = usage - wires
    return capacity, capacity - reduction, wires


# ---------------------------------------------------------------- physical TopMetal1 tracks
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "TopMetal1":
                straps.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName()))
straps.sort()

tm1 = tech.findLayer("TopMetal1")
tm1_width = tm1.getWidth()
tm1_space = tm1.getSpacing()
tm1_grid = None
for track_grid in block.getTrackGrids():
    if track_grid.getTechLayer().getName() == "TopMetal1":
        origin, count, step = track_grid.getGridPatternX(0)
        tm1_grid = (origin, count, step)


def tm1_physical(x0, x1, y0, y1):
    """Tracks, usable tracks and the most wires at minimum pitch in [x0, x1]"""
    origin, count, step = tm1_grid
    local = [s for s in straps if s[1] < y1 and s[3] > y0]
    tracks = []
    for n in range(count):
        x = origin + n * step
        if x - tm1_width / 2 < x0 or x + tm1_width / 2 > x1:
            continue
        free = all(not (x + tm1_width / 2 > s[0] - tm1_space and x - tm1_width / 2 < s[2] + tm1_space) for s in local)
        tracks.append((x, free))
    # Where neighbouring tracks are closer than width plus spacing, at most
    # every other track of a free run can carry a wire.
    share = 2 if step < tm1_width + tm1_space else 1
    on_grid = 0
    run = 0
    for x, free in tracks + [(None, False)]:
        if free:
            run += 1
        else:
            on_grid += (run + share - 1) // share
            run = 0
    edges = [x0] + [e for s in local if s[2] > x0 and s[0] < x1 for e in (s[0] - tm1_space, s[2] + tm1_space)] + [x1]
    off_grid = 0
    for left, right in zip(edges[0::2], edges[1::2]):
        span = right - left
        if span >= tm1_width:
            off_grid += int((span - tm1_width) // (tm1_width + tm1_space)) + 1
    inside = [s for s in local if s[2] > x0 and s[0] < x1]
    return {"tracks": len(tracks), "free_tracks": sum(1 for t in tracks if t[1]),
            "on_grid_wires": on_grid, "min_pitch_wires": off_grid, "straps": len(inside)}


# ---------------------------------------------------------------- units
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf)")
DIODE = re.compile(r"^sg13g2_antenna")


def unit_of(inst):
    parts = re.split(r"(?<!\\)/", inst.getName())
    if len(parts) == 1:
        return "(top level)"
    if parts[0] == "u_engine" and len(parts) > 2:
        name = parts[0] + "/" + parts[1]
    else:
        name = parts[0]
    name = name.replace("\\", "")
    if inst.getMaster().isBlock():
        name += " (macro)"
    return name


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_units(net, depth=0):
    if depth > 40:
        return {"(deep)"}
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return {"port " + re.sub(r"\[.*", "", bterm.getName())}
    iterm = driver_of(net)
    if iterm is None:
        return {"(undriven)"}
    inst = iterm.getInst()
    if REPEATER.match(inst.getMaster().getName()):
        for other in inst.getITerms():
            if other.isInputSignal() and other.getNet() is not None:
                return source_units(other.getNet(), depth + 1)
    return {unit_of(inst)}


def sink_units(net, depth=0, seen=None):
    if seen is None:
        seen = set()
    if depth > 40 or net.getName() in seen:
        return set()
    seen.add(net.getName())
    found = set()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.add("port " + re.sub(r"\[.*", "", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if DIODE.match(master):
            continue
        if REPEATER.match(master):
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    found |= sink_units(other.getNet(), depth + 1, seen)
        else:
            found.add(unit_of(inst))
    return found


def pin_regions(net):
    ends = []
    for iterm in net.getITerms():
        if DIODE.match(iterm.getInst().getMaster().getName()):
            continue
        ok, x, y = iterm.getAvgXY()
        if not ok:
            box = iterm.getInst().getBBox()
            x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        ends.append(("out" if iterm.isOutputSignal() else "in", region(x, y), y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        ends.append(("port", "block port", (box.yMin() + box.yMax()) / 2))
    return ends


# ---------------------------------------------------------------- bands
result = {"run": run_name, "odb": odb_path, "gcell_um": um(gx[1] - gx[0]),
          "macros": [{k: (um(v) if isinstance(v, int) else v) for k, v in m.items()} for m in macros],
          "bands": [], "channels": [], "wrong_way_guides": dict(wrong_way)}

for band in bands:
    cols = columns_in(band["x0"], band["x1"])
    cuts = [k for k in range(1, len(gy) - 1) if band["y0"] < gy[k] < band["y1"]]
    colset = set(cols)
    cut_demand = {name: [] for name in VERTICAL}
    cut_capacity = {name: [] for name in VERTICAL}
    cut_raw = {name: [] for name in VERTICAL}
    for k in cuts:
        for name in VERTICAL:
            raw = derated = wires = 0
            for i in cols:
                r, d, w = gcell(name, i, k - 1)
                raw += r
                derated += d
                wires += w
            cut_demand[name].append(wires)
            cut_capacity[name].append(derated)
            cut_raw[name].append(raw)
    crossing = []
    crossing_x = {}
    for net_name, v in crossV_by_row.items():
        per_cut = []
        for k in cuts:
            layers = {name for name, i in v.get(k, ()) if i in colset}
            if not layers:
                break
            per_cut.append(layers)
        if len(per_cut) == len(cuts) and cuts:
            used = set().union(*per_cut)
            crossing.append((net_name, "+".join(sorted(used))))
            middle = cuts[len(cuts) // 2]
            columns = sorted(i for name, i in v.get(middle, ()) if i in colset)
            crossing_x[net_name] = um((gx[columns[0]] + gx[columns[0] + 1]) // 2) if columns else None
    by_layer = collections.Counter(lay for _, lay in crossing)
    clock = sum(1 for n, _ in crossing if nets[n].getSigType() == "CLOCK")

    # Units and ends of the crossing nets
    pairs = collections.Counter()
    pairs_physical = collections.Counter()
    ends_summary = collections.Counter()
    sequencer = []
    for net_name, lay in crossing:
        net = nets[net_name]
        if net.getSigType() == "CLOCK":
            continue
        sources = source_units(net)
        sinks = sink_units(net)
        for s in sources:
            for t in sorted(sinks) or ["(none)"]:
                pairs[s + " -> " + t] += 1
        driver = driver_of(net)
        phys_src = unit_of(driver.getInst()) if driver else "port"
        phys_sinks = sorted({unit_of(it.getInst()) for it in net.getITerms()
                             if it.isInputSignal() and not DIODE.match(it.getInst().getMaster().getName())})
        for t in phys_sinks or ["(port)"]:
            pairs_physical[phys_src + " -> " + t] += 1
        ends = pin_regions(net)
        out_regions = sorted({e[1] for e in ends if e[0] in ("out", "port") and e[2] is not None})
        in_regions = sorted({e[1] for e in ends if e[0] == "in"})
        ends_summary[",".join(out_regions) + " -> " + ",".join(in_regions)] += 1
        if "u_engine/u_sequencer" in sources:
            sequencer.append({"net": net_name, "layers": lay, "sinks": sorted(sinks),
                              "driver_region": out_regions, "sink_regions": in_regions})

    # Metal5 over the band's memories
    # A guide in a gcell row that holds a memory edge may be routed in the
    # channel part of the row, so the rows wholly over a memory are counted
    # apart.
    m5_nets = 0
    m5_interior = 0
    for net_name, boxes in m5_boxes.items():
        length = 0
        inner = 0
        for member in band["members"]:
            m = next(mm for mm in macros if mm["short"] == member)
            for (x0, y0, x1, y1) in boxes:
                if y1 > m["y0"] and y0 < m["y1"]:
                    overlap = max(0, min(x1, m["x1"]) - max(x0, m["x0"]))
                    length += overlap
                    if y0 >= m["y0"] and y1 <= m["y1"]:
                        inner += overlap
        if length > 50 * dbu:
            m5_nets += 1
        if inner > 50 * dbu:
            m5_interior += 1
    mid = (band["y0"] + band["y1"]) // 2
    phys = tm1_physical(band["x0"], band["x1"], mid - 1, mid + 1)

    def stats(values):
        return {"max": max(values) if values else 0, "min": min(values) if values else 0,
                "mean": round(sum(values) / len(values), 1) if values else 0}

    result["bands"].append({
        "name": band["name"], "members": band["members"], "x0": um(band["x0"]), "x1": um(band["x1"]), "y0": um(band["y0"]), "y1": um(band["y1"]),
        "columns": len(cols), "cuts": len(cuts),
        "crossing_nets": len(crossing), "crossing_names": sorted(n for n, _ in crossing), "crossing_x": crossing_x, "crossing_by_layer": dict(by_layer), "crossing_clock_nets": clock,
        "cut_demand": {n: stats(cut_demand[n]) for n in VERTICAL},
        "cut_capacity_derated": {n: stats(cut_capacity[n]) for n in VERTICAL},
        "cut_capacity_raw": {n: stats(cut_raw[n]) for n in VERTICAL},
        "tm1_physical": phys,
        "metal5_over_50um": m5_nets, "metal5_interior_over_50um": m5_interior,
        "unit_pairs": pairs.most_common(),
        "unit_pairs_physical": pairs_physical.most_common(),
        "ends": ends_summary.most_common(),
        "sequencer": sequencer,
    })

# ---------------------------------------------------------------- channels and west column
def horizontal_cut(i, rows):
    out = {}
    for name in HORIZONTAL:
        raw = derated = wires = 0
        for j in rows:
            r, d, w = gcell(name, i - 1, j)
            raw += r
            derated += d
            wires += w
        out[name] = {"demand": wires, "capacity_derated": derated, "capacity_raw": raw}
    return out


mouth = min(k for k in range(len(gx)) if gx[k] >= block_west)
west_edge = max(k for k in range(len(gx)) if gx[k] <= block_west - 40 * dbu)
for c in channels:
    rows = rows_in(c["y0"], c["y1"])
    entry = {"name": c["name"], "y0": um(c["y0"]), "y1": um(c["y1"]), "rows": len(rows),
             "mouth_x": um(gx[mouth]), "west_x": um(gx[west_edge]),
             "at_mouth": horizontal_cut(mouth, rows), "at_west_column": horizontal_cut(west_edge, rows)}
    # Nets entering at the mouth, by layer, and how deep they reach
    entering = collections.Counter()
    for net_name, h in crossH.items():
        layers = {t[0] for t in h if t[1] == mouth and t[2] in rows}
        if layers:
            entering["+".join(sorted(layers))] += 1
    entry["nets_entering"] = dict(entering)
    entry["nets_entering_total"] = sum(entering.values())
    result["channels"].append(entry)

# West column: vertical demand along the macro block's west edge
west_cols = [i for i in range(west_edge, mouth)]
west = []
for band in bands + [{"name": c["name"], "y0": c["y0"], "y1": c["y1"]} for c in channels]:
    cuts = [k for k in range(1, len(gy) - 1) if band["y0"] < gy[k] < band["y1"]]
    per_layer = {}
    for name in VERTICAL:
        d = []
        cap = []
        for k in cuts:
            wires = derated = 0
            for i in west_cols:
                r, dd, w = gcell(name, i, k - 1)
                wires += w
                derated += dd
            d.append(wires)
            cap.append(derated)
        fills = [(w / c if c else float("inf"), w, c) for w, c in zip(d, cap)]
        worst = max(fills) if fills else (0, 0, 0)
        per_layer[name] = {"demand_max": max(d) if d else 0, "demand_mean": round(sum(d) / len(d), 1) if d else 0,
                           "capacity_derated_min": min(cap) if cap else 0,
                           "worst_cut": {"demand": worst[1], "capacity_derated": worst[2],
                                         "fill": round(worst[0], 2) if worst[2] else None}}
    west.append({"name": band["name"], "per_layer": per_layer})
result["west_column"] = {"x0": um(gx[west_edge]), "x1": um(gx[mouth]), "bands": west}
result["tm1_rule"] = {"pitch": um(tm1_grid[2]), "width": um(tm1_width), "spacing": um(tm1_space),
                      "straps_in_die": len(straps)}

# ---------------------------------------------------------------- Metal5 over the memories
# Horizontal room over each memory, at every column boundary across it
metal5 = []
for m in macros:
    rows = rows_in(m["y0"], m["y1"])
    cols = columns_in(m["x0"], m["x1"])
    cuts = []
    for i in cols[1:]:
        wires = derated = 0
        for j in rows:
            r, d, w = gcell("Metal5", i - 1, j)
            wires += w
            derated += d
        cuts.append((wires, derated, um(gx[i])))
    busiest = max(cuts)
    capacities = sorted(c[1] for c in cuts)
    metal5.append({"name": m["short"], "rows": len(rows), "demand_max": busiest[0],
                   "capacity_at_max": busiest[1], "x_at_max": busiest[2],
                   "capacity_median": capacities[len(capacities) // 2],
                   "fill_max": round(max(w / d for w, d, x in cuts if d), 2)})
result["metal5_over_memories"] = metal5

with open(out_path, "w") as f:
    json.dump(result, f, indent=1)
print("guide_demand.py: wrote", out_path)

# ---------------------------------------------------------------- TopMetal1 by strap gap
# Demand and capacity between neighbouring TopMetal1 straps, for the worst
# cut of each band: the detailed router sees the wires of one gap, not the
# band's total.
def gap_table(band):
    cols = columns_in(band["x0"], band["x1"])
    cuts = [k for k in range(1, len(gy) - 1) if band["y0"] < gy[k] < band["y1"]]
    mid = (band["y0"] + band["y1"]) // 2
    local = sorted(s for s in straps if s[1] < mid < s[3] and s[2] > band["x0"] and s[0] < band["x1"])
    edges = [band["x0"]] + [(s[0] + s[2]) // 2 for s in local] + [band["x1"]]
    rows_out = []
    for left, right in zip(edges[:-1], edges[1:]):
        gap_cols = [i for i in cols if left <= (gx[i] + gx[i + 1]) / 2 < right]
        demand = [sum(usageV[("TopMetal1", i, k)] for i in gap_cols) for k in cuts]
        derated = [sum(gcell("TopMetal1", i, k - 1)[1] for i in gap_cols) for k in cuts]
        phys = tm1_physical(left, right, mid - 1, mid + 1)
        rows_out.append({"x0": um(left), "x1": um(right), "columns": len(gap_cols),
                         "demand_max": max(demand) if demand else 0,
                         "capacity_derated_min": min(derated) if derated else 0,
                         "on_grid_wires": phys["on_grid_wires"], "min_pitch_wires": phys["min_pitch_wires"]})
    return rows_out


for entry, band in zip(result["bands"], bands):
    entry["gaps"] = gap_table(band)

with open(out_path, "w") as f:
    json.dump(result, f, indent=1)
print("guide_demand.py: gap tables added to", out_path)
