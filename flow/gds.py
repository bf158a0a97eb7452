import os
import re
import sys

import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
top_name = "porphyry_fac"

# Cells without a layout of their own: the SRAMs, which sign-off takes as black boxes.
empty_allowed = re.compile(r"^fake(ram|regfile)_")

# READ THE DEF
# The LEF paths in the kit's technology count from the DEF's folder, so they are given here in
# full, or the signal vias are lost with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram_256x64.lef",
)]
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# CELL LAYOUTS
# The LEF views stand in for the cells until their own layouts replace them. Generated vias
# keep what the DEF reader drew.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.startswith("via"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# TOP CELL ALONE
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(layout.cell(top_name))

missing = sorted(cell.name for cell in merged.each_cell()
                 if cell.is_empty() and cell.name != top_name and not empty_allowed.match(cell.name))
if missing:
    print(f"cells without a layout: {' '.join(missing[:20])}")
    sys.exit(1)
blackboxes = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and empty_allowed.match(cell.name))
print(f"black boxes: {' '.join(blackboxes)}")

merged.write(out)
print(f"wrote {out}: {sum(1 for _ in merged.each_cell())} cells")
