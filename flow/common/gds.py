# GDS of a routed block: the DEF's wiring with the cells' and macros' own layouts
#
# Run as: klayout -zz -r flow/common/gds.py -rd def_file=F -rd lef_files="A B" \
#   -rd gds_files="C D" -rd map_file=M -rd top=NAME -rd output=OUT
import sys

import klayout.db as db


# KLayout exits with 0 on SystemExit with a message, so a failure exits by number.
def fail(message):
    print(f"gds.py: {message}", file=sys.stderr)
    sys.exit(1)


names = {"def_file", "lef_files", "gds_files", "map_file", "top", "output"}
missing = [name for name in sorted(names) if name not in globals()]
if missing:
    fail(f"missing -rd {', '.join(missing)}")

# cell and macro layouts
# A partition's GDS holds the kit's cells again, so a cell already read is
# kept and its later copies skipped.
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds_files.split():
    library.read(path, library_options)

# The DEF is read against the LEFs, and every FOREIGN cell is taken from the
# layouts above, never drawn from its LEF.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.map_file = map_file
config.macro_resolution_mode = 2
config.macro_layouts = [library]
config.produce_cell_outlines = False
config.instance_property_name = "instance"

layout = db.Layout()
layout.read(def_file, options)

# macro placements
# KLayout mirrored a FOREIGN partition placed FN about its placement point
# and left it there, a partition's width west of its place (run T6, lvs
# gds/cells). Each macro is therefore set again from its LEF size and its
# DEF placement.
import re

sizes = {}
for path in lef_files.split():
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

units = None
placements = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match and match.group(2) in sizes and not match.group(2).startswith("sg13g2_"):
                name, master, x, y, orient = match.groups()
                placements[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

mirrors = {"N": (0, False, 0, 0), "FS": (0, True, 0, 1), "FN": (2, True, 1, 0), "S": (2, False, 1, 1)}
moved = []
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"{def_file} has no cell {top}")
for instance in top_cell.each_inst():
    name = instance.property("instance")
    if name not in placements:
        continue
    master, x, y, orient = placements.pop(name)
    if orient not in mirrors:
        fail(f"{name} has orientation {orient}, which this script does not place")
    rotation, mirror, shift_x, shift_y = mirrors[orient]
    width, height = sizes[master]
    wanted = db.Trans(rotation, mirror, round((x + shift_x * width) / layout.dbu),
                      round((y + shift_y * height) / layout.dbu))
    if wanted != instance.trans:
        moved.append(f"{name} from {instance.trans} to {wanted}")
        instance.trans = wanted
if placements:
    fail(f"macros not found in the layout: {' '.join(sorted(placements)[:10])}")
for line in moved:
    print(f"gds.py: placed again {line}")

# The names served only to find the macros, and stay out of the GDS.
for instance in top_cell.each_inst():
    instance.delete_property("instance")

# A macro that the DEF names but no layout holds would stream as an empty cell.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top and not cell.is_proxy()]
used = set()
for index in top_cell.each_child_cell():
    used.add(layout.cell(index).name)
holes = sorted(set(empty) & used)
if holes:
    fail(f"no layout for {' '.join(holes[:20])}")

# No timestamps, so that the same database always streams the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"gds.py: wrote {output} with {len(used)} cell masters")
