# ============================================================================
# add_small_metal4.py  Layout copy with one Metal4 island too small
# ============================================================================

# Usage: python add_small_metal4.py IN.gds OUT.gds TOPCELL
# A 0.3 um by 0.3 um Metal4 square (0.09 um2) is placed 20 um inside the
# top cell's south-west corner, away from other Metal4.
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
box = top.bbox()
dbu = layout.dbu
x = box.left + int(20 / dbu)
y = box.bottom + int(20 / dbu)
size = int(0.3 / dbu)
top.shapes(layout.layer(50, 0)).insert(db.Box(x, y, x + size, y + size))
layout.write(target)
