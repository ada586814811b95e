import csv
import shutil
import sys
from pathlib import Path

# Copy a sign-off run's currents, and give the largest Metal1 segment of VDD 50 mA, far above
# what any Metal1 wire of this design may carry at 1 mA per um of width.
source, target = Path(sys.argv[1]), Path(sys.argv[2])
(target / "ir").mkdir(parents=True)
shutil.copy(source / "report.json", target / "report.json")
for path in (source / "ir").glob("*.current.csv"):
    if path.name != "VDD.current.csv":
        (target / "ir" / path.name).symlink_to(path.resolve())

with open(source / "ir" / "VDD.current.csv", newline="") as stream:
    rows = list(csv.reader(stream))
wires = [row for row in rows[1:] if row[0] == row[3] == "Metal1"]
if not wires:
    sys.exit(f"{source}/ir/VDD.current.csv has no Metal1 segment")
max(wires, key=lambda row: float(row[6]))[6] = "0.05"
with open(target / "ir" / "VDD.current.csv", "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
