import os
import re
import sys

import pya

platform_dir = os.environ["PLATFORM_DIR"]
def_path = os.environ["FLOW_INPUT_DEF"]
gds_path = os.environ["FLOW_GDS"]

# Cells whose masters have no layout of their own. The SRAM and register file views are abstracts only, so these
# stay as their LEF pins and are black boxes to the decks.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# LIBRARIES
# The LEF files are named with full paths, since the platform's technology file finds them from the DEF's folder.
lef_dir = os.path.join(platform_dir, "lef")
lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
lef_files += [os.path.join(lef_dir, "%s.lef" % macro) for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
cell_gds_files = [os.path.join(platform_dir, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("R", "L", "SL")]

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

# DESIGN
layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Masters of the placed components, from the DEF's COMPONENTS section.
masters = set()
with open(def_path) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])

# CELL LAYOUTS
# Each master's cell takes the layout from the library in place of its LEF view; instances stay as they are.
library = pya.Layout()
for path in cell_gds_files:
    library.read(path)

missing = []
replaced = 0
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None:
        missing.append(master)
        continue
    source = library.cell(master)
    if source is None:
        if not allow_empty.fullmatch(master):
            missing.append(master)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

if missing:
    print("no layout for: " + " ".join(missing))
    sys.exit(1)

layout.write(gds_path)
print("wrote %s: %d cells from the libraries, top %s" % (gds_path, replaced, top.name))
