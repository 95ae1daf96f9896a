# Hand-off GDS read back: one top cell of the level's name, the size of its abstract
#
# Run as: klayout -zz -r flow/handoff/check_gds.py -rd gds=FILE -rd lef=FILE -rd top=NAME
import re
import sys

import klayout.db as db


# KLayout exits with 0 on SystemExit with a message, so a failure exits by number.
def fail(message):
    print(f"check_gds.py: {message}", file=sys.stderr)
    sys.exit(1)


missing = [name for name in ("gds", "lef", "top") if name not in globals()]
if missing:
    fail(f"missing -rd {', '.join(missing)}")

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds}: top cells {tops}, expected {top}")

# The layout must cover the abstract's outline, which starts at the origin.
with open(lef) as handle:
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", handle.read(), re.M)
if not size:
    fail(f"{lef}: no SIZE")
width, height = (float(value) for value in size.groups())
box = layout.top_cell().dbbox()
print(f"{gds}: top cell {top}, {layout.cells()} cells, extent {box.left:.2f} {box.bottom:.2f} "
      f"{box.right:.2f} {box.top:.2f} um, abstract {width:.2f} x {height:.2f} um")
if box.left > 0.005 or box.bottom > 0.005 or box.right < width - 0.005 or box.top < height - 0.005:
    fail(f"{gds}: the layout does not cover the abstract's outline")
print(f"{gds} read back")
