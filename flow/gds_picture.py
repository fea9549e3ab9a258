"""Picture of a GDS, drawn with the kit's layer colours."""

import os

import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"])
view.load_layer_props(os.environ["PICTURE_LYP"])
view.max_hier()
view.zoom_fit()
width = int(os.environ["PICTURE_PIXELS"])
box = view.box()
view.save_image(os.environ["PICTURE_PNG"], width, int(width * box.height() / box.width()))
