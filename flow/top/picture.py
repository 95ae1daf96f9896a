# tpr_top layout picture: klayout -zz -r picture.py -rd def_file=DEF -rd port_lef=LEF -rd image=PNG
import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
lefs = [
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    port_lef,
]

# Sizes of every master, in microns.
sizes = {}
for lef in lefs:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Placed components and the die from the DEF. A quarter or half turn swaps
# width and height.
units = 1000
die = None
components = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        else:
            match = placed.match(line)
            if match and match.group(2) in sizes:
                components.append(match.groups()[1:])

# One layer for each kind: partitions, banks and standard cells.
picture = pya.Layout()
picture.dbu = 1.0 / units
cell = picture.create_cell("tpr_top")
kinds = {
    "die": (1, 0xff000000),
    "partition": (2, 0xff9fb4c8),
    "bank": (3, 0xffe0c040),
    "cell": (4, 0xff204080),
}
layers = {kind: picture.layer(number, 0) for kind, (number, colour) in kinds.items()}
cell.shapes(layers["die"]).insert(die)
for master, x, y, orientation in components:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    # Fill cells would cover the picture, and the routed DEF holds thousands.
    if master.startswith("sg13g2_fill"):
        continue
    if master == "tpr_port":
        kind = "partition"
    elif master.startswith("RM_IHPSG13"):
        kind = "bank"
    else:
        kind = "cell"
    box = pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
    cell.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind in ("partition", "bank", "cell", "die"):
    number, colour = kinds[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 2000, 420)
