import os
import sys
import klayout.db as db
import klayout.lay as lay

# The final layout with each cell that the ECO added, fillers aside, marked by a red square
def_file, changes_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

added = set()
with open(changes_file) as changes:
    for line in changes:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "added" and not fields[2].startswith("sg13g2_fill_"):
            added.add(fields[1])
if not added:
    sys.exit(f"{changes_file} lists no added cell")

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

# MARKERS
# Instance names in the layout follow the DEF, whose escapes are dropped to match the report
marker_layer = layout.layer(db.LayerInfo(999, 0, "eco"))
half = int(7.0 / layout.dbu)
marked = 0
for instance in top.each_inst():
    name = instance.property(1) or ""
    name = str(name).replace("\\", "")
    if name in added:
        centre = instance.bbox().center()
        top.shapes(marker_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
        marked += 1
if marked == 0:
    sys.exit("no added cell was found in the layout; instance names were not read")

view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 999:
        layer.fill_color = 0xff0000
        layer.frame_color = 0xff0000
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1400, 720)
print(f"{marked} added cells marked")
