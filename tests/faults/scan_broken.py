import re
import sys
from pathlib import Path

netlist, chains, output = map(Path, sys.argv[1:4])
CHAIN = 1

elements = []
for line in chains.read_text().splitlines()[1:]:
    chain, position, instance, master = line.split("\t")
    if int(chain) == CHAIN:
        elements.append((int(position), instance.replace("\\", ""), master))
elements.sort()

# Pick two neighbouring flops halfway along the chain.
start = len(elements) // 2
skipped = next(index for index in range(start, len(elements) - 1)
               if not elements[index][2].startswith("sg13g2_dl") and not elements[index + 1][2].startswith("sg13g2_dl"))
skipped_name = elements[skipped][1]
next_name = elements[skipped + 1][1]

text = netlist.read_text()
blocks = {}
for match in re.finditer(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?\);", text, re.M | re.S):
    name = match.group(1).replace("\\", "")
    if name in (skipped_name, next_name):
        blocks[name] = match

# Feed the next flop from the skipped flop's own scan input, so that chain 1 is one flop short.
source = re.search(r"\.SCD\(([^()]*)\)", blocks[skipped_name].group(0)).group(1)
target = blocks[next_name]
rewired = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({source})", target.group(0))
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text(text[:target.start()] + rewired + text[target.end():])
print(f"chain {CHAIN} skips position {elements[skipped][0]}, {skipped_name}")
