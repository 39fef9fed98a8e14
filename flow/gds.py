import re
import sys

import pya

settings = globals()
technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
# Cells come in empty from the DEF and take their layout from the cell libraries below.
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.lef_files = settings["lefs"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(settings["def_file"], options)
top = layout.top_cell()

# CELL LAYOUTS
for path in settings["gds_files"].split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if not layout.has_cell(source.name) or source.name == top.name:
            continue
        target = layout.cell(source.name)
        target.clear()
        target.copy_tree(source)

# EMPTY CELLS
# Only the macros without a layout of their own may stay empty.
allowed = re.compile(settings["allow_empty"])
missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not allowed.fullmatch(layout.cell(index).name)
)
if missing:
    print(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")
    sys.exit(1)

layout.write(settings["out"])
print(f"wrote {settings['out']}")
