import os
import re
import pya

# INPUTS
def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lef_files = os.environ["PICTURE_LEFS"].split()
window = os.environ.get("PICTURE_WINDOW", "").split()

# READ THE PLACED OR ROUTED DEF
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = False
lefdef.produce_special_routing = False
lefdef.produce_pins = False
lefdef.produce_labels = False
lefdef.macro_resolution_mode = 1
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

area = top.dbbox()
if window:
    area = pya.DBox(*(float(value) for value in window))
visible = area.to_itype(layout.dbu)

# CELLS AND MACROS AS BOXES
# Filler cells cover every free site of a routed block and would hide the
# placement, so they are left out.
cell_layer = layout.layer(1000, 0)
macro_layer = layout.layer(1001, 0)
label_layer = layout.layer(1002, 0)
cells = pya.Region()
for instance in top.each_inst():
    master = instance.cell.name
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue

    if master.startswith("RM_IHPSG13"):
        box = instance.bbox()
        top.shapes(macro_layer).insert(box)
        if not box.overlaps(visible):
            continue
        name = str(instance.property("name"))
        label = name.split("/")[0].replace("u_", "", 1)
        bank = re.search(r"gen_bank\[(\d+)\]", name)
        if bank:
            label += f" bank {bank[1]}"
        text = pya.Text(label, pya.Trans((box & visible).center()))
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        top.shapes(label_layer).insert(text)
    elif master.startswith("sg13g2_"):
        cells.insert(instance.bbox())

# At the scale of the whole die a cell is one or two pixels, so the cells are
# merged into the areas that they cover.
if not window:
    closing = round(1 / layout.dbu)
    cells = cells.sized(closing).merged().sized(-closing)
top.shapes(cell_layer).insert(cells)

# Vias and the cells' own geometry go, which leaves the wires of each layer.
top.clear_insts()

# LAYER STYLES
# Later entries are drawn over earlier ones. The whole die shows only Metal4
# and Metal5, because Metal2 and Metal3 would cover the cells completely.
if window:
    metals = [("Metal2", 0x90b8f0), ("Metal3", 0xf0a0a0), ("Metal4", 0xa0d8a0), ("Metal5", 0xf8d090)]
    styles = [(name, layout.find_layer(name), color, color, 0) for name, color in metals]
    styles.append(("cells", cell_layer, 0x606060, 0x606060, 1))
else:
    metals = [("Metal4", 0x78b878), ("Metal5", 0xe08a20)]
    styles = [("cells", cell_layer, 0xd0d0d0, 0xd0d0d0, 0)]
    styles += [(name, layout.find_layer(name), color, color, 0) for name, color in metals]
styles.append(("macros", macro_layer, 0x5a6f8c, 0x2a3a55, 0))
styles.append(("labels", label_layer, 0xffffff, 0xffffff, 0))
styles.append(("die", layout.find_layer("OUTLINE"), 0x000000, 0x000000, 1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "0")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
for name, index, fill, frame, dither in styles:
    if index is None:
        continue
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.name = name
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

# DRAW
view.max_hier()
width = 800
height = round(width * area.height() / area.width())
oversampling = 2 if window else 1
view.save_image_with_options(png_file, width, height, 0, oversampling, 0, area, False)
