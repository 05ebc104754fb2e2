# ---------------------------------------------------------------------------
# picture.py    Top placement picture with partitions and keep-out
# ---------------------------------------------------------------------------
import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x393b79, 0x637939, 0xce6dbd, 0x7f7f7f]
PARTITION_COLOUR = 0x808080
KEEPOUT_COLOUR = 0xd62728
TAP_COLOUR = 0xd8d8d8
BLACK = 0x000000
SIZE_PX = 1600

build = os.environ["BUILD"]
rows = []
with open(os.path.join(build, "reports", "placed_boxes.tsv")) as table:
    for line in table:
        kind, name, *box = line.rstrip("\n").replace("\\", "").split("\t")
        rows.append((kind, name, [float(value) for value in box]))
if not any(kind == "keepout" for kind, _, _ in rows):
    sys.exit("picture: no keep-out in the table")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(os.environ["DESIGN"])

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

counts = collections.Counter(name for kind, name, _ in rows if kind == "cell")
groups = [name for name, _ in counts.most_common()]
layers = {}
for number, name in enumerate(["outline", "label", "partition", "keepout", "tap", "pin"] + groups, 1):
    layers[name] = layout.layer(number, 0, name)

# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------


def outline(layer, box, width):
    corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3]), (box[0], box[1])]
    top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in corners], width))


def label(text, x, y, size):
    top.shapes(layers["label"]).insert(db.DText(text, db.DTrans(db.DVector(x, y)), size, 0))


for kind, name, box in rows:
    if kind in ("die", "core"):
        outline("outline", box, 0.3)
    elif kind == "partition":
        top.shapes(layers["partition"]).insert(db.DBox(*box))
        label(name, box[0] + 2, box[3] - 8, 5)
    elif kind == "keepout":
        top.shapes(layers["keepout"]).insert(db.DBox(*box))
        outline("keepout", box, 0.6)
        label("keep-out", box[0] + 1, box[1] + 1, 4)
    elif kind == "tap":
        top.shapes(layers["tap"]).insert(db.DBox(*box))
    elif kind == "pin":
        top.shapes(layers["pin"]).insert(db.DBox(*box).enlarged(0.3, 0.3))
    elif kind == "cell":
        top.shapes(layers[name]).insert(db.DBox(*box))

# ---------------------------------------------------------------------------
# Render
# ---------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.clear_layers()


def add_layer(name, colour, dither):
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)


add_layer("tap", TAP_COLOUR, 0)
add_layer("partition", PARTITION_COLOUR, 2)
for position, name in enumerate(groups):
    add_layer(name, PALETTE[position % len(PALETTE)], 0)
add_layer("keepout", KEEPOUT_COLOUR, 5)
add_layer("pin", BLACK, 0)
add_layer("outline", BLACK, 0)
add_layer("label", BLACK, 1)

view.max_hier()
view.zoom_fit()
die = next(box for kind, _, box in rows if kind == "die")
scale = SIZE_PX / max(die[2] - die[0], die[3] - die[1])
out = os.path.join(build, "reports", os.environ.get("STAGE", "placed") + ".png")
view.save_image(out, int(scale * (die[2] - die[0])), int(scale * (die[3] - die[1])))
for position, name in enumerate(groups):
    print(f"picture: {name:<24} {counts[name]:>6} cells  #{PALETTE[position % len(PALETTE)]:06x}")
print(f"picture: {out}")
