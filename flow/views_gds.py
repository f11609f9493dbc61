import sys

import klayout.db

path = sys.argv[1]
layout = klayout.db.Layout()
layout.read(path)
top = layout.cell("keila_dnp")
if top is None:
    sys.exit(f"readback: {path} has no cell keila_dnp")
box = top.dbbox()
print(f"readback: {path}: {layout.cells()} cells, top keila_dnp {box.width():.3f} x {box.height():.3f} um")
if box.empty() or layout.cells() < 2:
    sys.exit(f"readback: {path} holds an empty layout")
