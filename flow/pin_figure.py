#!/usr/bin/env python3
"""Draw the outline as the parent sees it, with the pin groups on their edges."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

from abstract_lef import AbstractError, read_die
from pin_map import PinMapError, die_box, pin_rows, read_pins

BAR = 4.0
COLOURS = {
    "Request and result": 0xd62728,
    "Bitstream in": 0x1f77b4,
    "Bitstream out": 0x17becf,
    "Context in": 0x2ca02c,
    "Context out": 0x98df8a,
    "Configuration ring": 0x9467bd,
    "Clock, reset and scan": 0xff7f0e,
}
LABELS = {
    "Request and result": "req/rsp",
    "Bitstream in": "bs_in",
    "Bitstream out": "bs_out",
    "Context in": "ctx_in",
    "Context out": "ctx_out",
    "Configuration ring": "ring",
    "Clock, reset and scan": "clk, rst_n, scan_en",
}


def pin_groups(rows):
    """{(interface, name, lane, edge): (low, high)} along the edge, in um."""
    groups = {}
    for row in rows:
        name = LABELS[row["interface"]]
        if row["bus"] in ("scan_in", "scan_out"):
            name = "scan_in/out"
        key = (row["interface"], name, row["lane"], row["edge"])
        along = row["y"] if row["edge"] in ("west", "notch_vertical") else row["x"]
        low, high = groups.get(key, (along, along))
        groups[key] = (min(low, along), max(high, along))
    return groups


def bar_box(edge, low, high, die):
    """A bar just inside the edge, over the group's stretch."""
    width, height, notch_x, notch_y = die
    low, high = low - 0.5, high + 0.5
    if edge == "west":
        return db.DBox(0, low, BAR, high)
    if edge == "south":
        return db.DBox(low, 0, high, BAR)
    if edge == "notch_vertical":
        return db.DBox(notch_x - BAR, low, notch_x, high)
    return db.DBox(low, notch_y - BAR, high, notch_y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="PNG")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    outline, _ = read_die(args.def_file)
    die = die_box(outline)
    width, height, notch_x, notch_y = die
    rows = pin_rows(read_pins(args.def_file), die)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("outline")
    block = layout.layer(1, 0)
    notch = layout.layer(2, 0)
    labels = layout.layer(3, 0)
    top.shapes(block).insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    top.shapes(notch).insert(db.DBox(notch_x, notch_y, width, height))
    text_size = height / 32

    def label(text, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)))
        shape.size = text_size
        shape.halign = halign
        shape.valign = valign
        top.shapes(labels).insert(shape)

    # pin groups, a layer for each interface
    interface_layers = {}
    for index, interface in enumerate(COLOURS):
        interface_layers[interface] = layout.layer(10 + index, 0)
    for (interface, name, lane, edge), (low, high) in sorted(pin_groups(rows).items(), key=str):
        top.shapes(interface_layers[interface]).insert(bar_box(edge, low, high, die))
        name += "" if lane is None else f" {lane}"
        middle = (low + high) / 2
        if edge == "west":
            label(name, BAR + 2, middle)
        elif edge == "notch_vertical":
            label(name, notch_x - BAR - 2, middle, db.HAlign.HAlignRight)
        elif edge == "notch_horizontal":
            label(name, middle, notch_y - BAR - 2, db.HAlign.HAlignCenter, db.VAlign.VAlignTop)

    # The south groups stand close together, so their names are stacked below
    # the edge, each with a leader to its group.
    south = sorted((low, high, interface, name) for (interface, name, lane, edge), (low, high)
                   in pin_groups(rows).items() if edge == "south")
    for index, (low, high, interface, name) in enumerate(south):
        middle = (low + high) / 2
        depth = 3 + index * text_size * 1.25
        top.shapes(interface_layers[interface]).insert(db.DBox(middle - 0.3, -depth, middle + 0.3, 0))
        label(name, middle + 1.5, -depth)

    label("notch (syntax engine)", (notch_x + width) / 2, (notch_y + height) / 2,
          db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)
    label(f"{width:.1f} x {height:.1f} um", width / 2, height + 3, db.HAlign.HAlignCenter,
          db.VAlign.VAlignBottom)
    label(f"inner corner ({notch_x:.1f}, {notch_y:.1f})", notch_x - BAR - 2, notch_y - BAR - 2,
          db.HAlign.HAlignRight, db.VAlign.VAlignTop)

    # view
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", f"{text_size}")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-point-mode", "false")
    view.set_config("bitmap-oversampling", "2")
    index = view.show_layout(layout, False)
    view.max_hier()

    def style(layer, fill, frame, pattern, width_px=1):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = index
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width_px
        view.insert_layer(view.end_layers(), properties)

    view.clear_layers()
    style(block, 0xe8e8e8, 0x404040, 0, 2)
    style(notch, 0xffffff, 0x808080, 5, 1)
    for interface, layer in interface_layers.items():
        style(layer, COLOURS[interface], COLOURS[interface], 0, 1)
    style(labels, 0x000000, 0x000000, 1)

    margin = height * 0.08
    below = 6 + len(south) * text_size * 1.25
    box = db.DBox(-margin, -below - margin / 2, width + margin, height + margin)
    view.zoom_box(box)
    image_height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, image_height)
    print(f"pin_figure: {len(rows)} pins in {len(pin_groups(rows))} groups, {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (PinMapError, AbstractError, OSError) as error:
        print(f"pin_figure: {error}", file=sys.stderr)
        sys.exit(1)
