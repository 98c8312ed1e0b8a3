"""Hardened block merge"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_blocks.py TOP.gds OUT.gds BLOCK.gds...")
    top_file, out_file, block_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    layout = db.Layout()
    layout.read(top_file)
    print(f"merge: read {top_file}")

    # Fill each block's empty cell from its own layout
    # The block's cell is marked as a ghost, so that reading fills it, while the cells that
    # the top already holds keep their one copy. The block's GDS has its pins drawn as metal.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for block_file in block_files:
        block = db.Layout()
        block.read(block_file)
        name = block.top_cell().name
        if abs(block.dbu - layout.dbu) > 1e-9:
            sys.exit(f"merge: {block_file} has a database unit of {block.dbu}, the top {layout.dbu}")
        target = layout.cell(name)
        if target is None:
            sys.exit(f"merge: the top has no cell {name}")
        if not target.is_empty():
            sys.exit(f"merge: cell {name} already has a layout")
        target.ghost_cell = True
        layout.read(block_file, options)
        target = layout.cell(name)
        target.ghost_cell = False
        if target.is_empty():
            sys.exit(f"merge: {name} is still empty after reading {block_file}")
        print(f"merge: {name} from {block_file}, {target.child_instances()} cell instances")

    # Stop on a cell that is still empty, other than the SRAMs, which have no layout
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"merge: {len(top)} top cells")
    empty = [layout.cell(index).name for index in top[0].called_cells()
             if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram")]
    if empty:
        sys.exit(f"merge: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

    layout.write(out_file)
    print(f"merge: wrote {out_file}")


if __name__ == "__main__":
    main()
