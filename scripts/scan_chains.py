#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$")


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no end in {path}")
    body = text[start.end():end]

    # loads[net] = [(instance, pin)], drivers by instance and output pin
    instances = {}
    loads = defaultdict(list)
    aliases = defaultdict(list)
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|reg)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = match.group(1), match.group(2)
            aliases[source].append(target)
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = dict(CONNECTION.findall(pins))
        if not connections and pins.strip():
            fail(f"unparsed connections of {name}")
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
    return instances, loads, aliases


def next_stage(net, instances, loads, aliases, scan_out):
    """Follow buffers, inverters and assigns from a net to the next SI pin or the scan output."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append(("port", None, inversions))
        for target in aliases.get(current, []):
            frontier.append((target, inversions))
        for name, pin in loads.get(current, []):
            cell, connections = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(cell) and pin == "A" and "Y" in connections:
                frontier.append((connections["Y"], inversions))
            elif INVERTER.match(cell) and pin == "A" and "Y" in connections:
                frontier.append((connections["Y"], inversions + 1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fantail_l1d")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    instances, loads, aliases = read_netlist(arguments.netlist, arguments.top)
    flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    if not flops:
        fail("the netlist has no scan flops")

    on_chain = set()
    for chain in range(arguments.chains):
        net = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        while True:
            found = next_stage(net, instances, loads, aliases, scan_out)
            if len(found) != 1:
                places = ", ".join(str(item[1]) for item in found) or "nothing"
                fail(f"chain {chain} after {length} flops: net {net} reaches {places}")
            kind, name, extra = found[0]
            inversions += extra
            if kind == "port":
                break
            if name in on_chain:
                fail(f"chain {chain}: {name} is on a chain already")
            on_chain.add(name)
            length += 1
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                fail(f"chain {chain}: {name} has no QN net")
        if length == 0:
            fail(f"chain {chain} holds no flop")
        print(f"chain {chain} length {length} inversions {inversions}")

    missing = flops - on_chain
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    print(f"flops {len(flops)} on {arguments.chains} chains")


if __name__ == "__main__":
    main()
