#!/usr/bin/env python3
"""Hand-off GDS of a level: the flow's GDS, with each hardened block's own GDS merged in where the flow left it out."""

import argparse
import shutil
import sys

import klayout.db as db


def cell_tree(layout, name):
    """Shapes by layer and instances of every cell under the named one, as sets, since merged cells may repeat shapes."""
    top = layout.cell(name)
    tree = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            if cell.shapes(layer).size():
                shapes[str(layout.get_info(layer))] = {str(shape) for shape in cell.shapes(layer).each()}
        instances = {(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())
                     for instance in cell.each_inst()}
        tree[cell.name] = (shapes, instances)
    return tree


def is_empty(layout, name):
    cell = layout.cell(name)
    return cell.child_cells() == 0 and all(cell.shapes(layer).size() == 0 for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the level's GDS from the flow")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="a hardened block and its own GDS")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells that have no layout of their own")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"handoff_gds: {arguments.gds} has top cells {tops}, not {arguments.top}")

    merged = False
    for item in arguments.block:
        name, _, path = item.partition("=")
        block = db.Layout()
        block.read(path)
        if [cell.name for cell in block.top_cells()] != [name]:
            sys.exit(f"handoff_gds: {path} is not a layout of {name} alone")
        if layout.cell(name) is None:
            sys.exit(f"handoff_gds: {arguments.gds} has no cell {name}")
        if is_empty(layout, name):
            # Cells of the block's GDS replace those of the same name, the empty
            # block and the standard cells alike, so that no shape comes twice.
            options = db.LoadLayoutOptions()
            options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
            layout.read(path, options)
            merged = True
            print(f"handoff_gds: merged {name} from {path}")
        elif cell_tree(layout, name) != cell_tree(block, name):
            sys.exit(f"handoff_gds: the layout of {name} in {arguments.gds} differs from {path}")
        else:
            print(f"handoff_gds: {name} in {arguments.gds} matches {path}")

    for name in arguments.black_box:
        cell = layout.cell(name)
        if cell is not None and not is_empty(layout, name):
            sys.exit(f"handoff_gds: {name} was taken for a black box, but has a layout")
        print(f"handoff_gds: {name} has no layout (black box)")

    if merged:
        layout.write(arguments.out)
    else:
        shutil.copyfile(arguments.gds, arguments.out)


if __name__ == "__main__":
    main()
