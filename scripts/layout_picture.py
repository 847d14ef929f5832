"""Picture of a rosarno_drx GDS with the kit's layer colours.

    klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
"""
import os

import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")
if not os.path.isfile(gds):
    raise SystemExit(f"layout_picture: no GDS at {gds}")
width = int(globals().get("width", "1600"))

view = pya.LayoutView()
view.load_layout(gds, 0)
lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(lyp):
    raise SystemExit(f"layout_picture: no layer properties at {lyp}")
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Fill, diffusion and poly hide the routing at this scale, so only metal and
# the macro outlines are drawn.
shown = ("Metal", "TopMetal", "prBoundary")
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    props.visible = any(props.name.startswith(name) for name in shown) if props.name else False
    view.set_layer_properties(iterator, props)
    iterator.next()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"layout_picture: {png}, {width} x {height} pixels")
