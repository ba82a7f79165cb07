# A picture of a level's GDS, with the kit's layer colours: run as
#   klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE -rd size=PIXELS [-rd hide="LAYER/DT ..."]
# Layers given in hide (for example the metal fill's datatypes) are left out of the picture.
import os

import klayout.db as db
import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
hidden = set(globals().get("hide", "").split())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(kit)
view.max_hier()
for layer in view.each_layer():
    if f"{layer.source_layer}/{layer.source_datatype}" in hidden:
        layer.visible = False
view.zoom_fit()
pixels = int(size)
view.save_image(png, pixels, pixels)
print(f"wrote {png}")
