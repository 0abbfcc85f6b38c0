import os

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
gds_file = os.environ["GDS_OUT"]

# DEF WITH THE KIT'S LAYER MAP
# The technology's own LEF paths are relative, so every LEF is named here in full.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef",
        "fakeram_256x64.lef",
    )
]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells' drawn views replace their LEF outlines. The macros have no drawn
# view and keep their outlines and pins.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), merge)

missing = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and not cell.name.startswith("fake")
]
if missing:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(missing)[:10])}")

layout.write(gds_file)
print(f"wrote {gds_file} top {top.name}")
