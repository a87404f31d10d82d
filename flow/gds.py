import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_masters = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
top_name = "piombino"

# LEF AND DEF
# Every path is absolute. A LEF that is not found drops its vias from the stream with a warning only.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in sram_masters]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"{def_file} has no design {top_name}")

# CELL LAYOUTS
# The LEF abstracts are cleared and replaced by the kit's drawn cells. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

gds_files = [
    os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(kit, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]
gds_files += [os.path.join(kit, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in sram_masters]
for path in gds_files:
    layout.read(path)

# TOP CELL ONLY
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

# CELL CHECK
# Some SRAM leaf cells are empty in the kit itself, so only the masters that the DEF places are checked.
errors = []
placed = {instance.cell_index for instance in stream_top.each_inst()}
for cell in stream.each_cell():
    if cell.cell_index() in placed and cell.is_empty():
        errors.append(f"cell {cell.name} has no layout")
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is placed nowhere")

# VIA CHECK
# A via is any name that follows a point of the DEF's wiring, an array counted by its size. Each
# must arrive as one via in the stream, whether or not the DEF or the LEFs define it.
text = open(def_file).read()
wiring = text[text.find("\nSPECIALNETS "):]
used, wanted = set(), 0
for match in re.finditer(r"\) (?!NEW\b|RECT\b|MASK\b|VIRTUAL\b)([A-Za-z_][^\s;]*)(?: DO (\d+) BY (\d+))?", wiring):
    used.add(match[1])
    wanted += int(match[2] or 1) * int(match[3] or 1)
drawn = {cell.name for cell in stream.each_cell() if not cell.is_empty()}
lost = sorted(name for name in used if not any(cell == f"VIA_{name}" or cell.startswith(f"VIA_{name}_") for cell in drawn))
errors += [f"via {name} of the DEF is missing from the stream" for name in lost]

via_count = 0
for instance in stream_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_count += instance.size()
print(f"stream: {len(used)} via types, {via_count} vias in the stream, {wanted} in the DEF")
if via_count != wanted:
    errors.append(f"the DEF places {wanted} vias and the stream holds {via_count}")

if errors:
    for line in errors[:40]:
        print(f"error: {line}")
    raise RuntimeError(f"stream of {def_file} failed with {len(errors)} errors")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
stream.write(out_file, save)
