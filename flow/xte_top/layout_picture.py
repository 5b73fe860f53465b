import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture_file = sys.argv[1], sys.argv[2]

# Drawing order and colors, from the back to the front
kinds = {
    "die": 0xffffff,
    "channel": 0xf2c6c6,
    "keepout": 0xd8ecd8,
    "logic": 0x9aa7b8,
    "flop": 0x2f5fc4,
    "tile": 0xe0a030,
    "sram": 0x8a4fb0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("xte_top")
numbers = {kind: index + 1 for index, kind in enumerate(kinds)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
for line in open(boxes_file):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("xte_top").cell_index(), index)
for kind, color in kinds.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0"
    properties.fill_color = color
    properties.frame_color = 0x202020 if kind in ("die", "tile", "sram") else color
    properties.dither_pattern = 0
    properties.width = 1 if kind in ("die", "tile", "sram") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_file, 1600, 680)
