"""Draws the global router's overflowing cells over the macros of a level as a small PNG."""
import re
import sys

import klayout.db as db

from layout_picture import read_dump, save


def main(dump, report, png, width, height):
    layout, top, layers, _ = read_dump(dump, [])
    overflow = layout.layer(4, 0)

    # Each overflowing global route cell is drawn ten times its size, so that it shows at this scale.
    count = 0
    pattern = re.compile(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)")
    for line in open(report):
        match = pattern.search(line)
        if not match:
            continue
        x0, y0, x1, y1 = (float(value) * 1000 for value in match.groups())
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        half = 5 * max(x1 - x0, y1 - y0)
        top.shapes(overflow).insert(db.Box(int(middle_x - half), int(middle_y - half),
                                           int(middle_x + half), int(middle_y + half)))
        count += 1
    if not count:
        sys.exit(f"no overflowing cell in {report}")

    save(layout, [(layers["outline"], "#000000", 0), (layers["other"], "#dcdcdc", 0),
                  (layers["macros"], "#505050", 2), (overflow, "#d62728", 0)], png, width, height)
    print(f"{count} overflowing cells drawn")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]), int(sys.argv[5]))
