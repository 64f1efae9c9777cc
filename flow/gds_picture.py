# GDS picture

import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]

# Draw every level of the merged GDS with the kit's layer colours
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 667)
print("gds_picture: %s" % picture)
