# Layout picture of a stage, one colour per unit (klayout -b -r)
import os
import pya

out = os.path.abspath(os.environ["EVB_BUILD"])
stage = os.environ.get("PICTURE_STAGE", "place")

colours = {
    "macro": 0xb0b0b0, "g_in0": 0x1f77b4, "g_in1": 0x17becf, "g_in2": 0x2ca02c, "g_in3": 0x98df8a,
    "u_write_xbar": 0xff7f0e, "u_buffer_manager": 0x8c564b, "u_event_tracker": 0xd62728,
    "u_read_xbar": 0xe377c2, "g_out0": 0x9467bd, "g_out1": 0xc5b0d5, "u_cfg_regs": 0xbcbd22,
    "u_clock_reset": 0x000000, "u_memory": 0x404040, "other": 0x7f7f7f,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("evb_slice")
layers = {}
with open(f"{out}/reports/{stage}_cells.txt") as cells:
    for line in cells:
        unit, *box = line.split()
        box = [int(value) for value in box]
        if unit == "die":
            layer = layout.layer(1000, 0)
            top.shapes(layer).insert(pya.Box(*box))
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[unit]).insert(pya.Box(*box))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.add_missing_layers()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    number = properties.source_layer
    unit = next((name for name, layer in layers.items() if layout.get_info(layer).layer == number), None)
    colour = colours.get(unit, 0x404040) if unit else 0x000000
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if unit else 1
    properties.transparent = unit == "macro"
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(f"{out}/reports/{stage}.png", 1200, 780)
