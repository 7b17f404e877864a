import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# LAYER STYLES
# source layer: fill colour, frame colour, dither pattern (0 solid, 1 hollow, 5 and 9 hatched)
STYLES = [
    ((100, 0), 0x000000, 0x484848, 1),   # cell outlines
    ((19, 0), 0x2858b0, 0x2858b0, 0),    # M1
    ((20, 0), 0xd04040, 0xd04040, 5),    # M2
    ((30, 0), 0x30b030, 0x30b030, 9),    # M3
    ((40, 0), 0xe0b020, 0xe0b020, 1),    # M4
    ((21, 0), 0xffffff, 0xffffff, 0),    # V1
    ((25, 0), 0xff80ff, 0xff80ff, 0),    # V2
    ((35, 0), 0x80ffff, 0x80ffff, 0),    # V3
]
DIFFERENCE = (1000, 0)
TITLE = (1001, 0)
FRAME = (1002, 0)


def fail(message):
    print(f"eco_area_image: {message}", file=sys.stderr)
    sys.exit(2)


def read_top(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(name)
    if top is None:
        fail(f"{path} has no cell {name}")
    return layout, top


def window_region(layout, top, key, window):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec_overlapping(index, window)) & db.Region(window)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("changed_gds")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        default=[195.0, 250.0, 225.0, 328.0], help="in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="feltre_sgc")
    parser.add_argument("--titles", nargs=2, default=["release 1.3", "release 1.4"])
    parser.add_argument("--width", type=int, default=900, help="of the picture, in pixels")
    args = parser.parse_args()
    x1, y1, x2, y2 = args.window
    if x2 <= x1 or y2 <= y1:
        fail(f"the window {args.window} is empty")

    # PANELS
    # Each layout is clipped to the window with its hierarchy kept, and both clips are placed side by side
    # in a new layout. Shapes that one release has and the other lacks are outlined on their own layer,
    # the removed ones in the left panel and the added ones in the right.
    combined = db.Layout()
    panels = []
    sources = [read_top(path, args.top) for path in (args.start_gds, args.changed_gds)]
    if abs(sources[0][0].dbu - sources[1][0].dbu) > 1e-12:
        fail("the two layouts have different database units")
    combined.dbu = sources[0][0].dbu
    dbu = combined.dbu
    window = db.DBox(x1, y1, x2, y2).to_itype(dbu)
    for (layout, top), title in zip(sources, args.titles):
        clip = layout.cell(layout.clip(top.cell_index(), window))
        panel = combined.create_cell(title.replace(" ", "_").replace(".", "_"))
        panel.copy_tree(clip)
        panels.append(panel)

    difference = combined.layer(*DIFFERENCE)
    for key, *_ in STYLES[1:]:
        shown = [window_region(layout, top, key, window) for layout, top in sources]
        panels[0].shapes(difference).insert(shown[0] - shown[1])
        panels[1].shapes(difference).insert(shown[1] - shown[0])

    # TITLES AND FRAMES
    width, height = x2 - x1, y2 - y1
    gap = 0.08 * width
    generator = db.TextGenerator.default_generator()
    for panel, title in zip(panels, args.titles):
        magnification = min(0.05 * height / generator.dheight(), 0.8 * width / (len(title) * generator.dwidth()))
        text = generator.text(title, dbu, magnification)
        text.move(window.left, window.top + round(0.3 * generator.dheight() * magnification / dbu))
        panel.shapes(combined.layer(*TITLE)).insert(text)
        outline = db.Region(window.enlarged(2, 2)) - db.Region(window)
        panel.shapes(combined.layer(*FRAME)).insert(outline)

    top = combined.create_cell("eco_area")
    top.insert(db.CellInstArray(panels[0].cell_index(), db.Trans()))
    top.insert(db.CellInstArray(panels[1].cell_index(), db.Trans(round((width + gap) / dbu), 0)))

    # PICTURE
    view = lay.LayoutView()
    view.show_layout(combined, True)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.clear_layers()
    styles = STYLES + [(DIFFERENCE, 0xffffff, 0xffffff, 1), (TITLE, 0xffffff, 0xffffff, 0),
                       (FRAME, 0x808080, 0x808080, 0)]
    for (layer, datatype), fill, frame, dither in styles:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 2 if (layer, datatype) == DIFFERENCE else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = 0.02 * width
    picture = db.DBox(x1 - margin, y1 - margin, x2 + gap + width + margin, y2 + 0.1 * height)
    pixels_high = round(args.width * picture.height() / picture.width())
    view.zoom_box(picture)
    view.save_image(args.out, args.width, pixels_high)
    size = os.path.getsize(args.out)
    print(f"eco_area_image: {args.out}, {args.width} x {pixels_high} pixels, {size // 1024} KB, "
          f"window ({x1}, {y1}) - ({x2}, {y2}) um")


if __name__ == "__main__":
    main()
