"""XOR of two layouts of the assembly, layer by layer, judged against the banks' outlines.

Exits 1 when a difference lies outside every bank outline, and with --expect-same on any difference.
With --outside-on, the change is one of the top alone: it exits 1 when a difference lies inside a
bank outline or on a layer whose name the pattern does not match.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

ROTATED = {"E", "W", "FE", "FW"}
LISTED = 100


def def_header(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            if match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match.group(1))
            elif match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = [int(value) for value in match.groups()]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        sys.exit(f"{path}: no UNITS or rectangular DIEAREA")
    return units, db.DBox(*[value / units for value in die])


def def_components(path, master):
    """(name, x, y, orientation) of each component of the master, in DEF units."""
    found = []
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words += line.split()
            if not words or words[-1] != ";":
                continue
            if len(words) > 2 and words[2] == master:
                for at, word in enumerate(words):
                    if word == "+" and words[at + 1] in ("PLACED", "FIXED", "COVER"):
                        found.append((words[1], int(words[at + 3]), int(words[at + 4]), words[at + 6]))
                        break
            words = []
    return found


def lef_size(path, macro):
    size = origin = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                size = float(words[1]), float(words[3])
            elif inside and words[:1] == ["ORIGIN"]:
                origin = float(words[1]), float(words[2])
            elif inside and words[:2] == ["END", macro]:
                break
    if size is None:
        sys.exit(f"{path}: no SIZE for MACRO {macro}")
    if origin not in (None, (0.0, 0.0)):
        sys.exit(f"{path}: MACRO {macro} has ORIGIN {origin}, which the outline here does not allow for")
    return size


def layer_names(path):
    names = {}
    if not path:
        return names
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name, source = node.findtext("name", ""), node.findtext("source", "")
        if match := re.match(r"(\d+)/(\d+)", source):
            names[(int(match.group(1)), int(match.group(2)))] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name)
    return names


def texts(layout, cell, layer):
    if layer is None:
        return set()
    # a layer with no label in any cell needs no walk through the hierarchy
    if not any(next(iter(each.shapes(layer).each(db.Shapes.STexts)), None) for each in layout.each_cell()):
        return set()
    found = set()
    iterator = cell.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def xor_layer(layout_a, cell_a, layer_a, layout_b, cell_b, layer_b, store):
    """XOR of one layer over the whole hierarchy, flattened."""
    region_a = db.Region(cell_a.begin_shapes_rec(layer_a), store) if layer_a is not None else db.Region()
    region_b = db.Region(cell_b.begin_shapes_rec(layer_b), store) if layer_b is not None else db.Region()
    return (region_a ^ region_b).flatten().merged()


def box_text(box):
    return f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="GDS of the assembly before the change")
    parser.add_argument("after", help="GDS of the assembly after it")
    parser.add_argument("--top-def", required=True, help="top level's final DEF, for the banks' placement")
    parser.add_argument("--bank-lef", required=True, help="bank abstract, for its outline")
    parser.add_argument("--bank-def", help="bank's final DEF, whose die area must match the abstract")
    parser.add_argument("--macro", default="rcu_bank")
    parser.add_argument("--layers", help="KLayout layer properties (.lyp), for the layers' names")
    parser.add_argument("--report", required=True)
    parser.add_argument("--diff-gds", help="outlines and differences as a small GDS, for a picture")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect-same", action="store_true",
                        help="fail on any difference, also inside the bank outlines")
    parser.add_argument("--outside-on", metavar="REGEX",
                        help="differences must lie outside every bank outline, on layers whose name matches")
    args = parser.parse_args()

    # bank outlines in the top, in microns
    width, height = lef_size(args.bank_lef, args.macro)
    if args.bank_def:
        _, bank_die = def_header(args.bank_def)
        if (abs(bank_die.width() - width) > 1e-6 or abs(bank_die.height() - height) > 1e-6
                or bank_die.left != 0 or bank_die.bottom != 0):
            sys.exit(f"{args.bank_def}: die area {bank_die} differs from the abstract's {width} by {height}")
    units, die = def_header(args.top_def)
    outlines = []
    for name, x, y, orientation in def_components(args.top_def, args.macro):
        w, h = (height, width) if orientation in ROTATED else (width, height)
        outlines.append((name, orientation, db.DBox(x / units, y / units, x / units + w, y / units + h)))
    if not outlines:
        sys.exit(f"{args.top_def}: no component of {args.macro}")

    before, after = db.Layout(), db.Layout()
    before.read(args.before)
    after.read(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"database units differ: {before.dbu} and {after.dbu}")
    dbu = before.dbu
    tops = before.top_cells(), after.top_cells()
    if len(tops[0]) != 1 or len(tops[1]) != 1 or tops[0][0].name != tops[1][0].name:
        sys.exit(f"each layout needs the same one top cell: {[c.name for c in tops[0]]}, {[c.name for c in tops[1]]}")
    top_before, top_after = tops[0][0], tops[1][0]

    def owner(box):
        for name, _, outline in outlines:
            if box.inside(outline):
                return name
        return None

    # Hierarchical regions keep the cells that the two layouts share from being flattened.
    store = db.DeepShapeStore()
    store.threads = args.threads
    names = layer_names(args.layers)
    infos = {(i.layer, i.datatype) for layout in (before, after) for i in layout.layer_infos()}
    rows = []
    outside = []
    inside = []
    other_layers = []
    all_differences = db.Region()
    text_marks = db.Region()
    for key in sorted(infos):
        info = db.LayerInfo(*key)
        layer_before, layer_after = before.find_layer(info), after.find_layer(info)
        difference = xor_layer(before, top_before, layer_before, after, top_after, layer_after, store)
        changed_texts = texts(before, top_before, layer_before) ^ texts(after, top_after, layer_after)
        if difference.is_empty() and not changed_texts:
            continue
        all_differences += difference
        shapes = []
        for polygon in difference.each():
            box = polygon.bbox().to_dtype(dbu)
            shapes.append((owner(box), box))
        for string, x, y in sorted(changed_texts):
            box = db.DBox(x * dbu, y * dbu, x * dbu, y * dbu)
            shapes.append((owner(box), box))
            text_marks.insert(db.Box(x - 200, y - 200, x + 200, y + 200))
        outside += [(key, box) for name, box in shapes if name is None]
        inside += [(key, box) for name, box in shapes if name is not None]
        if args.outside_on and not re.fullmatch(args.outside_on, names.get(key, "")):
            other_layers.append(key)
        rows.append((key, difference.count(), len(changed_texts), shapes))

    with open(args.report, "w") as report:
        report.write(f"XOR of {args.before}\n    and {args.after}\n\n")
        report.write(f"Bank outlines ({args.macro} {width} x {height} um from {args.bank_lef}, placed by {args.top_def}):\n")
        for name, orientation, outline in outlines:
            report.write(f"  {name:10s} {orientation:3s} {box_text(outline)}\n")
        report.write(f"Top outline: {box_text(die)}\n\n")

        report.write("Layers with differences:\n")
        if not rows:
            report.write("  none\n")
        for key, count, text_count, shapes in rows:
            name = names.get(key, "")
            total = db.DBox()
            for _, box in shapes:
                total += box
            banks = sorted({owner_name or "outside" for owner_name, _ in shapes})
            report.write(f"  {key[0]}/{key[1]} {name}: {count} shapes, {text_count} labels, "
                         f"within {box_text(total)}, in {', '.join(banks)}\n")

        if args.outside_on:
            failed = bool(inside or other_layers)
            if inside:
                report.write(f"\nFAIL: {len(inside)} differences lie inside a bank outline:\n")
                for key, box in inside[:LISTED]:
                    report.write(f"  {key[0]}/{key[1]} {box_text(box)}\n")
            if other_layers:
                report.write(f"\nFAIL: layers other than {args.outside_on} differ: "
                             f"{', '.join(f'{k[0]}/{k[1]} {names.get(k, chr(63))}' for k in other_layers)}\n")
            if not failed:
                report.write(f"\nPASS: every difference lies outside the bank outlines, on {args.outside_on}.\n")
        elif outside:
            report.write(f"\nFAIL: {len(outside)} differences lie outside every bank outline:\n")
            for key, box in outside[:LISTED]:
                report.write(f"  {key[0]}/{key[1]} {box_text(box)}\n")
            if len(outside) > LISTED:
                report.write(f"  and {len(outside) - LISTED} more\n")
        elif rows and args.expect_same:
            report.write(f"\nFAIL: {len(rows)} layers differ where the layouts must be the same.\n")
        elif rows:
            report.write("\nPASS: every difference lies inside one of the bank outlines.\n")
        else:
            report.write("\nPASS: the layouts have the same geometry and labels.\n")

        if rows:
            report.write("\nDiffering shapes and labels by layer and bank, with their bounding box:\n")
        for key, _, _, shapes in rows:
            report.write(f"  {key[0]}/{key[1]} {names.get(key, '')}\n")
            for place in sorted({owner_name or "outside" for owner_name, _ in shapes}):
                boxes = [box for owner_name, box in shapes if (owner_name or "outside") == place]
                total = db.DBox()
                for box in boxes:
                    total += box
                report.write(f"    {place:10s} {len(boxes):7d}  {box_text(total)}\n")

    if args.diff_gds:
        picture = db.Layout()
        picture.dbu = dbu
        cell = picture.create_cell("xor")
        cell.shapes(picture.layer(0, 0)).insert(die)
        for _, _, outline in outlines:
            cell.shapes(picture.layer(1, 0)).insert(outline)
        cell.shapes(picture.layer(2, 0)).insert(all_differences.merged())
        cell.shapes(picture.layer(2, 0)).insert(text_marks)
        picture.write(args.diff_gds)

    print(f"{args.report}: {len(rows)} layers differ, {len(outside)} differences outside the bank outlines, "
          f"{len(inside)} inside")
    if args.outside_on:
        sys.exit(1 if inside or other_layers else 0)
    sys.exit(1 if outside or (rows and args.expect_same) else 0)


if __name__ == "__main__":
    main()
