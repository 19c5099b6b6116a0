#!/usr/bin/env python3
"""Picture of the spare clusters over the macros and cells of a routed DEF."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram7_128x64": (16.72, 21.6)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("image")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("fantail_l1d")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "cells", "macros", "spares"])}
    top.shapes(layers["die"]).insert(db.Box(*die))

    # Cells as dots, macros as boxes, spare cells enlarged to 2 um so that a cluster shows at this scale
    clusters = set()
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                          components, re.M | re.S):
        x, y = int(x), int(y)
        if master in MACRO_SIZES:
            width, height = (round(v * units) for v in MACRO_SIZES[master])
            top.shapes(layers["macros"]).insert(db.Box(x, y, x + width, y + height))
        elif name.startswith("spare_"):
            clusters.add(re.sub(r"_[a-z0-9]+(_[01])?$", "", name))
            top.shapes(layers["spares"]).insert(db.Box(x - units, y - units, x + units, y + units))
        elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
            top.shapes(layers["cells"]).insert(db.Box(x, y, x + units // 4, y + units // 4))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name, color, pattern in [("die", 0x000000, 1), ("cells", 0xb0b0b0, 0), ("macros", 0x4060a0, 1),
                                 ("spares", 0xe02020, 0)]:
        properties = lay.LayerProperties()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.image, 1600, 400)
    print(f"{args.image}: {len(clusters)} spare clusters")


if __name__ == "__main__":
    main()
