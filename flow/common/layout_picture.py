# Layout picture

# Run as: klayout -zz -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png -r layout_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Hide fill and the top grid so that cells, memories and signal wires show
for layer in view.each_layer():
    if layer.source_layer in (126, 134):
        layer.visible = False

view.save_image(png, 640, 680)
print(f"Layout picture of {gds} written to {png}")
