import os
import sys
import klayout.db as db
import klayout.lay as lay

# The final layout of a metal-only ECO: the spares that it took into use as red squares and the wires of
# the nets that it routed again in blue, over the whole block and around the change
def_file, used_file, nets_file, png_file = sys.argv[1:5]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

used = set()
with open(used_file) as listing:
    for line in listing:
        fields = line.split("#", 1)[0].split()
        if fields:
            used.add(fields[0])
with open(nets_file) as listing:
    rerouted = {line.strip() for line in listing if line.strip()}
if not used or not rerouted:
    sys.exit(f"{used_file} or {nets_file} is empty")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.produce_net_names = True
lefdef.net_property_name = "net"
lefdef.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
                    os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]

view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# USED SPARES
spare_layer = layout.layer(db.LayerInfo(999, 0, "used"))
half = int(4.0 / layout.dbu)
change = db.Box()
marked = 0
for instance in top.each_inst():
    name = str(instance.property(1) or "").replace("\\", "")
    if name in used:
        centre = instance.bbox().center()
        marker = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        top.shapes(spare_layer).insert(marker)
        change += marker
        marked += 1
if marked != len(used):
    sys.exit(f"{marked} of {len(used)} used spares found in the layout")

# REROUTED NETS
# Net names in the layout keep the DEF's escapes, which the list drops
net_layer = layout.layer(db.LayerInfo(998, 0, "rerouted"))
found = set()
for layer_index in layout.layer_indexes():
    if layer_index in (spare_layer, net_layer):
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("net")
        if net is not None and str(net).replace("\\", "") in rerouted:
            top.shapes(net_layer).insert(shape.bbox())
            change += shape.bbox()
            found.add(str(net).replace("\\", ""))
print(f"{marked} used spares and {len(found)} of {len(rerouted)} rerouted nets marked")

view.max_hier()
view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer in (998, 999):
        colour = 0xff0000 if layer.source_layer == 999 else 0x0060ff
        layer.fill_color = colour
        layer.frame_color = colour
        layer.dither_pattern = 0
        layer.width = 2
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 1400, 720)

# The change alone, with 40 um round it, over the cell outlines only
for layer in view.each_layer():
    layer.visible = layer.source_layer in (998, 999)
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#b0b0b0")
margin = int(40.0 / layout.dbu)
view.zoom_box(change.enlarged(margin, margin).to_dtype(layout.dbu))
view.save_image(png_file.replace(".png", "_detail.png"), 1400, 720)
