# klayout -zz -r flow/scripts/layout_png.py -rd gds=GDS -rd png=PNG -rd width=PIXELS
# picture of a level's final layout, every layer in KLayout's default colours, all levels of hierarchy
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, False)
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.dbbox()
pixels = int(width)
height = max(100, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
print("layout_png.py: wrote %s, %d x %d" % (png, pixels, height))
