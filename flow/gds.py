"""GDS merge"""

import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def environment(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds: {name} is not set")
    return value


def main():
    level = environment("LEVEL")
    def_file = environment("DEF")
    gds_file = environment("GDS")
    platform = environment("PLATFORM_DIR")
    lefs = [environment("TECH_LEF")] + environment("CELL_LEFS").split() + environment("MACRO_LEF").split()
    cell_gds = sorted(os.path.join(platform, "gds", name) for name in os.listdir(os.path.join(platform, "gds")))
    no_layout = os.environ.get("NO_LAYOUT", "fakeram*")

    # Take the layer map and the pin datatype from the kit's technology file
    technology_files = glob.glob(os.path.join(platform, "KLayout", "*.lyt"))
    if len(technology_files) != 1:
        sys.exit(f"gds: expected one technology file in {platform}/KLayout")
    technology = db.Technology()
    technology.load(technology_files[0])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
    lefdef.read_lef_with_def = False
    settings = ElementTree.parse(technology_files[0]).getroot().find("reader-options/lefdef")
    pin_datatype = int(settings.findtext("pins-datatype"))
    drawn_datatype = int(settings.findtext("routing-datatype"))

    # Read the cells' own layouts, so that the DEF's instances use them
    print(f"gds: reading {len(cell_gds)} cell libraries")
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    lefdef.macro_layouts = libraries

    print(f"gds: reading {def_file}")
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(level)
    if top is None:
        sys.exit(f"gds: {def_file} holds no cell {level}")

    # Stop on a used cell with no layout, other than the macros that have none
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not re.fullmatch(no_layout.replace("*", ".*"), cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

    # Draw the top's pins as metal too
    # Wires of the level above end on the drawn metal, not on the pin shapes.
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != pin_datatype:
            continue
        target = layout.layer(info.layer, drawn_datatype)
        shapes = top.shapes(layer_index)
        top.shapes(target).insert(shapes)
        copied += shapes.size()
    print(f"gds: {copied} pin shapes copied from datatype {pin_datatype} to {drawn_datatype}")

    layout.write(gds_file)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
