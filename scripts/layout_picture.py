import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

with open("flow/settings.tcl") as settings:
    found = re.search(r"^set spare_prefix (\S+)", settings.read(), re.MULTILINE)
if not found:
    sys.exit("flow/settings.tcl sets no spare_prefix")
spare_group = re.compile(re.escape(found.group(1)) + r"g\d+")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# SPARE GROUPS
# A group is only a few pixels tall at this scale, so its box is drawn 5 um larger on every side
groups = {}
for instance in top.each_inst():
    name = str(instance.property(1) or "").replace("\\", "")
    match = spare_group.match(name)
    if match:
        group = match.group(0)
        groups[group] = groups.get(group, db.Box()) + instance.bbox()
if not groups:
    sys.exit("no spare group was found in the layout")
spare_layer = layout.layer(db.LayerInfo(998, 0, "spares"))
for box in groups.values():
    top.shapes(spare_layer).insert(box.enlarged(int(5.0 / layout.dbu), int(5.0 / layout.dbu)))

view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 998:
        layer.fill_color = 0x0060ff
        layer.frame_color = 0x0060ff
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1400, 720)
print(f"{len(groups)} spare groups marked")
