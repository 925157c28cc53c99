import sys

import klayout.lay as lay

gds, png, layer_properties = sys.argv[1:4]

# TopMetal1, TopMetal2, their vias and the text layers would cover the cells and the slices' own layout
hidden_layers = {125, 126, 133, 134}
text_datatype = 25

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if properties.source_layer in hidden_layers or properties.source_datatype == text_datatype:
        properties.visible = False
    node.next()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().bbox()
width = 1200
view.save_image(png, width, round(width * box.height() / box.width()))
