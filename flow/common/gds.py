# GDS of a routed block: the DEF's wiring with the cells' and macros' own layouts
#
# Run as: klayout -zz -r flow/common/gds.py -rd def_file=F -rd lef_files="A B" \
#   -rd gds_files="C D" -rd map_file=M -rd top=NAME -rd output=OUT
import klayout.db as db

names = {"def_file", "lef_files", "gds_files", "map_file", "top", "output"}
missing = [name for name in sorted(names) if name not in globals()]
if missing:
    raise SystemExit(f"gds.py: missing -rd {', '.join(missing)}")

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

layout = db.Layout()
layout.read(def_file, options)

# A macro that the DEF names but no layout holds would stream as an empty cell.
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top and not cell.is_proxy()]
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"gds.py: {def_file} has no cell {top}")
used = set()
for index in top_cell.each_child_cell():
    used.add(layout.cell(index).name)
holes = sorted(set(empty) & used)
if holes:
    raise SystemExit(f"gds.py: no layout for {' '.join(holes[:20])}")

layout.write(output)
print(f"gds.py: wrote {output} with {len(used)} cell masters")
