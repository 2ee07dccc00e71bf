import os
import re
import sys

try:
    import pya as db
    options = {key: globals()[key] for key in ("def_file", "gds_file", "top", "platform") if key in globals()}
except ImportError:
    import klayout.db as db
    options = dict(zip(("def_file", "gds_file", "top", "platform"), sys.argv[1:5]))

missing = [key for key in ("def_file", "gds_file", "top", "platform") if key not in options]
if missing:
    sys.exit(f"gds.py: missing {' '.join(missing)}")
platform = options["platform"]
top_name = options["top"]

lefs = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram7_64x28.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
]
# The memories have no layout in the kit and stay empty cells.
allow_empty = re.compile(r"fake.*")

# read the DEF
# The technology file lists its LEF relative to the DEF's folder, which loses every via when the DEF lies
# elsewhere, so the LEF files are given here by absolute path.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
load_options = technology.load_layout_options
load_options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
layout = db.Layout()
layout.read(options["def_file"], load_options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds.py: no cell {top_name} in {options['def_file']}")

# cell layouts in place of the LEF views
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"gds.py: orphan cell {cell.name}")
        errors += 1

# pin labels
# Each pin text must also stand on the metal's label datatype, where the layout check looks for port names.
labels = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype != 251:
        continue
    target = result.layer(info.layer, 2)
    present = {(text.string, text.x, text.y) for text in db.Texts(result_top.shapes(target)).each()}
    for text in db.Texts(result_top.shapes(index)).each():
        if (text.string, text.x, text.y) not in present:
            result_top.shapes(target).insert(text)
            labels += 1
print(f"gds.py: {labels} pin labels copied to the label datatype")

result.write(options["gds_file"])
print(f"gds.py: wrote {options['gds_file']}")
sys.exit(1 if errors else 0)
