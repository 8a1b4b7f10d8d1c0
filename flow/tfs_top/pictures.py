import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = {"fill": 0x283038, "logic": 0x4a7fd0, "buffer": 0x40c0c0, "register": 0xe0a030, "tap": 0x606060,
         "macro": 0xa060c0, "fence": 0x60d060, "pin": 0xf0f060, "die": 0xffffff}
OUTLINED = ("die", "macro", "fence")
WIRES = {"M1": 0x808080, "M2": 0x3060ff, "M3": 0xff4040, "M4": 0x40d040, "M5": 0xffa020,
         "M6": 0xd040d0, "M7": 0x40e0e0}


def frame(box, width):
    corners = [(box.left, box.bottom), (box.right, box.bottom), (box.right, box.top),
               (box.left, box.top), (box.left, box.bottom)]
    return db.DPath([db.DPoint(x, y) for x, y in corners], width)


def main(folder, png):
    layout = db.Layout()
    top = layout.create_cell("placement")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(KINDS, 1)}
    with open(os.path.join(folder, "instances.csv")) as table:
        for row in csv.reader(table):
            box = db.DBox(*(float(value) for value in row[1:5]))
            shape = frame(box, 1.5) if row[0] in OUTLINED else box
            top.shapes(layers[row[0]]).insert(shape)
    # a routed database's wires, drawn over the cells, the upper layers last
    wires = os.path.join(folder, "wires.csv")
    colours = dict(KINDS)
    if os.path.exists(wires):
        for number, (metal, colour) in enumerate(WIRES.items(), len(KINDS) + 1):
            layers[metal] = layout.layer(number, 0)
            colours[metal] = colour
        with open(wires) as table:
            for row in csv.reader(table):
                top.shapes(layers[row[0]]).insert(db.DBox(*(float(value) for value in row[1:5])))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, kind in enumerate(colours, 1):
        if kind not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, 1300, 420)


if __name__ == "__main__":
    main(*sys.argv[1:3])
