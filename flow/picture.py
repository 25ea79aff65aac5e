# Picture of the placed block for the run record (klayout -b -r)
import os
import pya

out = os.path.abspath(os.environ["EVB_BUILD"])
kit = os.environ["PDK_ROOT"] + "/sky130A/libs.ref"

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    kit + "/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
    kit + "/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef",
    out + "/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (300/0)"
config.produce_pins = False
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(out + "/place.def", options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Cell outlines and met5 straps, everything else hidden
shown = {300: ("#2060c0", 1), 72: ("#d0d0d0", 1)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    style = shown.get(node.source_layer)
    node.visible = style is not None
    if style is not None:
        node.fill_color = int(style[0][1:], 16)
        node.frame_color = int(style[0][1:], 16)
        node.dither_pattern = style[1]
    layer.next()

view.zoom_fit()
view.save_image(out + "/reports/place.png", 1800, 1150)
