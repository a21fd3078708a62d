# GDS of the chip: the final DEF streamed with the cell, pad and SRAM layouts
import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
folder = os.path.abspath(build + "/views")

options = pya.LoadLayoutOptions()
mapping = options.lefdef_config
mapping.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef",
                     platform + "/lef/sg13g2_io.lef", platform + "/lef/bondpad_70x70.lef",
                     platform + "/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
                     sram + "/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]
mapping.map_file = platform + "/sg13g2.map"
mapping.read_lef_with_def = False

layout = pya.Layout()
layout.read(folder + "/" + design + ".def", options)

# cell layouts replace the abstracts
for gds in [platform + "/gds/sg13g2_stdcell.gds", platform + "/gds/sg13g2_io.gds",
            platform + "/gds/bondpad_70x70.gds", platform + "/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
            sram + "/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"]:
    layout.read(gds)

# Library cells that the design does not place stay as extra top cells, which
# the seal ring script refuses: prune every top cell but the chip.
top = layout.cell(design)
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)
if len(layout.top_cells()) != 1:
    raise RuntimeError("gds: more than one top cell after pruning")
layout.write(folder + "/" + design + "_core.gds")

# die size for the seal ring
with open(folder + "/" + design + ".def") as definition:
    for line in definition:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
with open(folder + "/die.txt", "w") as die:
    die.write("%.3f %.3f\n" % (numbers[2] / units, numbers[3] / units))
