#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""
import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{source}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port} in the module header")
kept = ",\n    ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
if len(declaration.findall(text)) != 1:
    sys.exit(f"{source}: expected one output declaration of {port}")
wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
if wire.search(text):
    text = declaration.sub("", text, count=1)
else:
    text = declaration.sub(lambda match: match.group(1) + "wire" + match.group(2).replace("wire", "", 1) + port + ";",
                           text, count=1)

open(target, "w").write(text)
