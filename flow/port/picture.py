# tpr_port layout picture: klayout -zz -r picture.py -rd def_file=DEF -rd image=PNG
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [
    os.path.join(sram, name + ".lef")
    for name in (
        "RM_IHPSG13_1P_256x32_c2_bm_bist",
        "RM_IHPSG13_1P_64x64_c2_bm_bist",
        "RM_IHPSG13_1P_256x64_c2_bm_bist",
    )
]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config = config

design = pya.Layout()
design.read(def_file, options)
source = design.top_cell()

# A flat picture: each instance becomes a box on the layer of its kind, and
# the straps and pins are copied from the top cell.
kinds = [
    (lambda name: name.startswith("RM_IHPSG13"), 0xe0c040),
    (lambda name: name.startswith(("sg13g2_sdf", "sg13g2_dfr")), 0x5080d0),
    (lambda name: name.startswith("sg13g2_slgcp"), 0xd03030),
    (lambda name: name.startswith(("sg13g2_buf", "sg13g2_tie")), 0x60b060),
    (lambda name: True, 0xb0b0b0),
]
picture = pya.Layout()
picture.dbu = design.dbu
top = picture.create_cell(source.name)
boxes = [picture.layer(300 + index, 0) for index in range(len(kinds))]
sizes = {}
for lef in lefs[1:]:
    with open(lef) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
with open(def_file) as handle:
    text = handle.read()
units = text[text.index("UNITS DISTANCE MICRONS"):].split()[3]
scale = 1.0 / float(units)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for entry in components.split(";"):
    words = entry.split()
    if len(words) < 3 or words[0] != "-" or "(" not in words:
        continue
    master = words[2]
    # Fill cells would cover the picture, and the routed DEF holds thousands.
    if master.startswith("sg13g2_fill"):
        continue
    start = words.index("(")
    x, y = float(words[start + 1]) * scale, float(words[start + 2]) * scale
    width, height = sizes[master]
    for index, (matches, _) in enumerate(kinds):
        if matches(master):
            top.shapes(boxes[index]).insert(pya.DBox(x, y, x + width, y + height))
            break
copied = [(67, 0, 0x308030, 1), (126, 0, 0xc07030, 1), (50, 2, 0xff0000, 0), (30, 2, 0xff0000, 0)]
for layer, datatype, _, _ in copied:
    index = design.find_layer(layer, datatype)
    if index is not None:
        top.shapes(picture.layer(layer, datatype)).insert(source.shapes(index))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer, colour, pattern):
    properties = pya.LayerPropertiesNode()
    properties.source = layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


for index, (_, colour) in enumerate(kinds):
    show("%d/0" % (300 + index), colour, 0)
for layer, datatype, colour, pattern in copied:
    show("%d/%d" % (layer, datatype), colour, pattern)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1000)
