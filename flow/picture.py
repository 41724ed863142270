import glob
import pya

platform = "/opt/orfs/flow/platforms/asap7"
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + [
    platform + "/lef/" + macro + ".lef" for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64")]
lefdef.lef_files = lef_files
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef
design = pya.Layout()
design.read(source, options)
top = design.top_cell()

# a plain drawing of the placement: die, cells, macros, blockages and the M9 straps
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("gab")
layers = {name: picture.layer(number, 0, name) for number, name in enumerate(("die", "cells", "macros", "blockages", "straps"), 1)}
canvas.shapes(layers["die"]).insert(top.bbox())
sizes = {}
for lef in lef_files:
    name = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = pya.Box(0, 0, round(float(words[1]) / design.dbu), round(float(words[3]) / design.dbu))
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("FILLER", "DECAP")):
        continue
    kind = "macros" if name.startswith("fakeram") else "cells"
    canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
for source_layer, target in (("PLACEMENT_BLK", "blockages"), ("M9", "straps")):
    index = design.find_layer(pya.LayerInfo(source_layer))
    if index is not None:
        canvas.shapes(layers[target]).insert(top.shapes(index))

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {"die": ("#000000", "#000000", 1), "cells": ("#7fa7d9", "#7fa7d9", 0), "macros": ("#c0504d", "#5a1f1d", 0),
          "blockages": ("#f2c14e", "#f2c14e", 9), "straps": ("#9bbb59", "#9bbb59", 9)}
for layer in view.each_layer():
    name = layer.source_name
    fill, frame, pattern = styles[name]
    layer.fill_color = int(fill[1:], 16)
    layer.frame_color = int(frame[1:], 16)
    layer.dither_pattern = pattern
    layer.width = 1
view.zoom_fit()
view.save_image(image, 1200, 320)
