# GDS of the final layout: the routed DEF with the kit's cell layouts merged in
#
# klayout -zz -r flow/gds.py -rd def=DEF -rd out=GDS -rd platform=PLATFORM_DIR -rd config=flow/config.mk

import os
import re
import sys

import klayout.db as db

def setting(name):
    with open(config_path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$", line)
            if match and match.group(1) == name:
                return match.group(2)
    raise SystemExit(f"gds: {name} is not set in {config_path}")

def_path = os.path.abspath(globals()["def"])
out_path = os.path.abspath(out)
platform_dir = os.path.abspath(platform)
config_path = os.path.abspath(config)

# Fakeregfile and fakeram macros have LEF views only, so their cells stay empty.
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

tags = [vt.replace("VT", "") for vt in setting("ASAP7_USE_VT").split()]
macros = setting("MACROS").split()

lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform_dir, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in tags]
lef_files += [os.path.join(platform_dir, "lef", f"{macro}.lef") for macro in macros]
gds_files = [os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in tags]
for path in lef_files + gds_files:
    if not os.path.exists(path):
        raise SystemExit(f"gds: {path} not found")

# Layer map and reader settings of the platform
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# Cells come from the kit's layouts, never from their LEF abstracts.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    raise SystemExit(f"gds: {len(top_cells)} top cells after reading the DEF")
top = top_cells[0]

# Cell layouts
for path in gds_files:
    layout.read(path)

# Drop the library cells that the design does not use
used = set(top.called_cells()) | {top.cell_index()}
for cell_index in [cell.cell_index() for cell in layout.each_cell()]:
    if cell_index not in used and layout.is_valid_cell_index(cell_index):
        layout.delete_cell_rec(cell_index)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Every used cell needs a layout, unless it is a macro with a LEF view only
missing = []
for cell_index in top.called_cells():
    cell = layout.cell(cell_index)
    if cell.is_empty() and not allow_empty.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")

os.makedirs(os.path.dirname(out_path), exist_ok=True)
layout.write(out_path)
print(f"gds: {top.name} with {len(top.called_cells())} cells written to {out_path}")
