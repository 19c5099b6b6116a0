#!/usr/bin/env python3
"""Copy of a DEF with only its header, die area and pins, for a frozen check of ports and pin order."""
import sys

source, target = sys.argv[1:3]
kept = []
in_pins = False
seen_pins = False
for line in open(source):
    word = line.split()[0] if line.split() else ""
    if word == "PINS":
        in_pins = True
        seen_pins = True
    if in_pins or word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
        kept.append(line)
    if in_pins and line.strip() == "END PINS":
        in_pins = False
if not seen_pins or in_pins:
    sys.exit(f"pins_def.py: no complete PINS section in {source}")
if not any(line.startswith("DIEAREA") for line in kept):
    sys.exit(f"pins_def.py: no DIEAREA in {source}")
kept.append("END DESIGN\n")
open(target, "w").write("".join(kept))
print(f"pins_def.py: {sum(1 for line in kept if line.lstrip().startswith('- '))} pins from {source}")
