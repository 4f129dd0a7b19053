"""Picture of a level with its macros or partitions outlined and its spare
groups marked, drawn by KLayout from the boxes that image.tcl writes
(IMAGE_MARK=spares): one line 'KIND NAME X1 Y1 X2 Y2' in microns per die,
macro and spare group.

    $PYTHON_EXE flow/scripts/spares_picture.py BOXES PNG

A spare group is drawn as a filled square of at least 12 pixels around its
cells, so that a group of a few square microns shows on a whole top; the
square is centred on the group. The script fails on a file without a die or
without a spare group, or on a line it does not understand.
"""
import sys

import klayout.db as kdb
import klayout.lay as klay

WIDTH = 600
MARK_PIXELS = 12


def main(boxes_file, png_file):
    die = None
    macros = []
    spares = []
    with open(boxes_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or fields[0] not in ("die", "macro", "spare"):
                raise SystemExit(f"spares_picture: {boxes_file}:{number}: line not understood: {line.strip()!r}")
            box = tuple(float(value) for value in fields[2:])
            if fields[0] == "die":
                die = box
            elif fields[0] == "macro":
                macros.append(box)
            else:
                spares.append(box)
    if die is None or not spares:
        raise SystemExit(f"spares_picture: {boxes_file} holds no die or no spare group")

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("LEVEL")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "macro", "spare"), 1)}
    microns_per_pixel = (die[2] - die[0]) / WIDTH
    least = MARK_PIXELS * microns_per_pixel
    top.shapes(layers["die"]).insert(kdb.DBox(*die))
    for box in macros:
        top.shapes(layers["macro"]).insert(kdb.DBox(*box))
    for x1, y1, x2, y2 in spares:
        half_x = max(x2 - x1, least) / 2
        half_y = max(y2 - y1, least) / 2
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        top.shapes(layers["spare"]).insert(kdb.DBox(centre_x - half_x, centre_y - half_y,
                                                    centre_x + half_x, centre_y + half_y))

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {1: (0xc0c0c0, 1), 2: (0xc0c0c0, 1), 3: (0x00ff00, 0)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        colour, pattern = colours[properties.source_layer]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = pattern
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_box(kdb.DBox(*die).enlarged(2 * microns_per_pixel, 2 * microns_per_pixel))
    height = round(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_file, WIDTH, height)
    print(f"spares_picture: {len(macros)} macros outlined, {len(spares)} spare groups marked in {png_file}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
