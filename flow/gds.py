# GDS of the final DEF with the kit's cell layouts, run as: klayout -zz -r flow/gds.py
import os
import re
import sys

import pya

design = "mctf"
build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ("L", "SL", "R")
macros = ("fakeram_256x128", "fakeram_256x64")

tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
macro_lefs = [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in flavors]
# The SRAMs have no layout, so their cells stay empty.
allow_empty = re.compile(r"fakeram_.*")

def_file = os.path.join(build, "9_final.def")
gds_file = os.path.join(build, "9_final.gds")
cuts_file = os.path.join(build, "reports", "9_final_cuts.rpt")
report_file = os.path.join(build, "reports", "9_final_gds.rpt")

errors = []


def fail(message):
    print(f"gds: {message}")
    errors.append(message)


for path in [def_file, cuts_file, tech_lef] + cell_lefs + macro_lefs + cell_layouts:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing {path}")

# Reader options
# The platform's .lyt names its LEFs relative to the DEF's folder, and a DEF read from any other
# folder then loses every via that the technology LEF defines, with warnings only. The LEFs are
# given with absolute paths here instead.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + cell_lefs + macro_lefs
lefdef.read_lef_with_def = False
# Regions and placement blockages have no layer in the kit's map.
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False

# DEF, with the cells emptied
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
library_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        library_cells.add(cell.name)
        cell.clear()

# Cell layouts
for path in cell_layouts:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

for cell in result.each_cell():
    if cell.name == design or not cell.is_empty():
        continue
    if allow_empty.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout and stays empty")
    else:
        fail(f"cell {cell.name} has no layout")
for cell in result.top_cells():
    if cell.name != design:
        fail(f"stray top cell {cell.name}")
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.layer < 0 and not result_top.bbox_per_layer(index).empty():
        fail(f"layer {info.name} has no GDS number")

# Cells against the DEF's components
components = 0
with open(def_file) as text:
    for line in text:
        found = re.match(r"COMPONENTS (\d+) ;", line)
        if found:
            components = int(found.group(1))
            break
instances = sum(count for name, count in placed.items() if name in library_cells)
if instances != components:
    fail(f"{instances} cell instances in the GDS, {components} components in the DEF")

# A master missing from the LEFs is placed as a dummy, with a warning only.
lef_macros = set()
for path in cell_lefs + macro_lefs:
    with open(path) as text:
        lef_macros.update(found.group(1) for found in re.finditer(r"^MACRO (\S+)", text.read(), re.M))
for name in sorted(library_cells - lef_macros):
    fail(f"{name} is in no LEF that the reader was given")

# Via cuts against the database
expected = {}
with open(cuts_file) as text:
    for line in text:
        name, count = line.split()
        expected[name] = int(count)
if not expected:
    fail(f"{cuts_file} lists no cuts")
skip = [result.cell(name).cell_index() for name in library_cells if result.cell(name) is not None]
rows = []
for name in sorted(expected):
    source = layout.find_layer(pya.LayerInfo(name))
    if source is None:
        fail(f"{name} is missing from the layer map")
        continue
    info = layout.get_info(source)
    index = result.find_layer(info.layer, info.datatype)
    count = 0
    if index is not None:
        shapes = pya.RecursiveShapeIterator(result, result_top, index)
        shapes.unselect_cells(skip)
        while not shapes.at_end():
            count += 1
            shapes.next()
    rows.append(f"{name:<4} {info.layer:>3}/{info.datatype:<3} {expected[name]:>10} {count:>10}")
    if count != expected[name]:
        fail(f"{name}: {count} cuts in the GDS, {expected[name]} in the database")

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds_file, save)

with open(report_file, "w") as report:
    report.write(f"cells {instances} of {components}\n\n")
    report.write(f"{'cut':<4} {'gds':<7} {'database':>10} {'gds':>10}\n")
    report.write("\n".join(rows) + "\n")
    for message in errors:
        report.write(f"\nERROR {message}")
print(open(report_file).read())

if errors:
    os.remove(gds_file)
    sys.exit(1)
