"""Assembly GDS of the top level, with the bank cell's contents taken from a bank GDS.

The top's final GDS already holds the bank cell, merged by the flow. Its contents are replaced
here, so that the same top can be assembled with another layout of the bank, or with none
(--empty-bank, the top's own GDS).
"""
import argparse
import sys

import klayout.db as db


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    layers = {layout_a.get_info(i).to_s() for i in layout_a.layer_indexes()}
    layers |= {layout_b.get_info(i).to_s() for i in layout_b.layer_indexes()}
    for name in layers:
        info = db.LayerInfo.from_string(name)
        a, b = layout_a.find_layer(info), layout_b.find_layer(info)
        a = db.Region(cell_a.shapes(a)) if a is not None else db.Region()
        b = db.Region(cell_b.shapes(b)) if b is not None else db.Region()
        if not (a ^ b).is_empty():
            return False
    return True


def import_cell(source, cell, target, mapped, mismatches):
    """Cell index in target for a cell of source; a cell of the same name is taken as it is."""
    if cell.cell_index() in mapped:
        return mapped[cell.cell_index()]
    existing = target.cell(cell.name)
    if existing is not None:
        if cell.child_cells() == 0 and not same_geometry(target, existing, source, cell):
            mismatches.append(cell.name)
        index = existing.cell_index()
    else:
        copy = target.create_cell(cell.name)
        fill(source, cell, target, copy, mapped, mismatches)
        index = copy.cell_index()
    mapped[cell.cell_index()] = index
    return index


def fill(source, cell, target, copy, mapped, mismatches):
    for layer in source.layer_indexes():
        copy.shapes(target.layer(source.get_info(layer))).insert(cell.shapes(layer))
    for instance in cell.each_inst():
        child = import_cell(source, source.cell(instance.cell_index), target, mapped, mismatches)
        array = instance.cell_inst.dup()
        array.cell_index = child
        copy.insert(array)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="final GDS of the top level")
    parser.add_argument("--cell", default="rcu_bank", help="name of the bank cell")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--bank", help="GDS of the bank, whose top cell replaces the bank cell's contents")
    group.add_argument("--empty-bank", action="store_true", help="leave the bank cell empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    tops = layout.top_cells()
    bank = layout.cell(args.cell)
    if len(tops) != 1 or bank is None:
        sys.exit(f"{args.top}: needs one top cell and a cell {args.cell}")
    top = tops[0]

    bank.prune_subcells()
    bank.clear()

    mismatches = []
    if args.bank:
        source = db.Layout()
        source.read(args.bank)
        if source.dbu != layout.dbu:
            sys.exit(f"{args.bank}: database unit {source.dbu} against {layout.dbu} of the top")
        source_top = source.top_cells()
        if len(source_top) != 1 or source_top[0].name != args.cell:
            sys.exit(f"{args.bank}: needs the one top cell {args.cell}")
        fill(source, source_top[0], layout, bank, {}, mismatches)

    # A leaf cell that the bank shares with the top by name must be the same drawing.
    if mismatches:
        sys.exit("cells of the same name but other geometry: " + " ".join(sorted(mismatches)))

    placed = sum(1 for instance in top.each_inst() if instance.cell_index == bank.cell_index())
    if len(layout.top_cells()) != 1 or placed == 0:
        sys.exit("the assembly must keep one top cell with the bank placed in it")
    layout.write(args.out)

    shapes = sum(bank.shapes(layer).size() for layer in layout.layer_indexes())
    print(f"{args.out}: top {top.name}, {placed} instances of {args.cell} "
          f"({bank.child_cells()} child cells, {shapes} shapes of its own), {sum(1 for _ in layout.each_cell())} cells")


if __name__ == "__main__":
    main()
