"""Layout picture"""

import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

BACKGROUND = (16, 16, 20)
CELL_COLOUR = (200, 200, 200)
BLOCK_CELL_COLOUR = (150, 170, 215)
SRAM_COLOUR = (120, 190, 90)
OUTLINE_COLOUR = (235, 235, 235)
NET_COLOURS = {"VDD": (235, 60, 60), "VSS": (70, 130, 255)}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def environment(name, default=None):
    value = os.environ.get(name, "")
    if value:
        return value
    if default is not None:
        return default
    sys.exit(f"picture: {name} is not set")


def read_def(def_file, lefs):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in lefs]
    lefdef.read_lef_with_def = False
    lefdef.produce_routing = False
    lefdef.produce_special_routing = True
    lefdef.produce_net_names = True
    lefdef.net_property_name = "net"
    lefdef.produce_pins = False
    lefdef.produce_cell_outlines = True
    lefdef.macro_resolution_mode = 1
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def instances(layout, top):
    """Centres and areas of standard cells, and boxes of blocks, in microns"""
    centres = []
    areas = []
    blocks = []
    for instance in top.each_inst():
        cell = instance.cell
        name = cell.name
        if name.startswith("VIA") or PHYSICAL.match(name):
            continue
        box = instance.dbbox()
        if cell.dbbox().height() > 5.0:
            blocks.append((name, box, instance.dcplx_trans))
            continue
        centres.append(((box.left + box.right) / 2, (box.bottom + box.top) / 2))
        areas.append(box.width() * box.height())
    return numpy.array(centres).reshape(-1, 2), numpy.array(areas), blocks


class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / die.width()
        self.width = width
        self.height = max(1, int(round(die.height() * self.scale)))
        self.image = numpy.zeros((self.height, self.width, 3))
        self.image[:, :] = BACKGROUND

    def pixel(self, x, y):
        column = numpy.floor((numpy.asarray(x) - self.die.left) * self.scale).astype(int)
        row = numpy.floor((self.die.top - numpy.asarray(y)) * self.scale).astype(int)
        return numpy.clip(column, 0, self.width - 1), numpy.clip(row, 0, self.height - 1)

    def density(self, centres, areas, colour):
        """Shade each pixel by the share of its area that the cells cover"""
        if len(areas) == 0:
            return
        columns, rows = self.pixel(centres[:, 0], centres[:, 1])
        covered = numpy.zeros((self.height, self.width))
        numpy.add.at(covered, (rows, columns), areas)
        share = numpy.clip(self.smooth(covered * self.scale * self.scale), 0.0, 1.0)[:, :, None]
        self.image[:] = self.image * (1 - share) + numpy.array(colour) * share

    def smooth(self, values):
        """Average over a square of about two microns, since rows are finer than a pixel"""
        radius = max(1, int(round(1.0 * self.scale)))
        padded = numpy.pad(values, radius, mode="edge")
        total = numpy.zeros_like(values)
        for row in range(2 * radius + 1):
            for column in range(2 * radius + 1):
                total += padded[row:row + self.height, column:column + self.width]
        return total / (2 * radius + 1) ** 2

    def box(self, box, colour, alpha=1.0, fill=True):
        left, top = self.pixel(box.left, box.top)
        right, bottom = self.pixel(box.right, box.bottom)
        right = max(right, left)
        bottom = max(bottom, top)
        if fill:
            area = self.image[top:bottom + 1, left:right + 1]
            area[:] = area * (1 - alpha) + numpy.array(colour) * alpha
            return
        for edge in (self.image[top, left:right + 1], self.image[bottom, left:right + 1],
                     self.image[top:bottom + 1, left], self.image[top:bottom + 1, right]):
            edge[:] = edge * (1 - alpha) + numpy.array(colour) * alpha

    def write(self, path):
        pixels = lay.PixelBuffer(self.width, self.height)
        values = numpy.clip(self.image, 0, 255).astype(numpy.uint32)
        packed = (0xFF000000 | (values[:, :, 0] << 16) | (values[:, :, 1] << 8) | values[:, :, 2])
        for row in range(self.height):
            for column, value in enumerate(packed[row].tolist()):
                pixels.set_pixel(column, row, value)
        pixels.write_png(path)


def main():
    level = environment("LEVEL")
    def_file = environment("DEF")
    image = environment("IMAGE")
    width = int(environment("WIDTH", "1200"))
    power_layers = environment("POWER_LAYERS").split()
    power_alpha = float(environment("POWER_ALPHA", "0.9"))
    lefs = [environment("TECH_LEF")] + environment("CELL_LEFS").split() + environment("MACRO_LEF").split()
    block_lefs = os.environ.get("BLOCK_LEFS", "").split()
    block_defs = os.environ.get("BLOCK_DEFS", "").split()

    # Read the level
    print(f"picture: reading {def_file}")
    layout = read_def(def_file, lefs + block_lefs)
    top = layout.cell(level)
    if top is None:
        sys.exit(f"picture: {def_file} holds no cell {level}")
    die = top.dbbox()
    canvas = Canvas(die, width)
    centres, areas, blocks = instances(layout, top)
    print(f"picture: {len(areas)} standard cells and {len(blocks)} blocks, {canvas.width} x {canvas.height} pixels")

    # Draw each hardened block with its own cells
    block_cells = {}
    for block_def in block_defs:
        block_layout = read_def(block_def, lefs)
        block_top = block_layout.top_cell()
        block_centres, block_areas, block_macros = instances(block_layout, block_top)
        block_cells[block_top.name] = (block_centres, block_areas, block_macros)
        print(f"picture: {block_top.name} from {block_def}, {len(block_areas)} standard cells")
    for name, box, trans in blocks:
        if name not in block_cells:
            continue
        block_centres, block_areas, block_macros = block_cells[name]
        placed = numpy.array([[point.x, point.y] for point in
                              (trans * db.DPoint(x, y) for x, y in block_centres)]).reshape(-1, 2)
        canvas.density(placed, block_areas, BLOCK_CELL_COLOUR)
        for _, macro_box, _ in block_macros:
            canvas.box(trans * macro_box, SRAM_COLOUR)

    # Draw the level's own cells and macros
    canvas.density(centres, areas, CELL_COLOUR)
    for name, box, _ in blocks:
        if name not in block_cells:
            canvas.box(box, SRAM_COLOUR)
        canvas.box(box, OUTLINE_COLOUR, fill=False)

    # Lay the upper power straps over them
    straps = 0
    for layer in power_layers:
        index = layout.find_layer(layer)
        if index is None:
            sys.exit(f"picture: no layer {layer} in {def_file}")
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net not in NET_COLOURS:
                continue
            canvas.box(shape.dbbox(), NET_COLOURS[net], alpha=power_alpha)
            straps += 1
    if straps == 0:
        sys.exit(f"picture: no VDD or VSS shape on {' '.join(power_layers)}")
    print(f"picture: {straps} supply shapes on {' '.join(power_layers)}")

    canvas.box(die, OUTLINE_COLOUR, fill=False)
    canvas.write(image)
    print(f"picture: wrote {image}")


if __name__ == "__main__":
    main()
