#!/usr/bin/env python3
# deliberate test bug: swaps the scan inputs of the first two scan flip-flops in the routed
# deliberate test bug: netlist, so its chains no longer match the layout's and the scan shift
# deliberate test bug: simulation (scripts/scan_shift.py) must fail.
import re
import sys
from pathlib import Path

path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/lz4_append_engine_final.v")
text = path.read_text()
found = []
for match in re.finditer(r"\.SI\(([^()]*)\)", text):
    if not found or match.group(1) != found[0].group(1):
        found.append(match)
    if len(found) == 2:
        break
if len(found) != 2:
    sys.exit(f"{path}: fewer than two scan inputs on different nets")
first, second = found
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
path.write_text(text)
print(f"{path}: scan inputs {first.group(1).strip()} and {second.group(1).strip()} swapped")
