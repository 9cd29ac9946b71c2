import pya

# The routed layout with the kit's layer colours. Text and the cell outline layers are hidden so that the wires show.
technology = pya.Technology()
technology.load(tech_file)
view = pya.LayoutView()
view.load_layout(def_file, technology.load_layout_options, "")
view.load_layer_props(layer_file)
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
layer = view.begin_layers()
while not layer.at_end():
    if layer.current().source_layer in (126, 134):
        layer.current().visible = False
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 800, 800)
