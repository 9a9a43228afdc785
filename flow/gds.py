import os
import sys
import klayout.db as db
import klayout.lay as lay

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = layer_map
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

# DEF WITH ABSTRACTS
layout = db.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The abstracts are emptied and the kit's GDS fills the cells of the same names. Vias that the
# DEF reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# The two SRAM macros' files share the cells of the kit's bit array. Read again, those cells
# would take a second copy of every shape, so a later file is merged from a copy in which the
# cells of an earlier file are emptied, once each has been found equal to the earlier one.
def signature(source, cell):
    shapes = {}
    for index in source.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = source.get_info(index)
            key = (info.layer, info.datatype)
            shapes[key] = shapes.get(key, 0) + count
    return (str(cell.bbox()), shapes, cell.child_instances())


earlier = {}
for name in gds.split(","):
    incoming = db.Layout()
    incoming.read(name)
    shared = [cell for cell in incoming.each_cell() if cell.name in earlier]
    if not shared:
        layout.read(name)
    else:
        for cell in shared:
            source, first = earlier[cell.name]
            if signature(incoming, cell) != signature(source, source.cell(first)):
                print("GDS cell %s differs between %s and an earlier file" % (cell.name, name))
                sys.exit(1)
        for cell in shared:
            cell.clear()
        trimmed = "%s.%s" % (out, os.path.basename(name))
        incoming.write(trimmed)
        layout.read(trimmed)
        os.remove(trimmed)
        print("GDS %s merged, %d cells shared with an earlier file" % (os.path.basename(name), len(shared)))
    for cell in incoming.each_cell():
        earlier.setdefault(cell.name, (incoming, cell.name))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
# Every cell placed in the top must have its layout. The SRAM's own GDS holds a few empty
# bit-cell wrappers of its own, which are not checked.
errors = 0
top_cell = result.cell(top)
for index in top_cell.each_child_cell():
    cell = result.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA"):
        print("GDS cell %s has no layout" % cell.name)
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print("GDS cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit(1)

# No timestamps, so that two builds of one database give the same file.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print("GDS wrote %s with %d cells" % (out, result.cells()))

# PICTURE
view = lay.LayoutView()
view.load_layout(out, technology.name if technology.name else "", True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.save_image(picture, 900, 600)
