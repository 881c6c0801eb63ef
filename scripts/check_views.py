#!/usr/bin/env python3
# Layout view check

import sys

import klayout.db


def main():
    if len(sys.argv) != 5:
        print("usage: check_views.py GDS TOP WIDTH_UM HEIGHT_UM", file=sys.stderr)
        return 2
    path, top_name, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])

    # Read the stream
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"{path}: top cells {', '.join(tops)}, {layout.cells()} cells")

    # Compare the top cell and its extent
    failed = False
    if tops == [top_name]:
        print(f"PASS gds_top: the only top cell is {top_name}")
    else:
        print(f"FAIL gds_top: top cells {tops}, expected only {top_name}")
        failed = True
    if top_name in tops:
        box = layout.cell(top_name).dbbox()
        spans = (abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
                 and abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3)
        verdict = "PASS" if spans else "FAIL"
        print(f"{verdict} gds_outline: {top_name} spans ({box.left:.3f}, {box.bottom:.3f}) to "
              f"({box.right:.3f}, {box.top:.3f}) um, the outline 0 to ({width:.3f}, {height:.3f}) um")
        failed = failed or not spans
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
