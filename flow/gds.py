import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="macros that have no layout")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KLayout reads relative LEF paths from the DEF's folder, and with a LEF missing it draws the
    # macro as an empty cell with only a warning.
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.gds = [os.path.abspath(path) for path in args.gds]
    for path in args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path}")

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    # Cell layouts come from the GDS files; a macro with none keeps only its LEF pins.
    macro_layouts = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        macro_layouts.append(layout)
    config.macro_layouts = macro_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # HARDENED BLOCKS
    # A block's GDS holds its own copies of the standard cells. Passed among the macro layouts, those
    # collide with the kit's by name and arrive as empty renamed cells, so the block is read in after
    # the DEF instead: its LEF cell is emptied into a ghost, which the read fills, and every other cell
    # of the same name keeps the kit's layout.
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        path = os.path.abspath(path)
        if not os.path.isfile(path):
            sys.exit(f"gds: no file {path} for block {name}")
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"gds: block {name} is not in {args.def_file}")
        cell.clear()
        cell.ghost_cell = True
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(path, block_options)
        block = db.Layout()
        block.read(path)
        drawn = block.cell(name)
        if drawn is None or cell.is_empty() or cell.dbbox() != drawn.dbbox():
            sys.exit(f"gds: block {name} was not drawn from {path}")
        blocks[name] = block

    known = set()
    for block in blocks.values():
        for cell in block.each_cell():
            known.add(cell.name)
    for macro in macro_layouts:
        for cell in macro.each_cell():
            known.add(cell.name)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in args.empty:
            cell.clear()
            continue
        if cell.is_empty():
            missing.append(cell.name)
        elif cell.name not in known and cell.child_cells() == 0 and not cell.name.startswith(("VIA", "via", "Via")):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first: {sorted(missing)[:5]}")

    # Without timestamps the same layout streams to the same bytes, so a rebuilt block whose layout
    # is unchanged does not rerun the levels above it.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out} written, {len(list(top.each_child_cell()))} child cells")


if __name__ == "__main__":
    main()
