# Picture of the routed block's GDS, metal layers only (klayout -b -r)
# Reads $EVB_BUILD/final.gds and writes $EVB_BUILD/reports/final.png.
import os
import sys

import pya

out = os.path.abspath(os.environ["EVB_BUILD"])
gds = f"{out}/final.gds"
if not os.path.exists(gds):
    sys.exit(f"picture_gds: no GDS {gds}")

# sky130 drawing layers met2 69/20 to met5 72/20; met1, which the rails fill
# from end to end, is left out.
shown = {
    (69, 20): 0x3050e0, (70, 20): 0x20a040, (71, 20): 0xe08000, (72, 20): 0xa0a0a0,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
view.max_hier()
for (layer, datatype), colour in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(f"{out}/reports/final.png", 1600, 1000)
print(f"picture_gds: wrote {out}/reports/final.png")
