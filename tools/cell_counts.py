#!/usr/bin/env python3
"""Cell counts and SLVT share from gatesyn's flat cell usage report."""
import re
import sys

MACROS = ("fakeram_256x128", "fakeram7_128x64")

counts = {}
with open(sys.argv[1]) as report:
    for line in report:
        match = re.match(r"\s*(\d+)\s+[\d.]+\s+(\S+)\s*$", line)
        if match and match.group(2) != "cells":
            counts[match.group(2)] = int(match.group(1))
if not counts:
    sys.exit(f"{sys.argv[1]}: no cell lines found")


def total(select):
    return sum(number for cell, number in counts.items() if select(cell))


macros = total(lambda cell: cell in MACROS)
standard = total(lambda cell: cell not in MACROS)
buffers = total(lambda cell: re.match(r"(BUF|HB\d|TIE)", cell) is not None)
inverters = total(lambda cell: cell.startswith("INV"))
flops = total(lambda cell: cell.startswith(("DFF", "SDF")))
slvt = total(lambda cell: cell.endswith("_SL"))

print(f"all cells          {standard + macros}")
print(f"standard cells     {standard}")
print(f"logic cells        {standard - buffers}  (buffers and ties aside)")
print(f"flops              {flops}")
print(f"inverters          {inverters}")
print(f"buffers and ties   {buffers}")
print(f"macros             {macros}")
print(f"SLVT share         {100.0 * slvt / standard:.1f}%")
