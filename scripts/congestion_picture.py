"""Draws the global router's overflowing cells over the macros of a level as a small PNG."""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main(dump, report, png, width, height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    cells = layout.layer(3, 0)
    overflow = layout.layer(4, 0)

    for line in open(dump):
        words = line.split()
        if words[0] in ("die", "core"):
            box = db.Box(*map(int, words[1:5]))
            top.shapes(outline).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                db.Point(box.right, box.bottom), box.p1], 2000))
        elif words[0] == "macro":
            top.shapes(macros).insert(db.Box(*map(int, words[3:7])))
        else:
            top.shapes(cells).insert(db.Box(*map(int, words[3:7])))

    # Each overflowing global route cell is drawn ten times its size, so that it shows at this scale.
    count = 0
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
    for line in open(report):
        match = pattern.search(line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) * 1000 for value in match.groups())
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half = 5 * max(x1 - x0, y1 - y0)
        top.shapes(overflow).insert(db.Box(int(cx - half), int(cy - half), int(cx + half), int(cy + half)))
        count += 1
    if not count:
        sys.exit(f"no overflowing cell in {report}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour, pattern_index in [(outline, "#000000", 0), (cells, "#dcdcdc", 0),
                                         (macros, "#505050", 2), (overflow, "#d62728", 0)]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern_index
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"{count} overflowing cells drawn")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
