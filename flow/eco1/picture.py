# ----------------------------------------------------------------------
# picture.py  The ECO's cells drawn over the routed top's GDS
# ----------------------------------------------------------------------
# klayout -zz -r flow/eco1/picture.py -rd gds=GDS -rd boxes=BOXES
#   -rd png=PNG -rd layers=LYP
# BOXES comes from flow/eco1/picture.tcl: the area, then one line a cell.

import pya

area = None
cells = []
with open(boxes) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "area":
            area = [float(w) for w in words[1:5]]
        elif words[0] == "cell":
            cells.append([float(w) for w in words[1:5]])
if area is None or not cells:
    raise RuntimeError("picture: no area or no cell in " + boxes)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(999, 0, "eco1"))
for x0, y0, x1, y1 in cells:
    top.shapes(marker).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.load_layer_props(layers)
view.add_missing_layers()
props = pya.LayerPropertiesNode()
props.source = "999/0@1"
props.fill_color = 0xff0000
props.frame_color = 0xff0000
props.dither_pattern = 0
props.width = 2
view.insert_layer(view.end_layers(), props)
view.zoom_box(pya.DBox(area[0], area[1], area[2], area[3]))
view.save_image(png, 1400, int(1400 * (area[3] - area[1]) / (area[2] - area[0])))
print("picture: %d cells drawn, wrote %s" % (len(cells), png))
