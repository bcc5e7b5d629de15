#!/usr/bin/env python3
"""Draw the placement boxes that the flow or scripts/spare_boxes.tcl writes (die, macros,
cells, taps, pins, spare cells) as a PNG."""

import argparse
import pathlib

import klayout.db as db
import klayout.lay as lay

# kind: (colour, filled)
STYLES = {
    "die": (0x404040, False),
    "tap": (0xb0b0b0, True),
    "cell": (0x4f7cc0, True),
    "macro": (0xd8b26e, True),
    "pin": (0x2e7d32, True),
    "spare": (0xd32f2f, True),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    canvas = layout.create_cell("placement")
    layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(STYLES)}
    die = None
    pins = []
    spares = []
    for line in pathlib.Path(args.boxes).read_text().splitlines():
        kind, *values = line.split()
        box = db.DBox(*map(float, values))
        if kind == "die":
            die = box
        if kind == "pin":
            pins.append(box)
        elif kind == "spare":
            spares.append(box)
        else:
            canvas.shapes(layers[kind]).insert(box)
    if die is None:
        raise SystemExit(f"layout_image: no die in {args.boxes}")

    # Pins are far smaller than a pixel, so each is drawn a few pixels wide
    grow = die.width() / args.width
    for box in pins:
        canvas.shapes(layers["pin"]).insert(box.enlarged(2 * grow, 0.3 * grow))
    # Spare cells (spare_boxes.tcl) are a micron or two wide: grown to a few pixels
    for box in spares:
        canvas.shapes(layers["spare"]).insert(box.enlarged(1.5 * grow, 1.5 * grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, (colour, filled)) in enumerate(STYLES.items()):
        props = lay.LayerPropertiesNode()
        props.source = f"{number + 1}/0@{cellview + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(die.enlarged(die.width() / 40, die.height() / 40))
    height = int(args.width * die.height() / die.width())
    pathlib.Path(args.png).parent.mkdir(parents=True, exist_ok=True)
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
