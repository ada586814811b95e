"""Fill trial for run r12: the share of each of Metal1 to Metal5, drawn and filler, in 800 x 800 um windows
stepped by 400 um over a GDS, lowest five windows a layer. It is a measurement for choosing fill patterns and
judges nothing; sign-off's drc judges the density rules.

Used on run r11's final.gds and on r11's final.odb streamed again by flow/gds.py with r12's patterns:
    $PYTHON_EXE runs/r12_fill_trial.py build/flow/final.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
dbu = layout.dbu
tile = int(round(400 / dbu))
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = db.Region(top.begin_shapes_rec(layout.layer(number, 0))) + db.Region(top.begin_shapes_rec(layout.layer(number, 22)))
    area = {}
    for ix in range(8):
        for iy in range(8):
            box = db.Region(db.Box(ix * tile, iy * tile, (ix + 1) * tile, (iy + 1) * tile))
            area[ix, iy] = (metal & box).merged().area() * dbu * dbu
    windows = sorted((100 * sum(area[ix + i, iy + j] for i in (0, 1) for j in (0, 1)) / 640000.0, ix * 400, iy * 400)
                     for ix in range(7) for iy in range(7))
    print(name, " ".join(f"{share:.2f}%@({x},{y})" for share, x, y in windows[:5]), flush=True)
