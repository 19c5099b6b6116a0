#!/usr/bin/env python3
"""Copy of an ECO's routed scratch DEF in which one touched net gains an M2 wire across its neighbours' pins."""

import re
import sys

source, touched_list, out = sys.argv[1:4]
text = open(source).read()
net = open(touched_list).read().split()[0]
block = re.search(rf"^    - {re.escape(net)} .*?\+ ROUTED (\S+) \( (\d+) (\d+) \)", text, re.M | re.S)
if not block:
    sys.exit(f"eco_route_fault: net {net} is not routed")
x, y = int(block.group(2)), int(block.group(3))
wire = f"+ ROUTED M2 ( {x - 5000} {y} ) ( {x + 5000} {y} )\n      NEW {block.group(1)} ( {x} {y} )"
text = text[:block.start(1) - len("+ ROUTED ")] + wire + text[block.end(1):]
open(out, "w").write(text)
print(f"eco_route_fault: 10 um of M2 added to {net} at ({x / 1000:.3f}, {y / 1000:.3f})")
