import os
import re
import sys

import pya


def graft(target, source, source_cell, target_cell, done):
    """Copy a cell's shapes and instances, reusing the target's cells of the same name."""
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target_cell.shapes(target.layer(source.get_info(index))).insert(shapes)
    for inst in source_cell.each_inst():
        child = source.cell(inst.cell_index)
        mate = target.cell(child.name)
        if mate is None:
            mate = target.create_cell(child.name)
            graft(target, source, child, mate, done)
            done.add(child.name)
        array = inst.cell_inst.dup()
        array.cell_index = mate.cell_index()
        target_cell.insert(array)


# The reader takes relative LEF paths from the DEF's folder, and without the LEFs it places flipped rows a
# row too low and drops every via, with warnings only; all paths are made absolute and must exist.
lef_paths = [os.path.abspath(path) for path in lefs.split()]
gds_paths = [os.path.abspath(path) for path in gds.split()]
absent = [path for path in [tech, layout_def] + lef_paths + gds_paths if not os.path.isfile(path)]
if absent:
    print("gds: missing input " + ", ".join(absent))
    sys.exit(1)

technology = pya.Technology()
technology.load(os.path.abspath(tech))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# cell layouts: every cell that a library holds is replaced, a hardened block after the cells it uses
replaced = set()
for path in gds_paths:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        mate = layout.cell(cell.name)
        if mate is None or mate.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        if cell.is_top() or cell.child_cells() == 0:
            mate.clear()
            graft(layout, library, cell, mate, replaced)
            replaced.add(cell.name)

# Pin shapes are drawn on the pin datatype only; a copy on the drawing datatype joins them to the wires
# of the level above, which end at the pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        shapes = top.shapes(index)
        if not shapes.is_empty():
            top.shapes(layout.layer(info.layer, 0)).insert(shapes)
            copied += shapes.size()

# a LEF macro without a layout is an error unless it is a memory without a view
macros = set()
for path in lef_paths:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
allowed = re.compile(empty)
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in macros and cell.name not in replaced and not allowed.fullmatch(cell.name))
if missing:
    print("gds: no layout for " + ", ".join(missing[:20]))
    sys.exit(1)

layout.write(out)
print("gds: %s with %d cell layouts and %d pin shapes copied to drawing" % (out, len(replaced), copied))
