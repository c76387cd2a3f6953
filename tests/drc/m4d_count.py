# ============================================================================
# m4d_count.py  Marker count of an M4.d report
# ============================================================================

# Usage: python m4d_count.py REPORT.lyrdb EXPECTED
# Fails unless the report holds exactly the expected number of markers.
import sys
import xml.etree.ElementTree as tree

report, expected = sys.argv[1], int(sys.argv[2])
root = tree.parse(report).getroot()
items = root.find("items")
if items is None:
    sys.exit(f"{report}: no items section")
count = len(items.findall("item"))
print(f"M4.d markers: {count} (expected {expected})")
sys.exit(0 if count == expected else 1)
