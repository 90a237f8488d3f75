# Routing layers M2 to M7 of a GDS for runs/, run with $PYTHON_EXE
import sys

import klayout.lay as lay

ROUTING_LAYERS = {20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7"}

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
shown = 0
for layer in view.each_layer():
    layer.visible = layer.source_layer in ROUTING_LAYERS and layer.source_datatype == 0
    shown += layer.visible
if shown == 0:
    print(f"no routing layer in {sys.argv[1]}")
    sys.exit(1)
view.zoom_fit()
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
box = view.box()
view.save_image(sys.argv[2], width, max(1, int(width * box.height() / box.width())))
print(f"picture {sys.argv[2]}, {shown} layers")
