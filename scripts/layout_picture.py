# Usage: klayout -zz -r scripts/layout_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd out=OUT.png -rd width=3200
import pya

# Signal metals M2 to M7 only: the M8 and M9 mesh and the cells' own layers would hide the routing.
SHOWN = {20, 30, 40, 50, 60, 70}

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    properties.visible = properties.source_layer in SHOWN and properties.source_datatype == 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.max_hier()
outline = view.cellview(0).cell.dbbox()
width = int(globals().get("width", "3200"))
height = int(width * outline.height() / outline.width())
view.zoom_box(outline)
view.save_image(out, width, height)
