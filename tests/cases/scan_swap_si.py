# Broken scan chain for the scan shift check

import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: scan_swap_si.py NETLIST CHAINS CHAIN OUTPUT")
netlist, chains, chain, output = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

# Find the chain's flops
flops = []
inside = False
for line in Path(chains).read_text().splitlines():
    if line.startswith("chain "):
        inside = int(line.split()[1]) == chain
    elif inside and line.startswith("  "):
        flops.append(line.strip().replace("\\", ""))
if len(flops) < 8:
    sys.exit(f"scan_swap_si: chain {chain} has {len(flops)} flops, too few to break")

# Swap the SI nets of two flops of the chain, which cuts it short
# The flop at a sixth of the chain then takes the bit of the flop before the middle one, so the chain loses a third.
text = Path(netlist).read_text()
first = flops[len(flops) // 6]
second = flops[len(flops) // 2]
patterns = []
for name in (first, second):
    pattern = re.compile(r"(\\" + re.escape(name) + r"\s+\([^;]*?\.SI\()([^)]*)(\))")
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan_swap_si: no SI connection of {name} in {netlist}")
    patterns.append((pattern, match.group(2)))
text = patterns[0][0].sub(lambda match: match.group(1) + patterns[1][1] + match.group(3), text, count=1)
text = patterns[1][0].sub(lambda match: match.group(1) + patterns[0][1] + match.group(3), text, count=1)
Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text(text)
print(f"scan_swap_si: chain {chain}: SI of {first} ({patterns[0][1]}) and of {second} ({patterns[1][1]}) swapped in {output}")
