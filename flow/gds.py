"""Stream the routed DEF to GDS and put the cells' own layouts in place of their abstracts."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="standard-cell layouts")
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--empty", nargs="*", default=[], help="masters with no layout (SRAM abstracts)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF through the technology's layer map, with every LEF given by its full path
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

    # cell layouts in place of the abstracts
    library = db.Layout()
    for path in args.gds:
        library.read(path)
    replaced = 0
    missing = []
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    masters.add(words[1])
    for cell in layout.each_cell():
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in masters:
            continue
        if name in args.empty:
            cell.clear()
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters, such as {missing[0]}")

    layout.write(args.out)
    print(f"gds: {replaced} masters from the cell layouts, {len(args.empty)} left empty, wrote {args.out}")


if __name__ == "__main__":
    main()
