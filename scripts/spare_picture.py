import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# COLOURS
# Cells grey, macros and blocks blue, spare cells red and drawn larger than
# they are, so that a cluster of 2.6 um shows at the scale of a die.
STYLE = {
    "die": (4, 0x808080, 0x000000, False),
    "cell": (1, 0x9a9a9a, 0x9a9a9a, True),
    "macro": (2, 0x3060c0, 0x203050, True),
    "spare": (3, 0xff2020, 0xff2020, True),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rectangles")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--marker", type=float, default=2.0, help="um added round each spare cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in STYLE.items()}
    die = None
    spares = 0
    with open(args.rectangles) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in STYLE:
                sys.exit(f"{args.rectangles}:{number}: cannot read '{line.strip()}'")
            kind = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            if kind == "die":
                die = (x0, y0, x1, y1)
                top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
                continue
            if kind == "spare":
                spares += 1
                grow = args.marker
                x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
    if die is None or spares == 0:
        sys.exit(f"{args.rectangles}: no die or no spare cell")

    view = lay.LayoutView()
    index = view.load_layout_from(layout) if hasattr(view, "load_layout_from") else None
    if index is None:
        view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.clear_layers()
    # The spares go last, so they are drawn over the cells.
    for kind in ("die", "cell", "macro", "spare"):
        number, frame, fill, filled = STYLE[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x0, y0, x1, y1 = die
    view.zoom_box(db.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
    height = round(args.width * (y1 - y0 + 4) / (x1 - x0 + 4))
    view.save_image(args.picture, args.width, height)
    print(f"{args.picture}: {spares} spare cells")


if __name__ == "__main__":
    main()
