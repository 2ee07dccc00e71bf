# klayout -zz -r flow/scripts/picture.py -rd boxes=BOXES -rd png=PNG -rd width=PIXELS [-rd height=PIXELS]
import pya

kinds = ["die", "keepout", "cell", "macro", "partition", "clock", "pin"]
styles = {"die": (0x000000, 0xffffff, 1), "cell": (0xb4c0d2, 0xb4c0d2, 0), "macro": (0x1c1c1c, 0x505050, 0),
          "keepout": (0xf4e8cc, 0xf4e8cc, 0), "partition": (0x000000, 0xffffff, 1),
          "clock": (0xd00000, 0xd00000, 0), "pin": (0xd00000, 0xd00000, 0)}

drawing = pya.Layout()
drawing.dbu = 0.001
canvas = drawing.create_cell("picture")
layers = {kind: drawing.layer(number, 0) for number, kind in enumerate(kinds)}
shapes = []
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        if kind not in layers or len(corners) != 4:
            raise ValueError("picture.py: unknown line in %s: %s" % (boxes, line.strip()))
        shapes.append((kind, pya.Box(*[int(value) for value in corners])))
die = [box for kind, box in shapes if kind == "die"]
if len(die) != 1:
    raise ValueError("picture.py: %s has %d die lines" % (boxes, len(die)))

pixels = int(width)
rows = int(height) if "height" in globals() else max(100, round(pixels * die[0].height() / die[0].width()))

# Clock cells and pins are far below a pixel at these scales, so each is grown to about three pixels to
# stay visible.
spot = int(1.5 * max(die[0].width() / pixels, die[0].height() / rows))
for kind, box in shapes:
    if kind in ("clock", "pin"):
        centre = box.center()
        box = box + pya.Box(centre.x - spot, centre.y - spot, centre.x + spot, centre.y + spot)
    canvas.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(drawing)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)

# each layer is painted over the ones before it in the list
for number, kind in enumerate(kinds):
    props = pya.LayerPropertiesNode()
    props.source = "%d/0@%d" % (number, index + 1)
    props.frame_color, props.fill_color, props.dither_pattern = styles[kind]
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(die[0].enlarged(2 * spot, 2 * spot).to_dtype(drawing.dbu))
view.save_image(png, pixels, rows)
print("picture.py: wrote %s, %d x %d" % (png, pixels, rows))
