import sys

import klayout.db as db
import klayout.lay as lay

# stream, top cell, picture, clip box in um; drawn layers in grey, fill in colour
path, top_name, image, left, bottom, right, top_edge = sys.argv[1:8]
LAYERS = [
    ("235/4", 0x000000, "cell outlines"),
    ("8/0", 0xb0b0b0, "Metal1"), ("10/0", 0x9090c0, "Metal2"), ("30/0", 0x90c090, "Metal3"),
    ("8/22", 0xd04040, "Metal1 fill"), ("10/22", 0x2040d0, "Metal2 fill"), ("30/22", 0x20a020, "Metal3 fill"),
    ("1/22", 0xe0a000, "Activ fill"),
]

view = lay.LayoutView()
view.load_layout(path, True)
view.max_hier()
view.clear_layers()
for source, color, name in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if "fill" in name else 2
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(float(left), float(bottom), float(right), float(top_edge)))
view.save_image(image, 1000, 1000)
