"""Picture of a rosarno_drx GDS with the kit's layer colours.

    klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS] [-rd marks=FILE]

MARKS is a table of boxes in um (x0 y0 x1 y1 a line, such as the spare
clusters that scripts/spare_report.py writes), drawn in black on top.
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
top = view.cellview(0).cell
marks = globals().get("marks")
if marks:
    if not os.path.isfile(marks):
        raise SystemExit(f"layout_picture: no marks at {marks}")
    layer = layout.layer(pya.LayerInfo(1000, 0, "marks"))
    count = 0
    with open(marks) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            x0, y0, x1, y1 = (float(value) for value in fields[:4])
            # at least 24 um a side, so that a cluster shows at 800 pixels
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            half_x, half_y = max((x1 - x0) / 2, 12.0), max((y1 - y0) / 2, 12.0)
            top.shapes(layer).insert(pya.DBox(cx - half_x, cy - half_y, cx + half_x, cy + half_y))
            count += 1
    props = pya.LayerPropertiesNode()
    props.source = "1000/0@1"
    props.fill_color = 0x000000
    props.frame_color = 0xffff00
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)
    print(f"layout_picture: {count} marks from {marks}")
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"layout_picture: {png}, {width} x {height} pixels")
