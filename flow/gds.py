import os

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
kit = os.path.join(pdk, "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# def_file and gds_file come from the command line (-rd).

# LAYER MAP
# The platform's map puts each pin on the drawing datatype (0) and the pin datatype (2), and its name as a label
# on datatype 25, as the kit's DRC and LVS decks read them.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = True
lefdef.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"),
]

# CELL LAYOUTS
# The DEF's cells come in as empty cells of the same names, and the kit's GDS files fill them.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
placed = set(layout.cell(index).name for index in layout.each_cell_bottom_up() if layout.cell(index).is_empty())

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for source in (os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
               os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds")):
    layout.read(source, merge)

# A cell left empty would reach the GDS as a hole, so the merge stops on it.
empty = sorted(name for name in placed if layout.cell(name) is not None and layout.cell(name).is_empty())
if empty:
    raise RuntimeError("no layout for " + ", ".join(empty))

# Cells of the kit's files that the design does not place are dropped.
tops = [cell for cell in layout.top_cells() if cell.name == "pauillac_isp"]
if len(tops) != 1:
    raise RuntimeError("the DEF gave no single top cell pauillac_isp")
for cell in list(layout.top_cells()):
    if cell.name != "pauillac_isp":
        cell.prune_cell()

layout.write(gds_file)
print("gds: %s, %d cells" % (gds_file, layout.cells()))
