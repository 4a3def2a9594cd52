# Top level GDS

import os
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
kit = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref")
memories = macros.split()
partition_gds = partition_gds.strip()

# Read the DEF with every LEF named by its absolute path, so that the vias keep their shapes
# wherever the DEF lies.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    f"{kit}/sg13g2_sram/lef/{name}.lef" for name in memories
] + [os.path.abspath(partition_lef)]
config.map_file = f"{platform}/sg13g2.map"
config.read_lef_with_def = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell("tdu").cell_index()
print(f"read {def_file}")

# empty every cell but the top and the vias, then read the cells' own layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
sources = [f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds"] + [
    f"{kit}/sg13g2_sram/gds/{name}.gds" for name in memories
]
if partition_gds:
    sources.append(partition_gds)
else:
    print("partition tdu_rx has no GDS on placed views, so it stays an empty cell")
for path in sources:
    layout.read(path)
    print(f"merged {path}")

# keep the top's tree alone
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell("tdu")
top.copy_tree(layout.cell("tdu"))

# Stop on a placed cell without layout, the partition's aside on placed views. Cells deeper in
# the kit's memories may be empty by design.
placed = {result.cell(index).name for index in top.each_child_cell()}
empty = [name for name in sorted(placed)
         if result.cell(name).is_empty() and not name.startswith("VIA_")
         and not (name == "tdu_rx" and not partition_gds)]
if empty:
    print(f"cells without layout: {' '.join(empty[:20])}")
    sys.exit(1)
print(f"cells {result.cells()}")
result.write(gds)
print(f"wrote {gds}")
