# ============================================================================
# check_handoff_gds.py : hand-off GDS read back in KLayout
# ============================================================================

# Usage: klayout -b -r scripts/check_handoff_gds.py -rd gds=<file> -rd top=<cell>

import sys

import pya

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"FAIL check_handoff_gds: {gds} not read: {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"FAIL check_handoff_gds: top cells {tops}, expected {top} alone")
    sys.exit(1)

box = layout.top_cell().dbbox()
if box.empty():
    print(f"FAIL check_handoff_gds: {top} is empty")
    sys.exit(1)

print(f"check_handoff_gds: {top}, {layout.cells()} cells, {layout.layers()} layers, "
      f"{box.width():.3f} by {box.height():.3f} um")
