import os
import re
import sys
import tempfile

try:
    import pya as db
    options = {key: globals()[key] for key in ("def_file", "gds_file", "top", "platform", "partitions") if key in globals()}
except ImportError:
    import klayout.db as db
    options = dict(zip(("def_file", "gds_file", "top", "platform", "partitions"), sys.argv[1:6]))

missing = [key for key in ("def_file", "gds_file", "top", "platform", "partitions") if key not in options]
if missing:
    sys.exit(f"top_gds.py: missing {' '.join(missing)}")
platform = options["platform"]
top_name = options["top"]

# each partition as name=lef=gds
partitions = []
for entry in options["partitions"].split():
    name, lef, gds = entry.split("=")
    for path in (lef, gds):
        if not os.path.isfile(path):
            sys.exit(f"top_gds.py: {name} has no {path}")
    partitions.append((name, lef, gds))

lefs = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/fakeram7_64x28.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
    f"{platform}/lef/fakeregfile_64x64.lef",
] + [lef for name, lef, gds in partitions]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_SL_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
]
# The memories have no layout in the kit and stay empty cells.
allow_empty = re.compile(r"fake.*")

# read the DEF
# LEF files are given by absolute path, because the technology file lists them relative to the DEF's folder.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
load_options = technology.load_layout_options
load_options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
# A short stub after a via can carry an explicit zero extension at its far point, "( 481650 * ) ( 481653 * 0 )",
# which the database applies at the near point and the DEF reader at the far one, so 9 nm of the routed wire
# were missing from the GDS (top_route_7). Such a point gets the default extension, which covers both.
stubs = []


def default_extension(match):
    near_x, near_y, far_x, far_y = match.group(1, 2, 3, 4)
    short = (far_y == "*" and near_x != "*" and far_x != "*" and abs(int(far_x) - int(near_x)) < 20) or \
            (far_x == "*" and near_y != "*" and far_y != "*" and abs(int(far_y) - int(near_y)) < 20)
    if not short:
        return match.group(0)
    stubs.append(match.group(0))
    return f"( {near_x} {near_y} ) ( {far_x} {far_y} )"

with open(options["def_file"]) as handle:
    def_text = handle.read()
def_text = re.sub(r"\(\s*(\d+|\*)\s+(\d+|\*)\s*\)\s*\(\s*(\d+|\*)\s+(\d+|\*)\s+0\s*\)",
                          default_extension, def_text)
print(f"top_gds.py: {len(stubs)} short stubs given the default extension")
def_copy = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
def_copy.write(def_text)
def_copy.close()
layout = db.Layout()
layout.read(def_copy.name, load_options)
os.unlink(def_copy.name)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"top_gds.py: no cell {top_name} in {options['def_file']}")

# cell layouts in place of the LEF views, partitions included
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

# partitions
# Each partition's vias were generated from its own DEF and may share a name with a different via of the
# top, so they are renamed before the merge. The partition's cell then takes the place of its abstract, and
# its standard cells overwrite the identical ones already read.
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
scratch = tempfile.mkdtemp(prefix="top_gds_")
for name, lef, gds in partitions:
    partition = db.Layout()
    partition.read(gds)
    if partition.cell(name) is None:
        sys.exit(f"top_gds.py: no cell {name} in {gds}")
    if layout.cell(name) is None:
        sys.exit(f"top_gds.py: {top_name} has no instance of {name}")
    for cell in partition.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{name}_{cell.name}"
    renamed = os.path.join(scratch, f"{name}.gds")
    partition.write(renamed)
    layout.read(renamed, merge_options)
    os.remove(renamed)
    print(f"top_gds.py: merged {name} from {gds}")
os.rmdir(scratch)

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print(f"top_gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"top_gds.py: orphan cell {cell.name}")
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
print(f"top_gds.py: {labels} pin labels copied to the label datatype")

result.write(options["gds_file"])
print(f"top_gds.py: wrote {options['gds_file']}")
sys.exit(1 if errors else 0)
