# Layout picture

import sys

import pya

gds_path, png_path = sys.argv[1], sys.argv[2]

# Load the GDS without a layer table, so that every layer gets a default colour
view = pya.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write a small picture
view.save_image(png_path, 800, 420)
print(f"Wrote {png_path} from {gds_path}")
