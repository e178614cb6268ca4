#!/usr/bin/env python3
"""Layout picture from a shape dump"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

STYLE = {
    "die": (0x404040, False),
    "keepout": (0xd04040, True),
    "macro": (0x8090a0, True),
    "cell": (0x3070d0, True),
    "flop": (0x30b050, True),
    "spare": (0xe02080, True),
    "pin": (0xf0c020, True),
    "clock_metal4": (0xe07020, True),
    "clock_metal5": (0x9020c0, True),
    "clock_low": (0x000000, True),
    "revision": (0xe00000, True),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("shapes")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("rxfec")
    layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLE)}
    die = None
    with open(args.shapes) as source:
        for line in source:
            kind, *numbers = line.split()
            if kind not in layers or len(numbers) != 4:
                sys.exit(f"layout_image: unreadable line: {line.strip()}")
            box = db.DBox(*map(float, numbers))
            if kind == "pin":
                box = box.enlarged(4.0, 4.0)
            if kind == "spare":
                box = box.enlarged(3.0, 3.0)
            if kind == "revision":
                box = box.enlarged(1.5, 1.5)
            top.shapes(layers[kind]).insert(box)
            die = box if kind == "die" else die
    if die is None:
        sys.exit("layout_image: no die in the shape dump")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "rxfec"
    for kind, (color, filled) in STYLE.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLE).index(kind) + 1}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(20.0, 20.0))
    height = int(args.width * die.height() / die.width())
    view.save_image(args.image, args.width, height)
    print(f"layout picture: {args.image}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
