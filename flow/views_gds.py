import shutil
import sys

import klayout.db


def read_top(path):
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    return layout, tops


# COPY UNDER THE CELL NAME
# The merged layout keeps the RTL's top name. A level with a name of its own gets a copy with
# the top cell renamed, and every other cell stays as it is.
def copy(source, target, name):
    layout, tops = read_top(source)
    if len(tops) != 1:
        sys.exit(f"views: {source} has top cells {tops}, not one")
    if tops[0] == name:
        shutil.copyfile(source, target)
        return
    if layout.cell(name) is not None:
        sys.exit(f"views: {source} already holds a cell {name}")
    layout.rename_cell(layout.cell(tops[0]).cell_index(), name)
    layout.write(target)
    print(f"views: {target} holds {tops[0]} of {source} as {name}")


# READBACK
# The layout must have one top cell, of the level's name, and where an outline is given its
# bounding box must be the die.
def check(path, name, outline):
    layout, tops = read_top(path)
    if tops != [name]:
        sys.exit(f"readback: {path} has top cells {tops}, not {name}")
    box = layout.cell(name).dbbox()
    print(f"readback: {path}: {layout.cells()} cells, top {name} {box.width():.3f} x {box.height():.3f} um")
    if box.empty() or layout.cells() < 2:
        sys.exit(f"readback: {path} holds an empty layout")
    if outline:
        width, height = outline
        corners = [box.left, box.bottom, box.right, box.top]
        if any(abs(found - wanted) > 0.0005 for found, wanted in zip(corners, [0.0, 0.0, width, height])):
            sys.exit(f"readback: top {name} spans {box}, not the die 0 0 {width:.3f} {height:.3f}")


if sys.argv[1] == "copy":
    copy(*sys.argv[2:5])
elif sys.argv[1] == "check":
    check(sys.argv[2], sys.argv[3], [float(value) for value in sys.argv[4:6]])
else:
    sys.exit(f"views_gds: unknown step {sys.argv[1]}")
