import pya

# Arguments come from klayout -rd: gds, layers (the platform's .lyp) and out.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the drawn signal metal, M2 to M7 (GDS layers 20 to 70, datatype 0), is shown: at this scale the cells' own shapes
# are a grey blur, and the M8 and M9 mesh hides the rest.
shown = {(layer, 0) for layer in range(20, 80, 10)}
layer_iterator = view.begin_layers()
while not layer_iterator.at_end():
    node = layer_iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer_iterator.next()

view.zoom_fit()
view.save_image(out, 900, 640)
print(f"{out}: written")
