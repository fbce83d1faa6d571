# GDS merge

import os
import pya

def lines(path):
    with open(path) as listing:
        return [os.path.abspath(line.strip()) for line in listing if line.strip()]

# Read the layout with the technology's layer map. LEF paths are made
# absolute, because the reader takes relative ones from the DEF's folder.
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
std_lefs = [platform + "/lef/asap7sc7p5t_28_" + vt + "_1x_220121a.lef" for vt in ("R", "L", "SL")]
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + std_lefs + lines(macro_lefs)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print("gds_merge: read", top.name)

# Put the cells' own layout in place of their abstracts
cell_gds = [platform + "/gds/asap7sc7p5t_28_" + vt + "_220121a.gds" for vt in ("R", "L", "SL")]
replaced = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or target.cell_index() == top.cell_index() or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)
print("gds_merge: replaced", len(replaced), "cells from the cell library")

# Leave the SRAMs as empty cells, because the kit has no layout for them
empty = 0
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear()
        empty += 1
print("gds_merge: left", empty, "SRAM cells empty")

layout.write(gds)
print("gds_merge: wrote", gds)
