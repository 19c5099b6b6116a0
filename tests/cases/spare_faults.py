#!/usr/bin/env python3
"""Writes copies of a routed DEF with one spare-cell fault each, for the layout check's spare items."""

import argparse
import os
import re


def remove_component(text, name):
    pattern = re.compile(rf"^\s*- {re.escape(name)} \S+ .*?;\n", re.M | re.S)
    text, count = pattern.subn("", text, count=1)
    if count != 1:
        raise SystemExit(f"no component {name}")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", text, flags=re.M)
    return re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)


def move_component(text, name, dx):
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)", re.M | re.S)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {m.group(3)}", text, count=1)
    if count != 1:
        raise SystemExit(f"no placed component {name}")
    return text


def disconnect_pin(text, name, pin):
    connection = f" ( {name} {pin} )"
    if text.count(connection) != 1:
        raise SystemExit(f"no single connection {name} {pin}")
    return text.replace(connection, "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    faults = {
        "spare_missing.def": remove_component(text, "spare_way3_lower_and2"),
        "spare_moved.def": move_component(text, "spare_spine_north_1_flop_0", 12 * units),
        "spare_unconnected.def": disconnect_pin(text, "spare_way5_upper_nand2", "A"),
    }
    os.makedirs(args.out_dir, exist_ok=True)
    for name, faulty in faults.items():
        with open(os.path.join(args.out_dir, name), "w") as out:
            out.write(faulty)
        print(os.path.join(args.out_dir, name))


if __name__ == "__main__":
    main()
