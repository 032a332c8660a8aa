#!/usr/bin/env python3
"""usage: eco_image.py START_DEF ECO_DEF ECO_GDS IMAGE

Draws the ECO layout's GDS and marks in red each cell that the ECO added,
with a square of 3 um at its origin (the cells themselves are under a
micron wide). A cell is added if its instance name is not in the start
database's COMPONENTS; fill, decap and tap cells are left out. Lists the
added cells and fails if there are none. Run with $PYTHON_EXE, which has
KLayout.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


def components(path):
    cells = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS '):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        raise SystemExit('{}: no COMPONENTS'.format(path))
    return cells


def main():
    start_def, eco_def, eco_gds, image = sys.argv[1:5]
    start = components(start_def)
    eco = components(eco_def)
    added = {name: cell for name, cell in eco.items() if name not in start and not FILL.match(cell[0])}
    if not added:
        raise SystemExit('no added cell')
    for name in sorted(added):
        print('added {} {} at ({:.3f}, {:.3f})'.format(name, *added[name]))
    print('added cells: {}'.format(len(added)))

    view = lay.LayoutView()
    view.load_layout(eco_gds, True)
    view.max_hier()
    view.set_config('background-color', '#ffffff')
    die = view.cellview(0).layout().top_cell().dbbox()
    view.zoom_box(die)
    markers = []
    for name, (master, x, y) in added.items():
        marker = lay.Marker(view)
        marker.set(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 2
        marker.dither_pattern = 0
        markers.append(marker)
    width = 1600
    view.save_image(image, width, int(width * die.height() / die.width()))


if __name__ == '__main__':
    main()
