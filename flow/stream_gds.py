import os
import re
import sys

import pya

# Given on the command line (klayout -rd): def_file, gds_file, platform and empty, a pattern of the cells that
# have no layout; at a top also blocks, a list of NAME=GDS of hardened blocks, and block_lefs, their LEF views;
# flavors, the threshold flavours of the cell libraries (R L by default, a speed grade adds SL).
lef_dir = os.path.join(platform, "lef")
gds_dir = os.path.join(platform, "gds")
flavors = globals().get("flavors", "R L").split()

# The technology's LEF path counts from the DEF's folder, and a DEF read from elsewhere would lose its vias
# with only a warning, so every LEF is named by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        *("asap7sc7p5t_28_%s_1x_220121a.lef" % flavor for flavor in flavors),
        "fakeregfile_128x64.lef",
        "fakeregfile_64x64.lef",
        "fakeregfile_32x46.lef",
    )
]
block_streams = dict(item.split("=", 1) for item in globals().get("blocks", "").split(",") if item)
options.lefdef_config.lef_files += [os.path.abspath(path) for path in globals().get("block_lefs", "").split(",") if path]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The standard cells that the DEF made from their LEF views are emptied and filled again from the cell
# libraries; the via cells keep their geometry, and the register files stay as the LEF left them until the
# check below.
libraries = [os.path.join(gds_dir, "asap7sc7p5t_28_%s_220121a.gds" % flavor) for flavor in flavors]
library_cells = set()
for path in libraries:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
allowed = re.compile(empty)
for cell in layout.each_cell():
    if cell.name in library_cells or allowed.fullmatch(cell.name):
        cell.clear()
for path in libraries:
    layout.read(path)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# HARDENED BLOCKS
# The abstract that the DEF made of each block is renamed, the block's own stream is read beside it (its
# standard cells are already here and are skipped), and every instance moves to the streamed cell.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name, path in block_streams.items():
    abstract = layout.cell(name)
    if abstract is None:
        print("block %s is not in the layout" % name)
        sys.exit(1)
    abstract.name = name + "_abstract"
    layout.read(path, skip)
    streamed = layout.cell(name)
    if streamed is None or streamed.is_empty():
        print("block %s: %s holds no cell of that name" % (name, path))
        sys.exit(1)
    for parent_index in list(abstract.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in [each for each in parent.each_inst() if each.cell_index == abstract.cell_index()]:
            instance.cell_index = streamed.cell_index()
    if abstract.parent_cells():
        print("block %s: instances still on the abstract" % name)
        sys.exit(1)
    layout.delete_cell(abstract.cell_index())
    print("block %s streamed from %s" % (name, path))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Any used cell still empty has no layout; only those that match the pattern may stay so.
missing = []
left_empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        (left_empty if allowed.fullmatch(cell.name) else missing).append(cell.name)
if missing:
    print("cells without layout: " + ", ".join(sorted(missing)))
    sys.exit(1)
print("empty by design: " + ", ".join(sorted(left_empty)))

layout.write(gds_file)
print("wrote %s: %d cells under %s" % (gds_file, len(top.called_cells()), top.name))
