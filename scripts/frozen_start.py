#!/usr/bin/env python3
"""Copy of a DEF for a frozen check of ports and pin order: header, die area, cells and pins, without nets and
without the cells of the masters named after the two files."""
import re
import sys

source, target, *dropped = sys.argv[1:]
kept = []
section = None
seen = set()
components = []
for line in open(source):
    words = line.split()
    word = words[0] if words else ""
    if word in ("COMPONENTS", "PINS"):
        section = word
        seen.add(word)
        if word == "COMPONENTS":
            continue
    if section == "COMPONENTS":
        if line.strip() == "END COMPONENTS":
            section = None
            continue
        if word == "-":
            components.append([line])
        elif components:
            components[-1].append(line)
        continue
    if section == "PINS" or word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
        kept.append(line)
    if section == "PINS" and line.strip() == "END PINS":
        section = None
if seen != {"COMPONENTS", "PINS"} or section is not None:
    sys.exit(f"frozen_start.py: no complete COMPONENTS and PINS sections in {source}")
cells = [block for block in components if block[0].split()[2] not in dropped]
removed = len(components) - len(cells)
if dropped and removed == 0:
    sys.exit(f"frozen_start.py: no cell of {', '.join(dropped)} in {source}")
pins_at = next(index for index, line in enumerate(kept) if line.startswith("PINS"))
kept[pins_at:pins_at] = [f"COMPONENTS {len(cells)} ;\n"] + [line for block in cells for line in block] + ["END COMPONENTS\n"]
kept.append("END DESIGN\n")
open(target, "w").write("".join(kept))
print(f"frozen_start.py: {len(cells)} cells ({removed} of {' '.join(dropped)} dropped) and the pins of {source}")
