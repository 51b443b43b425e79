# Layout picture of the routed top

import os

import pya

gds = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# Load the merged GDS with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
properties = os.environ.get("PICTURE_LYP", "")
if properties:
    view.load_layer_props(properties)
view.max_hier()
view.zoom_fit()

# Draw it at half the die's aspect, without grid or text clutter
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
print(f"layout_picture: writing {picture} from {gds}")
view.save_image(picture, width, width // 2)
