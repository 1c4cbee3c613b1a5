# Routed layout picture from a GDS
#
# klayout -zz -r flow/route_image.py -rd gds=FILE.gds -rd lyp=LAYERS.lyp -rd out=FILE.png -rd width=1000

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(width)
view.save_image(out, size, size)
print(f"wrote {out}")
