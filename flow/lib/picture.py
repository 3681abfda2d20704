# Layout picture from the outline boxes that picture.tcl writes

import sys

import klayout.db as db
import klayout.lay as lay

from def_routes import segments

boxes, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
kinds = ["die", "cell", "memory", "tile", "wire", "spare"]

# A changed level: cells to mark, and the nets whose routes in the DEF are
# drawn over the cells
marked_cells = set()
marked_nets = set()
def_file = None
if len(sys.argv) > 4:
    marked_cells = {line.split()[0] for line in open(sys.argv[4]) if line.strip()}
    marked_nets = {line.split()[0].replace("\\", "") for line in open(sys.argv[5]) if line.strip()}
    def_file = sys.argv[6]

# Boxes on one layer a kind
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0, kind) for number, kind in enumerate(kinds, 1)}
for line in open(boxes):
    words = line.split()
    x0, y0, x1, y1 = (int(word) for word in words[1:5])
    if words[0] == "die":
        kind = "die"
        die = (x0, y0, x1, y1)
    elif words[0] == "macro":
        kind = "tile" if words[5] == "ewu_tile" else "memory"
    elif len(words) > 6 and words[6] in marked_cells:
        kind = "spare"
        x0, y0, x1, y1 = x0 - 1500, y0 - 1500, x1 + 1500, y1 + 1500
    else:
        kind = "cell"
    top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# Routed segments of the marked nets, 0.6 um wide
if def_file:
    for net, (ax, ay), (bx, by) in segments(def_file, marked_nets):
        top.shapes(layers["wire"]).insert(
            db.Box(min(ax, bx) - 300, min(ay, by) - 300, max(ax, bx) + 300, max(ay, by) + 300))
height = width * (die[3] - die[1]) // (die[2] - die[0])

# View with white background and solid fills
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().cell("picture")
view.add_missing_layers()
view.max_hier()

style = {"die": (0x202020, 0xffffff, 1), "cell": (0x3a78c8, 0x3a78c8, 0),
         "memory": (0x6a3d9a, 0xcab2d6, 0), "tile": (0x33a02c, 0xd8efd0, 0),
         "spare": (0xd7191c, 0xd7191c, 0), "wire": (0xff7f00, 0xff7f00, 0)}
if def_file:
    style["cell"] = (0xb8c8dc, 0xb8c8dc, 0)
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    frame, fill, dither = style[kinds[properties.source_layer - 1]]
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = dither
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(png, width, height)
