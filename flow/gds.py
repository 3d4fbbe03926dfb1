import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

design = os.environ["DESIGN_NAME"]
results = os.environ["RESULTS_DIR"]
def_file = os.environ.get("FINAL_DEF", f"{results}/9_final.def")
gds_file = os.environ.get("FINAL_GDS", f"{results}/9_final.gds")
technology_file = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt")
lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()
allowed_empty = set(os.environ["GDS_ALLOW_EMPTY"].split())
started = time.time()

for path in [def_file, technology_file] + lef_files + cell_gds_files:
    if not os.path.isfile(path):
        sys.exit(f"ERROR: {path} does not exist")

# LAYERS
layer_map = ElementTree.parse(technology_file).findtext("reader-options/lefdef/layer-map")
layer_numbers = {name: int(number) for name, number in re.findall(r"'([MV]\d) : (\d+)/0'", layer_map)}
cut_layers = {layer_numbers[f"V{level}"] for level in range(1, 7)}
layers_above_m7 = {layer_numbers[name] for name in ("V7", "M8", "V8", "M9", "V9")}

# TECHNOLOGY
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
lefdef = options.lefdef_config

# KLayout looks for relative LEF paths in the DEF's folder, and reads every
# LEF that lies beside the DEF, the block's own abstract included. The LEF
# files are given with full paths and the neighbours are ignored.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.via_cellname_prefix = "VIA_"

# DEF
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"ERROR: {def_file} has no design {design}")
print(f"read {def_file} in {time.time() - started:.0f} s")

# The reader draws each master from its LEF. Every master but the vias is
# emptied here, so that only the kit's GDS fills it.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL GDS
for path in cell_gds_files:
    layout.read(path)

# STREAM
stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
partial_file = gds_file + ".partial"
stream.write(partial_file, save_options)
print(f"wrote {partial_file} in {time.time() - started:.0f} s")

# SIGNAL VIAS IN THE DEF
via_names = set()
for path in lef_files:
    with open(path) as lef:
        via_names.update(re.findall(r"^VIA (\S+)", lef.read(), re.MULTILINE))
signal_vias = {}
section = None
with open(def_file) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "NETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section == "NETS":
            depth = 0
            for word in words:
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                elif depth == 0 and word in via_names:
                    signal_vias[word] = signal_vias.get(word, 0) + 1

# CHECKS
check = db.Layout()
check.read(partial_file)
failures = []

top_names = [cell.name for cell in check.top_cells()]
if top_names != [design]:
    failures.append(f"top cells are {top_names}, not {design} alone")

empty = sorted(cell.name for cell in check.each_cell() if cell.bbox().empty())
print(f"cells {check.cells()}, empty {len(empty)}: {' '.join(empty)}")
for name in empty:
    if name not in allowed_empty:
        failures.append(f"cell {name} has no GDS")

cut_indexes = [index for index in check.layer_indexes() if check.get_info(index).layer in cut_layers]
shape_counts = {}
for index in check.layer_indexes():
    number = check.get_info(index).layer
    region = db.Region(check.top_cell().begin_shapes_rec(index))
    shape_counts[number] = shape_counts.get(number, 0) + region.count()
cut_count = sum(shape_counts.get(number, 0) for number in cut_layers)
print(f"via cuts V1 to V6: {cut_count}")
for number in sorted(layers_above_m7):
    if shape_counts.get(number, 0):
        failures.append(f"{shape_counts[number]} shapes on layer {number}, above M7")

placed = {}
for instance in check.top_cell().each_inst():
    name = check.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.cell_inst.size()
signal_total = sum(signal_vias.values())
print(f"signal vias in the DEF nets: {signal_total} of {len(signal_vias)} masters")
if not signal_total:
    failures.append(f"{def_file} has no signal vias")
for name, count in sorted(signal_vias.items()):
    cell = check.cell("VIA_" + name)
    if cell is None or placed.get(cell.name, 0) < count:
        failures.append(f"via {name}: {count} in the DEF nets, {placed.get('VIA_' + name, 0)} in the GDS")
        continue
    if all(cell.shapes(index).is_empty() for index in cut_indexes):
        failures.append(f"via {name} has no cut")

for failure in failures:
    print(f"ERROR: {failure}")
if failures:
    sys.exit(1)

os.replace(partial_file, gds_file)
print(f"{gds_file}: {os.path.getsize(gds_file)} bytes in {time.time() - started:.0f} s")
