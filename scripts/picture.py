import os
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["PICTURE_DEF"], options)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.zoom_fit()
view.add_missing_layers()
width = int(os.environ["PICTURE_WIDTH"])
top = layout.top_cell().bbox()
view.save_image(os.environ["PICTURE_PNG"], width, int(width * top.height() / top.width()))
