"""Draw the placed instances of nprach, coloured by unit, as a small PNG."""
# Layout picture
import sys

import pya

boxes_path, png_path = sys.argv[1], sys.argv[2]

# Colour each unit by the start of its instance names
units = [
    ("u_regfile", 0xd03030), ("g_lane", 0x30a030), ("g_cell", 0x3070d0), ("u_fh_stage", 0xe09020),
    ("u_detector", 0x9040c0), ("u_arbiter", 0xc040a0), ("u_fft_sequencer", 0x40b0b0), ("u_loader", 0x806030),
    ("u_report_egress", 0xa0a020), ("u_apb_regs", 0x505050), ("u_tone_ingress", 0x2090a0), ("u_hop_pattern", 0x6060e0),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("nprach")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(units)}
other = layout.layer(50, 0)
macro = layout.layer(60, 0)
die_layer = layout.layer(70, 0)

# Add a box for every instance
for line in open(boxes_path):
    words = line.split()
    x0, y0, x1, y1 = (int(round(float(value) * 1000)) for value in words[-4:])
    box = pya.Box(x0, y0, x1, y1)
    if words[0] == "die":
        top.shapes(die_layer).insert(box)
        continue
    if words[0] == "macro":
        top.shapes(macro).insert(box)
        continue
    name = words[1]
    layer = next((layers[unit] for unit, _ in units if name.startswith(unit)), other)
    top.shapes(layer).insert(box)

# Show the layers with solid fills
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "nprach"
styles = [(layers[name], colour) for name, colour in units] + [(other, 0xb0b0b0), (macro, 0x303030)]
for layer_index, colour in [(die_layer, 0xffffff)] + styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour if layer_index != die_layer else 0x000000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 800, 420)
print(f"picture: wrote {png_path}")
