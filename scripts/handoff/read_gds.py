#!/usr/bin/env python3
# ============================================================================
# read_gds.py  Read a hand-off GDS back with KLayout
# ============================================================================

import os
import sys


def main():
    path, level, macros = sys.argv[1], sys.argv[2], sys.argv[3:]
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"READBACK FAIL gds {path}: missing or empty")
    try:
        import klayout.db
        layout = klayout.db.Layout()
        layout.read(path)
    except Exception as error:
        sys.exit(f"READBACK FAIL gds {path}: {str(error).splitlines()[0]}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        sys.exit(f"READBACK FAIL gds {path}: top cells {tops}, expected {level}")
    box = layout.top_cell().dbbox()
    if box.empty() or box.width() == 0 or box.height() == 0:
        sys.exit(f"READBACK FAIL gds {path}: {level} is empty")

    # Hardened macros must come with their layout, not as empty references
    for macro in macros:
        cell = layout.cell(macro)
        if cell is None or cell.dbbox().empty() or cell.child_instances() == 0:
            sys.exit(f"READBACK FAIL gds {path}: macro {macro} missing or without layout")

    print(f"READBACK PASS gds {path}: top cell {level}, {box.width():.3f} x {box.height():.3f} um, "
          f"{layout.cells()} cells, {len(list(layout.layer_indexes()))} layers")


if __name__ == "__main__":
    main()
