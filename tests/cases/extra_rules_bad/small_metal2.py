# ============================================================================
# small_metal2.py  Small layout with one Metal2 island too small
# ============================================================================

# Usage: python small_metal2.py OUT.gds
# Cell extra_rules_bad holds a 0.3 um by 0.3 um Metal2 square (0.09 um2,
# below the kit's 0.144 um2 of rule M2.d) and, 10 um away, a 1 um square
# that meets the rule.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("extra_rules_bad")
metal2 = layout.layer(10, 0)

top.shapes(metal2).insert(db.DBox(0.0, 0.0, 0.3, 0.3))
top.shapes(metal2).insert(db.DBox(10.0, 0.0, 11.0, 1.0))

layout.write(sys.argv[1])
