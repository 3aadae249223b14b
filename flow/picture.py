import os
import re
import pya

# layout picture of a placed or routed DEF: standard cells, SRAMs, slices and placement blockages
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lefs = [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
lefs += [platform + "/lef/%s.lef" % sram for sram in ("fakeram_256x128", "fakeram7_64x28", "fakeram_256x64", "fakeram7_64x256")]
lefs += [path for path in os.environ.get("EXTRA_LEF", "").split() if path]

sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

text = open(os.environ["DEF"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
kinds = {
    "die": (picture.layer(1, 0), 0xffffff, 0x000000),
    "blockage": (picture.layer(5, 0), 0xf4b0b0, 0xa02020),
    "slices": (picture.layer(4, 0), 0xe4e4e4, 0x404040),
    "cells": (picture.layer(2, 0), 0x4f7fb8, 0x4f7fb8),
    "srams": (picture.layer(3, 0), 0xe0a040, 0x805010),
    "marked": (picture.layer(6, 0), 0xd02020, 0x800000),
}

# cells named in MARKED (a file, one name a line) are drawn in red, and WINDOW (x0 y0 x1 y1 in
# um) draws only that part of the die
marked = set()
if os.environ.get("MARKED"):
    marked = {line.split()[0] for line in open(os.environ["MARKED"]) if line.strip()}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


canvas.shapes(kinds["die"][0]).insert(box(*die))
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    kind = "srams" if master.startswith("fakeram") else "slices" if master.startswith("sac_") else "cells"
    if name.replace("\\", "") in marked or name in marked:
        kind = "marked"
    canvas.shapes(kinds[kind][0]).insert(box(x, y, x + width, y + height))
for x0, y0, x1, y1 in re.findall(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages, re.S):
    canvas.shapes(kinds["blockage"][0]).insert(box(float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))

view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = picture.cell("picture")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind in ("die", "blockage", "slices", "cells", "srams", "marked"):
    layer, fill, frame = kinds[kind]
    info = picture.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 0 if kind == "cells" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
window = die
if os.environ.get("WINDOW"):
    window = [float(value) for value in os.environ["WINDOW"].split()]
    view.zoom_box(box(*window))
else:
    view.zoom_fit()
width = int(os.environ.get("WIDTH", "900"))
height = int(width * (window[3] - window[1]) / (window[2] - window[0])) + 12
view.save_image(os.environ["PNG"], width, height)
