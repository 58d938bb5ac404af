# ============================================================================
# gds_top.py : top cell of the block's GDS
# ============================================================================

# klayout -b -r scripts/gds_top.py -rd gds=FILE -rd top=NAME

import sys

import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else None

if tops != [top]:
    print(f"gds_top.py: FAIL, top cells {', '.join(tops) or 'none'} in {gds}, not {top} alone")
    sys.exit(1)
print(f"gds_top.py: PASS, top cell {top} of {layout.cells()} cells, extent {box.width():.3f} x {box.height():.3f} um")
