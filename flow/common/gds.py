# GDS of a routed DEF with the kit's cell layouts, run by KLayout:
#   klayout -zz -rd def_file=D -rd out=G -rd tech=LYT -rd lefs="..." -rd gds="..." -r gds.py
# The cells stay instances, and the layers follow the kit's layer map.

import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEF relative to its own folder; we give them whole.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if len(layout.top_cells()) != 1:
    sys.exit("gds.py: the DEF gave %d top cells" % len(layout.top_cells()))
top = layout.top_cells()[0]

# cells drawn in the kit's GDS
library_cells = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

# The DEF reader draws each cell from its LEF. Those shapes are cleared and
# the kit's layouts are read into the same cells.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()
for path in gds.split():
    layout.read(path)

used = set(top.called_cells())
missing = sorted(layout.cell(index).name for index in used
                 if layout.cell(index).is_empty() and layout.cell(index).name not in library_cells)
if missing:
    sys.exit("gds.py: no layout for %s" % ", ".join(missing[:10]))

# Without a time stamp the same layout always gives the same file, which the
# top's sign-off compares with the tile's.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print("gds.py: %s, %d cells below %s" % (out, len(used), top.name))
