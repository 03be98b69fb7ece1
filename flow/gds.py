# GDS of the routed block: the DEF streamed with the platform's layer map, merged with
# the cells' own layouts.
#
#   klayout -zz -r flow/gds.py -rd def=FINAL.def -rd gds=FINAL.gds

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x128.lef",
)]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "R", "SL")]

# The kit ships no layout of the fakeram macros, so they stay empty cells, as in the
# platform's own flow, and sign-off takes them as black boxes
without_layout = ("fakeram7_256x32", "fakeram_256x128")

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# LEF paths are given in full, since the .lyt's own count from the DEF's folder and a
# DEF streamed from elsewhere would lose its vias with only a warning
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells that the DEF placed: their abstracts give way to the layouts in the kit's GDS.
# The router's vias are cells too, and stay as read.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
placed = {instance.cell.name for instance in top.each_inst()} & macros
for name in placed:
    layout.cell(name).clear()

for path in cell_gds_files:
    layout.read(path)

missing = sorted(name for name in placed
                 if layout.cell(name).is_empty() and name not in without_layout)
if missing:
    print(f"gds.py: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}", file=sys.stderr)
    sys.exit(1)

# Only the block's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
save = pya.SaveLayoutOptions()
save.format = "GDS2"
result.write(gds_file, save)
print(f"gds.py: wrote {gds_file} with {len(placed)} kinds of cell, {sorted(set(placed) & set(without_layout))} without layout")
