"""GDS of one level from its final DEF, with the cells' own layouts merged in (KLayout batch script).

klayout -zz -rd layout_def=LEVEL.def -rd gds=LEVEL.gds -rd lefs="MACRO.lef .." -rd blocks="BLOCK.gds .." -r gds.py
"""

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + lefs.split()
cell_layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
cell_layouts += blocks.split()

# Layer map and reader options from the platform's technology, with every LEF named by its full
# path: the technology's own LEF list counts from the DEF's folder, and a DEF read without it
# loses its signal vias with a warning alone.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"gds.py: {top.name} read from {layout_def}")

# The cells' own layouts replace their LEF outlines.
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
found = set()
for path in cell_layouts:
    source = pya.Layout()
    source.read(path)
    names = {cell.name for cell in source.each_cell()}
    found |= names & abstracts
    layout.read(path, merge)

# Every cell that the level places needs its own layout, but the SRAM macros, which have none
# in the platform and stay as their LEF outlines, and the vias that the DEF itself defines.
placed = {inst.cell.name for inst in top.each_inst()}
missing = sorted(name for name in placed - found if not name.startswith(("fakeram", "VIA_")))
if missing:
    print(f"gds.py: no layout for {len(missing)} cells, first {missing[:5]}")
    sys.exit(1)

# Without time stamps the same layout gives the same file, which sign-off's levels check compares.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds, save_options)
print(f"gds.py: {gds} written, {len(found)} cells from their own layouts")
