# Top cell and extent of the hand-off GDS: python3 scripts/view_gds.py build/views/tradewind.gds
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
print(f"gds top cells {' '.join(tops)}")
if tops == ["tradewind"]:
    box = layout.top_cell().dbbox()
    print(f"gds extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
