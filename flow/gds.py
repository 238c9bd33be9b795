import os
import re
import sys
from collections import Counter

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["TOP"]
in_def = os.environ["IN_DEF"]
out_gds = os.environ["OUT_GDS"]

vt_tags = ["R", "L", "SL"]
macro_master = "fakeram_256x128"
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags]
macro_lef = os.path.join(platform, "lef", f"{macro_master}.lef")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in vt_tags]
macro_gds = os.path.join(platform, "gds", f"{macro_master}.gds")
# cut layers and their GDS numbers, as the platform's layer map gives them
cut_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65, "V7": 75, "V8": 85}

# the platform ships no layout of the SRAM, which then stays an empty cell, as its LEF is only an abstract
empty_allowed = re.compile(r"^fakeram")
layouts = cell_gds + ([macro_gds] if os.path.exists(macro_gds) else [])
print("macro layout", macro_gds if os.path.exists(macro_gds) else "missing, left as an empty cell")

# the platform's layer map, with the LEF paths given in full
# the technology file names its LEF relative to the DEF's folder, and a DEF read from elsewhere then
# loses the LEF's vias with only a warning
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [tech_lef] + cell_lefs + [macro_lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(in_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {in_def}")

# cell layouts
for path in layouts:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell_rec(cell.cell_index())

# masters as the DEF places them, and the via cuts its wiring asks for
masters = Counter()
def_vias = {}
expected = Counter()
section = None
via_name = None
with open(in_def) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "VIAS", "NETS", "SPECIALNETS") and words[-1] == ";":
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] += 1
        elif section == "VIAS":
            if words[0] == "-":
                via_name = words[1]
                def_vias[via_name] = Counter()
            if "ROWCOL" in words:
                layer = words[words.index("LAYERS") + 2]
                rows, columns = words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]
                def_vias[via_name][layer] += int(rows) * int(columns)
            for at, word in enumerate(words):
                if word == "RECT" and words[at + 1] in cut_layers:
                    def_vias[via_name][words[at + 1]] += 1
        elif section in ("NETS", "SPECIALNETS"):
            for at, word in enumerate(words[1:], 1):
                if words[at - 1] == ")" and word not in ("(", "NEW", "+", ";", "RECT", "MASK"):
                    count = 1
                    if at + 4 < len(words) and words[at + 1] == "DO":
                        count = int(words[at + 2]) * int(words[at + 4])
                    expected[word] += count

lef_vias = {}
with open(tech_lef) as text:
    via_name = None
    layer = None
    for line in text:
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via_name = words[1]
            lef_vias[via_name] = Counter()
        elif via_name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif via_name and words[:1] == ["RECT"] and layer in cut_layers:
            lef_vias[via_name][layer] += 1
        elif via_name and words[:2] == ["END", via_name]:
            via_name = None

expected_cuts = Counter()
for name, count in expected.items():
    cuts = def_vias.get(name, lef_vias.get(name))
    if cuts is None:
        sys.exit(f"via {name} of the DEF is defined neither there nor in the technology LEF")
    for layer, number in cuts.items():
        expected_cuts[layer] += number * count

# cuts drawn by the via cells that the top places; cells' own cuts are not counted
def count_shapes(cell, index):
    shapes = cell.begin_shapes_rec(index)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


found_cuts = Counter()
cut_index = {name: layout.layer(number, 0) for name, number in cut_layers.items()}
cell_cuts = {}
failures = []
placed = Counter()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name in masters:
        placed[cell.name] += instance.size()
        continue
    if cell.cell_index() not in cell_cuts:
        cell_cuts[cell.cell_index()] = {name: count_shapes(cell, index) for name, index in cut_index.items()}
    for name, count in cell_cuts[cell.cell_index()].items():
        found_cuts[name] += count * instance.size()

for layer in sorted(cut_layers):
    print(f"{layer}: {found_cuts[layer]} cuts drawn, {expected_cuts[layer]} in the DEF")
    if found_cuts[layer] != expected_cuts[layer]:
        failures.append(f"{layer} has {found_cuts[layer]} cuts, the DEF {expected_cuts[layer]}")

# every placed master drawn, but for the SRAM
for name, count in masters.items():
    if placed[name] != count:
        failures.append(f"{name}: {placed[name]} placed in the GDS, {count} in the DEF")
    cell = layout.cell(name)
    if (cell is None or cell.bbox().empty()) and not empty_allowed.match(name):
        failures.append(f"{name} has no layout")

if failures:
    for failure in failures:
        print("error:", failure)
    sys.exit(1)

layout.write(out_gds)
print(f"wrote {out_gds}: {sum(masters.values())} cells of {len(masters)} masters, {sum(found_cuts.values())} via cuts")
