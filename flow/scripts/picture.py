# klayout -zz -r flow/scripts/picture.py -rd boxes=BOXES -rd png=PNG
import pya

kinds = ["die", "cell", "macro", "keepout", "pin"]
styles = {"die": (0x000000, 0xffffff, 1), "cell": (0x90a8d0, 0x90a8d0, 0), "macro": (0x303030, 0x808080, 0),
          "keepout": (0xc08000, 0xf0c060, 0), "pin": (0xd00000, 0xd00000, 0)}

drawing = pya.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("placed")
layers = {kind: drawing.layer(number, 0) for number, kind in enumerate(kinds)}
grow = 400
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.Box(*[int(value) for value in corners])
        if kind == "pin":
            box = box.enlarged(grow, grow)
        canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.select_cell(view.cellview(index).layout().cell("placed").cell_index(), index)
for number, kind in enumerate(kinds):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.frame_color, props.fill_color, props.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 700)
