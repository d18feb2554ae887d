#!/usr/bin/env python3
"""Break a copy of the hand-off abstract"""
import re
import sys

source, kind, target = sys.argv[1:4]
text = open(source).read()

# Move ing_valid from M4 to M5, a layer that the plan gives only to the north and south edges
if kind == "pin":
    broken = re.sub(r"(  PIN ing_valid\n(?:(?!  END ing_valid).*\n)*?\s*LAYER )M4( ;)", r"\1M5\2", text, count=1)

# Take the VSS straps off M9
elif kind == "supply":
    broken = re.sub(r"(  PIN VSS\n(?:(?!  END VSS).*\n)*?\s*LAYER )M9( ;)", r"\1M8\2", text, count=1)
# Open the first 20 periods of M7, where the block has wires
elif kind == "open":
    lines = text.split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("    LAYER M7"))
    broken = "\n".join(lines[:start + 1] + lines[start + 21:])
else:
    sys.exit(f"lef break: unknown kind {kind}")

if broken == text:
    sys.exit(f"lef break: the {kind} change found nothing to change in {source}")
open(target, "w").write(broken)
print(f"lef break: {target} is {source} with the {kind} change")
