import re
import sys

import klayout.db as db


def lef_outline(lef, macro):
    text = open(lef).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if block is None:
        return None
    origin = re.search(r"ORIGIN\s+(\S+)\s+(\S+)\s*;", block.group(1))
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", block.group(1))
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))


# Arguments: level, GDS, LEF. The GDS must hold one top cell named as the level, whose
# bounding box is the LEF outline to the database unit.
def main():
    level, gds, lef = sys.argv[1:4]
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"READBACK FAIL {level} gds: {gds} not read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        print(f"READBACK FAIL {level} gds: top cells {', '.join(tops) or 'none'}, expected {level}")
        return 1

    outline = lef_outline(lef, level)
    if outline is None:
        print(f"READBACK FAIL {level} gds: no macro {level} with a SIZE in {lef}")
        return 1
    box = layout.top_cell().dbbox()
    shown = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
    tolerance = layout.dbu / 2
    matches = all(abs(a - b) <= tolerance for a, b in
                  zip((box.left, box.bottom, box.right, box.top),
                      (outline.left, outline.bottom, outline.right, outline.top)))
    if not matches:
        print(f"READBACK FAIL {level} gds: bounding box {shown}, LEF outline "
              f"({outline.left:.3f}, {outline.bottom:.3f}) to ({outline.right:.3f}, {outline.top:.3f}) um")
        return 1
    print(f"READBACK PASS {level} gds: top cell {level} of {layout.cells()} cells, bounding box {shown} "
          f"as the LEF outline, database unit {layout.dbu} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
