import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", action="append", default=[], help="macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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

    known = set()
    for macro in macro_layouts:
        for cell in macro.each_cell():
            known.add(cell.name)
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name in known or cell.is_empty() or cell.name.startswith("VIA"):
            continue
        if cell.name in args.empty:
            cell.clear()
            continue
        if cell.child_cells() == 0 and not any(cell.name.startswith(prefix) for prefix in ("via", "Via")):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, first: {sorted(missing)[:5]}")

    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"gds: {args.out} written, {len(list(top.each_child_cell()))} child cells")


if __name__ == "__main__":
    main()
