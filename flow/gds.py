# GDS of a level: the final DEF's wiring with the cells' own layouts
import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF_FILE"]
gds_file = os.environ["GDS_FILE"]
extra_lefs = os.environ.get("EXTRA_LEFS", "").split()
extra_gds = os.environ.get("EXTRA_GDS", "").split()

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEF relative to the flow's folder, so every
# LEF is given here with its full path instead.
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_64x256", "fakeram7_256x32")]
lefdef.lef_files = lefs + extra_lefs
lefdef.read_lef_with_def = False

# Cell layouts
# The fakeram macros have no layout in the kit and stay as their LEF
# abstracts. A hardened lane comes in with its own final GDS.
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))) + extra_gds:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts

design = pya.Layout()
design.read(def_file, options)
top = design.top_cell()

# Cells that the DEF never placed came in with the libraries
for cell in list(design.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The fakeram macros are written as empty cells under their own names, so
# that sign-off takes them as black boxes. Any other cell without a layout
# is an error.
missing = []
for cell in design.each_cell():
    if cell.is_ghost_cell():
        if cell.name.startswith("fakeram"):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"gds: no layout for {', '.join(sorted(missing))}")

# Pin shapes go to datatype 251, as the kit's layer map gives them, which
# sign-off's decks read as metal, so no copy to another datatype is needed.
design.write(gds_file)
print(f"gds: {top.name} written to {gds_file}, {design.cells()} cells")
