import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# COLOURS
# Layer number, frame, fill, filled and frame width in pixels. The layers are
# drawn in this order, each over the ones before it, but for those that a
# picture puts on top.
STYLE = {
    "cell": (1, 0x4a4a4a, 0x2c2c2c, True, 1),
    "die": (2, 0x909090, 0x000000, False, 1),
    "tile": (3, 0x4a78d0, 0x000000, False, 2),
    "sram": (4, 0x3aa8a8, 0x000000, False, 1),
    "spare": (5, 0x8a4040, 0x5a2828, True, 1),
    "touched": (6, 0xffffff, 0xc0c0c0, True, 2),
    "used": (7, 0x906800, 0xffc800, True, 1),
    "kept": (8, 0x7a3a7a, 0x7a3a7a, True, 1),
    "new": (9, 0x30ff30, 0x30ff30, True, 1),
    "branch": (10, 0xff40ff, 0xff40ff, True, 1),
    "window": (11, 0xffffff, 0x000000, False, 1),
    "text": (12, 0xe0e0e0, 0xe0e0e0, True, 1),
}

LEGEND = {
    "used": "spare cells in use",
    "spare": "unused spare clusters",
    "new": "created and rerouted nets, new wire",
    "branch": "tapped nets, new branches",
    "kept": "tapped nets, wire kept",
    "touched": "design cells whose pin moves",
    "cell": "design cells",
    "tile": "tiles",
    "sram": "SRAMs",
    "window": "area of the zoomed picture",
}

INSTANCE_KINDS = ("tile", "sram", "cell", "spare", "used", "touched")
WIRE_KINDS = {"created": "new", "rerouted": "new", "tapped": "branch"}


def read_rectangles(path):
    die = []
    instances = []
    wires = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "die":
                    values = [float(value) for value in fields[1:]]
                    die = [db.DPoint(values[index], values[index + 1]) for index in range(0, len(values), 2)]
                elif fields[0] == "wire" and len(fields) == 8 and fields[1] in WIRE_KINDS:
                    wires.add((fields[1], fields[2], fields[3], *(float(value) for value in fields[4:])))
                elif len(fields) == 6 and fields[0] in INSTANCE_KINDS:
                    instances.append((fields[0], fields[1], db.DBox(*(float(value) for value in fields[2:]))))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    if len(die) < 4:
        sys.exit(f"{path}: no die outline")
    return die, instances, wires


def cluster(name):
    match = re.match(r"spare_(\d+)_", name)
    return f"spare_{match.group(1)}" if match else None


