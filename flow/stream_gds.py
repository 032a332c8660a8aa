#!/usr/bin/env python3
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_map(tech_file):
    """The LEF/DEF layer map of the platform's KLayout technology."""
    text = ElementTree.parse(tech_file).find("reader-options/lefdef/layer-map").text
    entries = text[text.index("(") + 1:text.rindex(")")].split(";")
    mapping = db.LayerMap()
    for entry in entries:
        mapping.map(entry.strip().strip("'"))
    return mapping


def main():
    tech_file, def_file, out_file, *rest = sys.argv[1:]
    split = rest.index("--")
    lef_files, gds_files = rest[:split], rest[split + 1:]

    # DEF WITH ITS LEF VIEWS
    config = db.LEFDEFReaderConfiguration()
    config.layer_map = layer_map(tech_file)
    config.create_other_layers = False
    config.lef_files = lef_files
    config.produce_net_names = True
    config.produce_inst_names = True
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_routing = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.macro_resolution_mode = 0
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each standard cell's drawn layout replaces the outline that its LEF
    # gave. Vias keep the DEF's shapes, and the macros, which have no drawn
    # layout, keep their LEF pins.
    library = db.Layout()
    for gds_file in gds_files:
        library.read(gds_file)
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1

    # A cell left without shapes would stream as an empty reference.
    for cell in layout.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeram7_"):
            sys.exit("cell %s is empty" % cell.name)

    layout.write(out_file)
    print("streamed %s: %d cell layouts, top %s" % (out_file, replaced, top.name))


if __name__ == "__main__":
    main()
