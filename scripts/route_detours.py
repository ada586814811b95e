"""Lists the signal nets whose routed wire is much longer than their pins' half perimeter.

Usage: openroad -no_init -exit -python scripts/route_detours.py DATABASE.odb

A net counts as detoured when its routed length is over 800 um and over twice its half perimeter plus
400 um. The pins' box shows where the net goes round a macro. This is a diagnostic, not a check: it
judges nothing and always exits 0 once the database has been read.
"""
import sys

import odb
from openroad import Tech

Tech()
database = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
if database is None:
    sys.exit(f"cannot read {sys.argv[1]}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

rows = []
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getWire() is None:
        continue
    points = [point[1:] for point in (iterm.getAvgXY() for iterm in net.getITerms()) if point[0]]
    if len(points) < 2:
        continue
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    half_perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    rows.append((net.getName(), net.getWire().getLength() / dbu, half_perimeter, len(points),
                 min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu))

detoured = [row for row in rows if row[1] > 800 and row[1] > 2 * row[2] + 400]
print(f"signal nets with wires and two or more pins: {len(rows)}")
print(f"detoured (routed over 800 um and over twice the half perimeter plus 400 um): {len(detoured)}")
print(f"wire length of the detoured nets: {sum(row[1] for row in detoured) / 1000:.1f} mm routed, "
      f"{sum(row[2] for row in detoured) / 1000:.1f} mm half perimeter")
for row in sorted(detoured, key=lambda row: row[2] - row[1])[:30]:
    print("detour %-45s routed %6.0f um, half perimeter %6.0f um, %3d pins, pins within (%5.0f, %5.0f) to (%5.0f, %5.0f) um" % row)
