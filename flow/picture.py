import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
sram_masters = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")

# LEF AND DEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [os.path.join(sram, name + ".lef") for name in sram_masters]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (0/0)"
config.instance_property_name = "name"

# The reader puts special and signal wiring on one layer when their datatypes are equal.
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 100

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()
outline = design.find_layer(pya.LayerInfo(0, 0))

# PICTURE LAYERS
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell(top.name)


def layer(name):
    return canvas.shapes(picture.layer(pya.LayerInfo(name)))


layer("die").insert(top.bbox_per_layer(outline))

# ROWS AND CORE
# The reader makes no shapes for rows, so they are taken from the DEF text, where they all precede COMPONENTS.
row_region = pya.Region()
row_height = 3780  # CoreSite height
with open(def_file) as source:
    for line in source:
        if line.startswith("COMPONENTS"):
            break
        if line.startswith("ROW "):
            fields = line.split()
            x, y = int(fields[3]), int(fields[4])
            count, step = int(fields[7]), int(fields[11])
            row_region.insert(pya.Box(x, y, x + count * step, y + row_height))
layer("rows").insert(row_region.merged())
layer("core").insert(row_region.bbox())

# ROUTING AND GRID
routing = layer("routing")
grid = layer("grid")
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        routing.insert(top.shapes(index))
    elif info.name in ("TopMetal1.SPECIAL", "TopMetal2.SPECIAL"):
        grid.insert(top.shapes(index))

# PADS AND MACROS
macros = layer("macros")
labels = layer("labels")
ring = layer("ring")
signal_pads = layer("signal_pads")
supply_pads = layer("supply_pads")
bond_pads = layer("bond_pads")
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    if master in sram_masters:
        macros.insert(box)
        name = instance.property("name").replace(".u_macro", "")
        text = pya.Text(name, pya.Trans(box.center()))
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        text.size = 34000
        labels.insert(text)
    elif master == "bondpad_70x70":
        bond_pads.insert(box)
    elif master.startswith("sg13g2_IOPad"):
        ring.insert(box)
        if master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"):
            supply_pads.insert(box)
        else:
            signal_pads.insert(box)
    elif master.startswith("sg13g2_Filler") or master == "sg13g2_Corner":
        ring.insert(box)

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")

# Font 2 is a scalable sans font, so the labels take their size from the text shapes.
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")

# LAYER STYLES
styles = (
    ("die", "#404040", None, 2),
    ("rows", "#e6efd8", "#e6efd8", 0),
    ("routing", "#d2dae6", "#d2dae6", 0),
    ("grid", "#f4d2d2", "#f4d2d2", 0),
    ("core", "#404040", None, 2),
    ("ring", "#a0a0a0", "#e4e4e4", 1),
    ("signal_pads", "#4c5670", "#96a4c0", 1),
    ("supply_pads", "#804040", "#d89090", 1),
    ("bond_pads", "#303030", "#787878", 1),
    ("macros", "#102c78", "#8eaae0", 3),
    ("labels", "#000000", "#000000", 1),
)
view.clear_layers()
for name, frame, fill, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = name
    node.frame_color = int(frame[1:], 16)
    if fill is None:
        node.dither_pattern = 1
    else:
        node.fill_color = int(fill[1:], 16)
        node.dither_pattern = 0
    node.width = width
    view.insert_layer(view.end_layers(), node)

# IMAGE
# Two times oversampling smooths the label glyphs, which are only about ten pixels high.
view.zoom_fit()
view.save_image_with_options(out_file, int(size), int(size), 0, 2, 0, pya.DBox(), False)
