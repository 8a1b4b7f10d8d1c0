import csv
import sys

import klayout.db as db
import klayout.lay as lay

# drawn back to front
COLOURS = {"strip": 0x2c3e2c, "spine": 0x2c3450, "lane": 0x303030, "outline": 0xd0d0d0,
           "VDD strap": 0x803030, "VSS strap": 0x305080, "VDD": 0xff5040, "VSS": 0x50a0ff,
           "label": 0xffffff}
PAD_UM = 16.0


def frame(box, width):
    corners = [(box.left, box.bottom), (box.right, box.bottom), (box.right, box.top),
               (box.left, box.top), (box.left, box.bottom)]
    return db.DPath([db.DPoint(x, y) for x, y in corners], width)


def rows(path):
    with open(path) as table:
        lines = [line for line in table if not line.startswith("#")]
    return list(csv.DictReader(lines))


def main(outline_csv, grid_csv, bumps_csv, png):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bumps")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(COLOURS, 1)}

    outline = rows(outline_csv)
    die = next(row for row in outline if row["kind"] == "die")
    die_box = db.DBox(*(float(die[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")))
    lanes = [row for row in outline if row["kind"] == "block" and row["master"] == "tfs_lane"]
    if len(lanes) != 8:
        sys.exit(f"FAIL expected 8 lanes in {outline_csv}, found {len(lanes)}")

    # south strip below the lanes and spine above them
    lane_bottom = min(float(lane["y0_um"]) for lane in lanes)
    lane_top = max(float(lane["y1_um"]) for lane in lanes)
    top.shapes(layers["strip"]).insert(db.DBox(die_box.left, die_box.bottom, die_box.right, lane_bottom))
    top.shapes(layers["spine"]).insert(db.DBox(die_box.left, lane_top, die_box.right, die_box.top))
    top.shapes(layers["outline"]).insert(frame(die_box, 2.0))
    for lane in lanes:
        box = db.DBox(*(float(lane[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um")))
        top.shapes(layers["lane"]).insert(box)
        top.shapes(layers["outline"]).insert(frame(box, 1.5))
        # the label goes between the two top rows of bumps
        label = db.DText(lane["name"], db.DTrans(db.DVector(box.center().x, 300.0)), 14.0, 0)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)

    straps = 0
    for strap in rows(grid_csv):
        if strap["layer"] != "M9" or strap["shape"] != "STRIPE":
            continue
        first = float(strap["first_centre_um"])
        pitch = float(strap["pitch_min_um"])
        half = float(strap["width_um"]) / 2.0
        for index in range(int(strap["count"])):
            x = first + index * pitch
            top.shapes(layers[strap["net"] + " strap"]).insert(
                db.DBox(x - half, float(strap["span_from_um"]), x + half, float(strap["span_to_um"])))
            straps += 1
    if not straps:
        sys.exit(f"FAIL no M9 strap in {grid_csv}")

    bumps = rows(bumps_csv)
    if not bumps:
        sys.exit(f"FAIL no bump in {bumps_csv}")
    for bump in bumps:
        centre = db.DPoint(float(bump["x_um"]), float(bump["y_um"]))
        pad = db.DBox(centre.x - PAD_UM / 2, centre.y - PAD_UM / 2, centre.x + PAD_UM / 2, centre.y + PAD_UM / 2)
        top.shapes(layers[bump["net"]]).insert(db.DPolygon.ellipse(pad, 32))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    for number, kind in enumerate(COLOURS, 1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = COLOURS[kind]
        properties.frame_color = COLOURS[kind]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    view.zoom_box(db.DBox(die_box.left - 10, die_box.bottom - 10, die_box.right + 10, die_box.top + 10))
    view.save_image(png, 1950, 630)
    print(f"BUMPS {len(bumps)} bumps, {straps} M9 straps, {len(lanes)} lanes drawn into {png}")


if __name__ == "__main__":
    main(*sys.argv[1:5])
