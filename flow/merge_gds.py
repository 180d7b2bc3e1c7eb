# ==============================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ==============================================================================

# Run under KLayout: klayout -zz -r merge_gds.py -rd def_file=D -rd gds_file=G
# -rd platform=P -rd top=T. Cells without a layout fail the merge unless their
# name matches the pattern in empty_cells.

import re
import sys

import klayout.db as db

platform = globals()["platform"]
empty_cells = re.compile(globals().get("empty_cells", "fakeram.*"))

# ------------------------------------------------------------------------------
# Technology and LEF
# ------------------------------------------------------------------------------

# The technology's LEF path counts from the DEF's folder, so every LEF is given
# here with its full path. A DEF read without them loses its vias.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram_256x64")]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(globals()["top"])
if top is None:
    sys.exit(f"merge_gds: no cell {globals()['top']} in {def_file}")

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The abstracts from LEF are emptied, then each cell takes its drawn layout.
# Via cells made from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top.name).copy_tree(top)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

errors = 0
for cell in merged.each_cell():
    if cell.name == top.name:
        continue
    if cell.is_empty():
        if empty_cells.fullmatch(cell.name):
            print(f"merge_gds: {cell.name} has no layout and stays empty")
        else:
            print(f"merge_gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"merge_gds: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(f"merge_gds: {errors} faults, {gds_file} not written")

merged.write(gds_file)
print(f"merge_gds: wrote {gds_file} with {merged.cells()} cells")
