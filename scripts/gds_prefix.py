# Copy of a hardened block's GDS in which every cell that the block's own DEF made (its via and fill cells) is
# renamed with a prefix, so that merging the block into a parent's layout can't join them with the parent's
# cells of the same names. The top cell and the cells of the standard cell libraries keep their names.
# Run by KLayout: klayout -zz -rd in_file=GDS -rd out_file=GDS -rd top=NAME -rd prefix=TEXT -rd libraries="GDS ..."
#   -r scripts/gds_prefix.py
import sys

import pya


def main():
    kept = set()
    for library in libraries.split():  # noqa: F821 - set by klayout -rd
        cells = pya.Layout()
        cells.read(library)
        kept.update(cell.name for cell in cells.each_cell())
    if not kept:
        print("gds_prefix: no library cells read", file=sys.stderr)
        return 1

    layout = pya.Layout()
    layout.read(in_file)  # noqa: F821
    if not layout.has_cell(top):  # noqa: F821
        print(f"gds_prefix: {in_file} has no cell {top}", file=sys.stderr)  # noqa: F821
        return 1
    renamed = 0
    for cell in layout.each_cell():
        if cell.name == top or cell.name in kept:  # noqa: F821
            continue
        cell.name = prefix + cell.name  # noqa: F821
        renamed += 1
    names = [cell.name for cell in layout.each_cell()]
    if len(names) != len(set(names)):
        print("gds_prefix: the renamed cells clash", file=sys.stderr)
        return 1
    layout.write(out_file)  # noqa: F821
    print(f"gds_prefix: {renamed} cells renamed with the prefix {prefix}, {len(names) - renamed} kept")  # noqa: F821
    return 0


sys.exit(main())
