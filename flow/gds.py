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
for name in gds.split(","):
    layout.read(name)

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
