# Placed layout as a small PNG: klayout -b -r flow/layout_image.py
# -rd def_file=DEF -rd lef_files="TECH.lef CELLS.lef ..." -rd png_file=PNG
# and, to mark the cells named one a line in a file, -rd mark_file=FILE

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (999/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "BLOCKAGE (998/0)"
lefdef.instance_property_name = 1

layout = db.Layout()
layout.read(def_file, options)

# Cell outlines: standard cells on one layer, SRAMs on another, none for
# the die itself
cells_layer = layout.layer(999, 0)
sram_layer = layout.layer(997, 0)
layout.top_cell().shapes(cells_layer).clear()
for cell in layout.each_cell():
    if cell.name.startswith("RM_IHPSG13"):
        cell.shapes(sram_layer).insert(cell.shapes(cells_layer))
        cell.shapes(cells_layer).clear()

# Marked cells, drawn over the rest
mark_layer = layout.layer(996, 0)
marked = 0
if "mark_file" in globals():
    names = {line.strip().replace("\\", "") for line in open(mark_file) if line.strip()}
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.property(1)
        if name is not None and str(name).replace("\\", "") in names:
            top.shapes(mark_layer).insert(instance.bbox().enlarged(400))
            marked += 1
    print(f"layout_image: {marked} of {len(names)} named cells marked")

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# layer, datatype, colour, solid fill
styles = [
    (997, 0, 0x909090, True),
    (999, 0, 0x3366cc, True),
    (998, 0, 0xe08000, False),
    (15, 0, 0x2e9e2e, False),
    (17, 0, 0xc03030, False),
    (996, 0, 0xe00000, True),
]
for layer, datatype, colour, solid in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@{index + 1}"
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if solid else 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
width = 1600
view.save_image(png_file, width, int(width * box.height() / box.width()) + 20)
