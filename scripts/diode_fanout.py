# ============================================================================
# diode_fanout.py : nets over the fanout limit with and without diodes
# ============================================================================

# openroad -python -exit scripts/diode_fanout.py DATABASE [LIMIT]

import sys

import odb

limit = int(sys.argv[2]) if len(sys.argv) > 2 else 8
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

with_diodes = 0
without_diodes = 0
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    cells = [iterm for iterm in loads if iterm.getInst().getMaster().getName() != "sg13g2_antennanp"]
    with_diodes += len(loads) > limit
    without_diodes += len(cells) > limit

print(f"diode_fanout.py: nets over {limit} loads: {with_diodes} counting diodes, {without_diodes} without them")