def draw(path, width, window, layout, top, layers, title, legend, labels, on_top):
    """Zoom to window, add the title and legend below it, and save a picture width pixels wide."""
    scale = window.width() / width
    row = 22 * scale
    columns = 2
    rows = (len(legend) + columns - 1) // columns
    column_width = window.width() / columns
    bottom = window.bottom - (rows + 2) * row
    text = db.DText(title, db.DTrans(db.DVector(window.left + 8 * scale, window.bottom - row)))
    text.valign = db.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(text)
    for index, kind in enumerate(legend):
        x = window.left + (index // rows) * column_width + 8 * scale
        y = window.bottom - (index % rows + 2) * row
        top.shapes(layers[kind]).insert(db.DBox(x, y - 5 * scale, x + 18 * scale, y + 5 * scale))
        text = db.DText(LEGEND[kind], db.DTrans(db.DVector(x + 26 * scale, y)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
    for text in labels:
        top.shapes(layers["text"]).insert(text)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", f"{13 * scale:.4f}")
    view.set_config("text-lazy-rendering", "false")
    view.clear_layers()
    order = [kind for kind in STYLE if kind not in on_top] + list(on_top)
    for kind in order:
        number, frame, fill, filled, frame_width = STYLE[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 0 if filled else 1
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    box = db.DBox(window.left, bottom, window.right, window.top)
    view.zoom_box(box)
    view.save_image(path, width, round(width * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rectangles", help="scripts/eco_picture.tcl's lines for the patched layout")
    parser.add_argument("before", help="the same lines for the layout before the change")
    parser.add_argument("picture")
    parser.add_argument("zoom")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--marker", type=float, default=1.6, help="um added round each spare cell on the die")
    parser.add_argument("--wire", type=float, default=0.9, help="um added round each wire shape on the die")
    parser.add_argument("--zoom-wire", type=float, default=0.03, help="um added round each wire shape when zoomed")
    parser.add_argument("--zoom-marker", type=float, default=0.08, help="um added round each changed cell when zoomed")
    parser.add_argument("--margin", type=float, default=4.0, help="um round the zoomed cells")
    parser.add_argument("--inset-margin", type=float, default=0.3, help="um round each cluster in use, magnified")
    parser.add_argument("--title", default="")
    parser.add_argument("--zoom-title", default="")
    args = parser.parse_args()

    die, instances, after = read_rectangles(args.rectangles)
    _, _, before = read_rectangles(args.before)

    # WIRE OF THE CHANGE
    # A shape of an ECO net in the patched layout that the layout before it
    # lacks is new wire. Shapes of a tapped net found in both are kept wire.
    wires = []
    for shape in after:
        kind, net, _, *box = shape
        if shape not in before:
            wires.append((WIRE_KINDS[kind], net, db.DBox(*box)))
        elif kind == "tapped":
            wires.append(("kept", net, db.DBox(*box)))
    new_nets = {net for kind, net, _ in wires if kind == "new"}
    branch_nets = {net for kind, net, _ in wires if kind == "branch"}
    if not new_nets and not branch_nets:
        sys.exit(f"{args.rectangles}: no wire that {args.before} lacks")

    # ZOOM WINDOW
    changed = [box for kind, _, box in instances if kind in ("used", "touched")]
    if not any(kind == "used" for kind, _, _ in instances):
        sys.exit(f"{args.rectangles}: no spare cell in use")
    window = db.DBox()
    for box in changed:
        window += box
    window = window.enlarged(args.margin, args.margin)
    outside = sum(1 for kind, _, box in wires if kind != "kept" and not window.contains(box.center()))

    # DIE
    die_box = db.DBox()
    for point in die:
        die_box += point
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _, _) in STYLE.items()}
    top.shapes(layers["die"]).insert(db.DPolygon(die))

    # Markers drawn larger than the cells and wires overlap, so each kind is
    # merged into one region and shows no frames inside.
    markers = {kind: db.Region() for kind in ("spare", "used", "touched", "new", "branch")}
    for kind, name, box in instances:
        if kind in markers:
            markers[kind].insert(box.enlarged(args.marker, args.marker).to_itype(layout.dbu))
        else:
            top.shapes(layers[kind]).insert(box)
    for kind, _, box in wires:
        if kind in markers:
            markers[kind].insert(box.enlarged(args.wire, args.wire).to_itype(layout.dbu))
    for kind, region in markers.items():
        top.shapes(layers[kind]).insert(region.merged())
    top.shapes(layers["window"]).insert(window)
    draw(args.picture, args.width, die_box.enlarged(2.0, 2.0), layout, top, layers, args.title,
         ["used", "spare", "new", "branch", "touched", "cell", "tile", "sram", "window"], [], ("touched", "used"))

    # ZOOM
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _, _) in STYLE.items()}
    shapes = [(kind, box) for kind, _, box in instances if window.overlaps(box)] + [(kind, box) for kind, _, box in wires]
    grows = {"used": args.zoom_marker, "touched": args.zoom_marker, "new": args.zoom_wire, "branch": args.zoom_wire}
    for kind, box in shapes:
        grow = grows.get(kind, 0.0)
        top.shapes(layers[kind]).insert(box.enlarged(grow, grow))
    clusters = {cluster(name): db.DBox() for kind, name, _ in instances if kind == "used"}
    for kind, name, box in instances:
        if kind in ("spare", "used") and cluster(name) in clusters:
            clusters[cluster(name)] += box

    # LABELS
    # Cells whose pin moves lie close together, so their names go above and
    # below them in turn, from the highest down.
    labels = []
    for name, box in clusters.items():
        labels.append(db.DText(name, db.DTrans(db.DVector(box.left, box.top + 0.15))))
    touched = sorted(((name, box) for kind, name, box in instances if kind == "touched"), key=lambda item: -item[1].top)
    for index, (name, box) in enumerate(touched):
        name = name.replace("\\", "")
        if index % 2:
            text = db.DText(name, db.DTrans(db.DVector(box.left, box.bottom - 0.15)))
            text.valign = db.VAlign.VAlignTop
        else:
            text = db.DText(name, db.DTrans(db.DVector(box.left, box.top + 0.15)))
        labels.append(text)

    # INSETS
    # A cluster is a few pixels tall in the zoomed area, so each cluster in
    # use is drawn again below it, magnified, at its true size of cells and
    # wires.
    scale = window.width() / args.width
    gap = 12 * scale
    regions = [(name, clusters[name].enlarged(args.inset_margin, args.inset_margin)) for name in sorted(clusters)]
    magnification = max(1, int((window.width() - gap * (len(regions) + 1)) / sum(region.width() for _, region in regions)))
    x = window.left + gap
    inset_top = window.bottom - 2 * gap
    bottom = inset_top
    for name, region in regions:
        transformation = db.DCplxTrans(magnification, 0, False,
                                       db.DVector(x - region.left * magnification, inset_top - region.top * magnification))
        for kind, box in shapes:
            if box.overlaps(region):
                top.shapes(layers[kind]).insert((box & region).transformed(transformation))
        frame = region.transformed(transformation)
        top.shapes(layers["window"]).insert(frame)
        labels.append(db.DText(f"{name}, magnified {magnification} times",
                               db.DTrans(db.DVector(frame.left, frame.top + 0.3 * gap))))
        bottom = min(bottom, frame.bottom)
        x = frame.right + gap
    draw(args.zoom, args.width, db.DBox(window.left, bottom - gap, window.right, window.top), layout, top, layers,
         args.zoom_title, ["used", "spare", "new", "branch", "kept", "touched", "cell"], labels, ())

    print(f"{args.picture}: {sum(1 for kind, _, _ in instances if kind == 'used')} spare cells in use "
          f"({', '.join(sorted(clusters))}), new wire on {len(new_nets)} nets, branches on {len(branch_nets)} nets")
    print(f"{args.zoom}: window {window.left:.1f} {window.bottom:.1f} {window.right:.1f} {window.top:.1f} um, "
          f"{outside} new wire shapes outside it")


if __name__ == "__main__":
    main()
