# Routed block to GDS: klayout -zz -r flow/gds.py -rd def_path=final.def -rd gds_path=final.gds
import os

import pya

TOP = "tradewind"
VT_TAGS = ("R", "L", "SL")
MACROS = ("fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")

# Reader settings
# The kit's .lyt names its LEF by a path that counts from the DEF's folder, and a
# DEF read from elsewhere then loses every via with only a warning. The LEFs are
# given here by absolute path instead.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
    + [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
)

# Routed design with the cells' own layout
# Cells read from the DEF hold their LEF shapes, which the kit's GDS replaces. Via
# cells stay as the DEF defines them.
layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(TOP).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in VT_TAGS:
    layout.read(os.path.join(gds_dir, f"asap7sc7p5t_28_{tag}_220121a.gds"))

# Top cell and what it places
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(TOP).copy_tree(layout.cell(TOP))

# The kit ships no layout for its SRAMs, so they stay empty cells, which sign-off
# takes as black boxes. Any other empty cell is a fault.
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name != TOP)
missing = [name for name in empty if name not in MACROS]
for name in empty:
    print(f"GDS: {name} is empty" + ("" if name in MACROS else ", but the kit's GDS should have it"))
if missing:
    raise RuntimeError(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")

stream.write(gds_path)
print(f"GDS: {gds_path} with {stream.cells()} cells")
