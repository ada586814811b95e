"""Write a copy of the final netlist in which one scan flop's SCE pin is tied low, so that in shift it stores
its functional D input. The shift mode's hold exception on D pins is then false for that flop, and
make check-shift-capture-fault requires the proof (scripts/shift_capture_proof.tcl) to reject it by name."""
import re
import sys
from pathlib import Path

netlist, output = map(Path, sys.argv[1:3])
text = netlist.read_text()
# The first scan flop of the netlist, whatever its drive strength.
match = re.search(r"^\s*sg13g2_sdfrbpq_\d+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\);", text, re.M | re.S)
if match is None:
    sys.exit("no scan flop in the netlist")
block = match.group(0)
tied, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", block)
if count != 1:
    sys.exit(f"scan flop {match.group(1)} has {count} SCE connections")
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text[:match.start()] + tied + text[match.end():])
print(f"SCE tied low on {match.group(1).replace(chr(92), '')}")
