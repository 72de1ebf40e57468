#!/usr/bin/env python3
"""A level's GDS and a copy of it with one scan flop moved three sites east."""
import glob
import os
import sys

import klayout.db as db

SITE_UM = 0.054
SITES_MOVED = 3

source, top_name, out_dir = sys.argv[1:4]
os.makedirs(out_dir, exist_ok=True)

# A placed DEF is streamed with the kit's cell GDS in place of its LEF
# macros, as the flow's GDS step does. The SRAM-threshold library stays out
# because the flow never loads it.
layout = db.Layout()
if source.endswith(".def"):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] \
        + sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))) \
        + sorted(glob.glob(os.path.join(platform, "lef/fake*.lef")))
    config.macro_layout_files = [os.path.join(platform, f"gds/asap7sc7p5t_28_{vt}_220121a.gds")
                                 for vt in ("R", "L", "SL")]
    config.macro_resolution_mode = 2
    layout.read(source, options)
else:
    layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")
layout.write(os.path.join(out_dir, "a.gds"))

# The scan flop nearest the lower left corner
flops = [instance for instance in top.each_inst() if instance.cell.name.startswith("SDF")]
if not flops:
    sys.exit(f"{source} places no scan flop in {top_name}")
flop = min(flops, key=lambda instance: (instance.bbox().bottom, instance.bbox().left))
before = flop.dbbox()
flop.transform(db.DTrans(SITES_MOVED * SITE_UM, 0))
after = flop.dbbox()
print(f"moved {flop.cell.name} from ({before.left:.3f}, {before.bottom:.3f}) "
      f"to ({after.left:.3f}, {after.bottom:.3f}) um")
layout.write(os.path.join(out_dir, "b.gds"))
