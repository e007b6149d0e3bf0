"""Draws a placed level as a small PNG: macros, and cells coloured by the unit they belong to."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
           "#17becf", "#bcbd22", "#7f7f7f"]


def unit_of(name, units):
    """The first listed unit whose pattern matches the instance name, else None."""
    for index, pattern in enumerate(units):
        if re.match(pattern, name):
            return index
    return None


def read_dump(dump, units):
    """A layout of the dump's outlines, macros and cells, with a layer for each unit."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {"outline": layout.layer(1, 0), "macros": layout.layer(2, 0), "other": layout.layer(3, 0)}
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(units))]
    for line in open(dump):
        words = line.split()
        if words[0] in ("die", "core"):
            box = db.Box(*map(int, words[1:5]))
            top.shapes(layers["outline"]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                          db.Point(box.right, box.bottom), box.p1], 2000))
            continue
        box = db.Box(*map(int, words[3:7]))
        if words[0] == "macro":
            top.shapes(layers["macros"]).insert(box)
            continue
        index = unit_of(words[1], units)
        top.shapes(layers["other"] if index is None else unit_layers[index]).insert(box)
    return layout, top, layers, unit_layers


def save(layout, styles, png, width, height):
    """Draws the layers in the given (layer, colour, dither pattern) order into a PNG."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.set_config("cell-box-text-font", "0")
    view.set_config("cell-box-visible", "false")
    view.zoom_fit()
    view.save_image(png, width, height)


def main(dump, png, width, height, units):
    layout, _, layers, unit_layers = read_dump(dump, units)
    styles = [(layers["outline"], "#000000", 0), (layers["other"], "#c8c8c8", 0), (layers["macros"], "#505050", 2)]
    styles += [(layer, COLOURS[index % len(COLOURS)], 0) for index, layer in enumerate(unit_layers)]
    save(layout, styles, png, width, height)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5:])
