import os
import pya

# layout picture of a placed or routed DEF, for the README and run records
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7_tech_1x_201209.lef"]
lefs += [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform + "/lef/%s.lef" % sram for sram in ("fakeram_256x128", "fakeram7_64x28", "fakeram_256x64", "fakeram7_64x256")]
lefs += [path for path in os.environ.get("EXTRA_LEF", "").split() if path]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (100/0)"
layout = pya.Layout()
layout.read(os.environ["DEF"], options)

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()
view.set_config("background-color", "#ffffff")
view.max_hier()

# cell outlines and the upper signal layers only, so that macros and the cell spread show
shown = os.environ.get("LAYERS", "OUTLINE M6 M7").split()
colours = {"OUTLINE": 0xb8b8b8, "M6": 0x2f7fd0, "M7": 0xd04040, "M5": 0x30a030, "M4": 0xc0a000}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    name = info.name or ""
    if not any(name == wanted or name.startswith(wanted + ".") for wanted in shown):
        continue
    if "PIN" in name.upper() or "LABEL" in name.upper():
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    base = name.split(".")[0]
    properties.frame_color = colours.get(base, 0x808080)
    properties.fill_color = colours.get(base, 0x808080)
    properties.dither_pattern = 0 if base == "OUTLINE" else 5
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
width = int(os.environ.get("WIDTH", "900"))
view.save_image(os.environ["PNG"], width, int(width * 0.72))
