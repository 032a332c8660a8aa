#!/usr/bin/env python3
"""usage: drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS DRC_FOLDER...

Counts the distinct windows that the sign-off's DRC deck ran on, over the
drc folders of several runs, or gives a lower bound where two windows of a
run fall on one place. Each window GDS holds, whole, every shape and
cell that comes near one window of a grid of COLUMNS by ROWS over the die.
The window is found from the span of the small cells in it, or where it
holds none (over a macro), from the span of the shapes no larger than a
window. Run with $PYTHON_EXE, which has KLayout.
"""

import glob
import os
import sys

import klayout.db as db


def window_key(path, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = [instance.dbbox() for instance in top.each_inst()]
    boxes = [box for box in boxes if box.width() < 3 and box.height() < 3]
    if not boxes:
        for layer in layout.layer_indexes():
            box = top.dbbox_per_layer(layer)
            if not box.empty() and box.width() <= width + 2 and box.height() <= height + 2:
                boxes.append(box)
    if not boxes:
        raise SystemExit('{}: no cell or shape gives the window'.format(path))
    centre_x = (min(box.left for box in boxes) + max(box.right for box in boxes)) / 2
    centre_y = (min(box.bottom for box in boxes) + max(box.top for box in boxes)) / 2
    return int(centre_x // width), int(centre_y // height)


def main():
    die_width, die_height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    width, height = die_width / columns, die_height / rows
    seen = set()
    bound = False
    for folder in sys.argv[5:]:
        paths = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
        if not paths:
            raise SystemExit('{}: no window GDS'.format(folder))
        keys = {window_key(path, width, height) for path in paths}
        # A window with few cells can be placed in its neighbour's square, so
        # two windows may share a place. The count is then a lower bound.
        if len(keys) != len(paths):
            bound = True
            print('{}: {} windows map to {} places'.format(folder, len(paths), len(keys)))
        print('{}: {} windows, {} not seen before'.format(folder, len(keys), len(keys - seen)))
        seen |= keys
    print('distinct windows {}{} of {}'.format('at least ' if bound else '', len(seen), columns * rows))


if __name__ == '__main__':
    main()
