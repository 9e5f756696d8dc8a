# Layout picture from a box list: cells, SRAMs, pins and the M6 band
import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, out_file = sys.argv[1], sys.argv[2]
kinds = ["die", "band", "cell", "sram", "pin"]

# draw each box on the layer of its kind
picture = db.Layout()
picture.dbu = 0.001
cell = picture.create_cell("picture")
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds, start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        if kind == "pin":
            x1, x2, y2 = x1 - 0.1, x2 + 0.1, y2 + 1.5
        cell.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))
picture_file = out_file + ".gds"
picture.write(picture_file)

# colour the layers and write the picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.clear_layers()
styles = {"die": ("#000000", 1, False), "band": ("#e0a020", 9, True), "cell": ("#6080a0", 0, False),
          "sram": ("#b03030", 0, False), "pin": ("#209020", 0, False)}
for index, kind in enumerate(kinds, start=1):
    color, pattern, transparent = styles[kind]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
print(f"layout_image: writing {out_file}")
view.save_image(out_file, 1400, 1100)
