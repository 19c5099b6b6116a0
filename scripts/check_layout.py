#!/usr/bin/env python3
"""Holds a placed fantail_l1d to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram7_128x64.lef",
]

# Targets
UTILIZATION_RANGE = (40.0, 50.0)
UTILIZATION_TOLERANCE = 1.0
SLVT_SHARE_MAX = 35.0
WAY_CHANNEL_UM = (5.5, 7.0)
TAG_CHANNEL_UM = (4.5, 6.0)
BAND_UM = (4.0, 10.0)
CHAIN_COUNT = 8

# Spare clusters: the cells of each, and where they stand (the specification, section Spare cells)
SPARE_CELLS = {
    "tie": "TIELOx1", "flop_0": "SDFHx1", "flop_1": "SDFHx1", "inv_0": "INVx1", "inv_1": "INVx1",
    "nand2": "NAND2xp5", "nor2": "NOR2xp33", "and2": "AND2x2", "or2": "OR2x2", "ao21": "AO21x1",
    "oai21": "OAI21xp5", "ao22": "AO22x1", "mux2": "AO22x1", "buf": "BUFx4",
}
# Repair may size a spare flop up for its scan link
SPARE_MASTER = {"SDFHx1": r"SDFHx[1-4]"}
SPARE_PLAN = {"channel": 16, "band": 16, "spine": 12, "maint": 1}
SPARE_PLACE_UM = 4.0
SPARE_MAINT_PLACE_UM = 12.0
SPARE_SPREAD_UM = 6.0
SPARE_REACH_UM = 22.0
ROUTING_LAYERS = ("M2", "M7")


# Taps, fillers and decaps count neither as logic nor towards the SLVT share.
def is_logic_cell(lef_class):
    return lef_class.startswith("CORE") and "WELLTAP" not in lef_class and "SPACER" not in lef_class


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Size, class and pin directions of every master."""
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        name = None
        pin = None
        definitions = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "class": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"LEF master {name} has no SIZE")
    return masters


def read_config(path):
    """Variables of the flow settings, as make would see the plain assignments."""
    if not os.path.exists(path):
        raise CheckError(f"missing settings {path}")
    text = open(path).read().replace("\\\n", " ")
    variables = {}
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if match:
            name, operator, value = match.groups()
            value = value.split("#")[0].strip()
            if operator == "+=" and name in variables:
                variables[name] += " " + value
            elif operator != "?=" or name not in variables:
                variables[name] = value
    return variables


def def_statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(rf"^\s*{section}\s+(\d+)\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    count = int(match.group(1))
    statements = [s.split() for s in match.group(2).split(";") if s.strip()]
    for words in statements:
        if words[0] != "-":
            raise CheckError(f"unparsed {section} statement: {' '.join(words)[:80]}")
    if len(statements) != count:
        raise CheckError(f"{section} declares {count} entries and holds {len(statements)}")
    return statements


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    text = open(path).read()
    design = {}
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or no rectangular DIEAREA")
    dbu = float(units.group(1))
    design["die"] = [int(v) / dbu for v in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count, step = int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(8))
        design["rows"].append((x / dbu, y / dbu, (x + count * step) / dbu))
    if not design["rows"]:
        raise CheckError("DEF has no ROW")

    components = {}
    for words in def_statements(text, "COMPONENTS"):
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(words))
        if not placed:
            raise CheckError(f"component {name} is not placed")
        components[name] = {
            "master": master,
            "status": placed.group(1),
            "x": int(placed.group(2)) / dbu,
            "y": int(placed.group(3)) / dbu,
            "orient": placed.group(4),
        }
    design["components"] = components

    pins = {}
    for words in def_statements(text, "PINS"):
        statement = " ".join(words)
        name = unescape(words[1])
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if not placed or not layer or not direction:
            raise CheckError(f"pin {name} has no placement, layer or direction")
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {"x": int(placed.group(1)) / dbu, "y": int(placed.group(2)) / dbu,
                      "layer": layer.group(1), "direction": direction.group(1),
                      "use": use.group(1) if use else "SIGNAL"}
    design["pins"] = pins

    nets = {}
    for words in def_statements(text, "NETS"):
        statement = " ".join(words)
        name = unescape(words[1])
        connections = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", statement.split(" + ")[0])
        nets[name] = [(unescape(instance), pin) for instance, pin in connections]
    design["nets"] = nets

    blockages = []
    section = re.search(r"^\s*BLOCKAGES\s+\d+\s*;(.*?)^\s*END\s+BLOCKAGES", text, re.S | re.M)
    if section:
        for statement in section.group(1).split(";"):
            if "PLACEMENT" not in statement:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            partial = re.search(r"\+\s+PARTIAL\s+(\S+)", statement)
            if not rect:
                raise CheckError(f"unparsed blockage: {statement.strip()[:80]}")
            blockages.append(([int(v) / dbu for v in rect.groups()], float(partial.group(1)) if partial else 100.0))
    design["blockages"] = blockages
    return design


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def macro_name(name, pattern):
    return re.match(pattern, name.replace("/", "."))


def check_macros(report, design, masters, core):
    components = design["components"]
    data = {}
    tags = {}
    for name, component in components.items():
        match = macro_name(name, r"^u_way_(\d)\.u_sram_(even|odd)\.")
        if match and component["master"] == "fakeram_256x128":
            data[(int(match.group(1)), match.group(2))] = component
        match = macro_name(name, r"^u_tag_array\.u_tag_(\d)\.")
        if match and component["master"] == "fakeram7_128x64":
            tags[int(match.group(1))] = component
    report.item(len(data) == 16 and len(tags) == 8, "macros/count", f"{len(data)} data SRAMs, {len(tags)} tag SRAMs")
    if len(data) != 16 or len(tags) != 8:
        return

    data_width, data_height = masters["fakeram_256x128"]["size"]
    tag_width, tag_height = masters["fakeram7_128x64"]["size"]
    core_x0, core_y0, core_x1, core_y1 = core
    problems = []

    # One row with bands above and below
    row_y = {round(c["y"], 3) for c in data.values()}
    if len(row_y) != 1:
        problems.append(f"data SRAMs stand at {len(row_y)} heights")
    y = min(row_y)
    below, above = y - core_y0, core_y1 - (y + data_height)
    if not (BAND_UM[0] <= below <= BAND_UM[1] and BAND_UM[0] <= above <= BAND_UM[1]):
        problems.append(f"bands of {below:.2f} and {above:.2f} um")
    if below < above:
        problems.append(f"south band {below:.2f} um narrower than the north band {above:.2f} um")

    # Facing pairs
    channels = []
    for way in range(8):
        even, odd = data[(way, "even")], data[(way, "odd")]
        if even["orient"] != "FN" or odd["orient"] != "N":
            problems.append(f"way {way} orientations {even['orient']} and {odd['orient']}, expected FN (MY) and N (R0)")
        channel = odd["x"] - (even["x"] + data_width)
        channels.append(channel)
        if not WAY_CHANNEL_UM[0] <= channel <= WAY_CHANNEL_UM[1]:
            problems.append(f"way {way} channel {channel:.3f} um")
    west_edge = max(data[(way, "odd")]["x"] + data_width for way in range(4))
    east_edge = min(data[(way, "even")]["x"] for way in range(4, 8))
    order = [data[(way, "even")]["x"] for way in range(8)]
    if order != sorted(order):
        problems.append("ways are not in order 0 to 7 from west to east")

    # Tag block in the spine
    columns = sorted({round(t["x"], 3) for t in tags.values()})
    tag_channels = []
    if len(columns) != 4:
        problems.append(f"tag SRAMs in {len(columns)} columns")
    else:
        for index, x in enumerate(columns):
            column = [t for t in tags.values() if round(t["x"], 3) == x]
            expected = "FN" if index % 2 == 0 else "N"
            if len(column) != 2 or any(t["orient"] != expected for t in column):
                problems.append(f"tag column {index} is not two SRAMs in {expected}")
        for index in (0, 2):
            tag_channels.append(columns[index + 1] - (columns[index] + tag_width))
        if not all(TAG_CHANNEL_UM[0] <= c <= TAG_CHANNEL_UM[1] for c in tag_channels):
            problems.append(f"tag channels {tag_channels}")
        if columns[0] < west_edge or columns[3] + tag_width > east_edge:
            problems.append("tag block is not between ways 3 and 4")

    # Grids
    for name, component in components.items():
        if component["master"] not in ("fakeram_256x128", "fakeram7_128x64"):
            continue
        x_sites = (component["x"] - core_x0) / 0.054
        y_steps = component["y"] / 2.16
        if abs(x_sites - round(x_sites)) > 1e-6 or abs(y_steps - round(y_steps)) > 1e-6:
            problems.append(f"{name} off the site grid or the 2.16 um grid")
        if component["status"] not in ("FIXED", "FIRM"):
            problems.append(f"{name} is {component['status']}")
        width, height = masters[component["master"]]["size"]
        if component["x"] < core_x0 or component["y"] < core_y0 or \
           component["x"] + width > core_x1 + 1e-6 or component["y"] + height > core_y1 + 1e-6:
            problems.append(f"{name} leaves the core")

    report.item(not problems, "macros/row",
                "; ".join(problems) if problems else
                f"row at y {y:.2f} with bands {below:.2f} and {above:.2f} um, way channels "
                f"{min(channels):.3f} to {max(channels):.3f} um, tag channels "
                + ", ".join(f"{c:.3f}" for c in tag_channels) + " um")
    return [(d["x"], d["y"], masters[d["master"]]["size"]) for d in list(data.values()) + list(tags.values())]


def check_keepouts(report, design, macros, halo_x, halo_y):
    problems = []
    for row_x0, row_y, row_x1 in design["rows"]:
        for x, y, (width, height) in macros:
            if row_x0 < x + width + halo_x - 1e-6 and row_x1 > x - halo_x + 1e-6 and \
               row_y < y + height + halo_y - 1e-6 and row_y + 0.27 > y - halo_y + 1e-6:
                problems.append(f"row at {row_x0:.3f} {row_y:.3f} within the halo of a macro")
                break
    report.item(not problems, "keepouts/halo",
                problems[0] if problems else f"no row within {halo_x} um (x) or {halo_y} um (y) of a macro")

    # Rows open in every channel between facing SRAMs, for the logic of that way or tag pair
    channels = channel_boxes(macros)
    open_channels = 0
    for x0, y0, x1, y1 in channels:
        rows = [row for row in design["rows"] if row[0] >= x0 and row[2] <= x1 and y0 <= row[1] < y1]
        full = [rect for rect, density in design["blockages"] if rect[0] < x1 and rect[2] > x0
                and rect[1] < y1 and rect[3] > y0 and density >= 100]
        if len(rows) >= 0.9 * (y1 - y0) / 0.27 and not full:
            open_channels += 1
    report.item(len(channels) == 12 and open_channels == 12, "keepouts/channels",
                f"{open_channels} of {len(channels)} SRAM channels hold rows for cells (8 data, 4 tag)")


def channel_boxes(macros):
    """Gaps of 4 to 8 um between SRAMs that stand side by side."""
    boxes = []
    for x, y, (width, height) in macros:
        for other_x, other_y, _ in macros:
            gap = other_x - (x + width)
            if other_y == y and 4.0 < gap < 8.0:
                boxes.append((x + width, y, other_x, y + height))
    return boxes


def report_regions(design, masters, core, macros):
    """Cell density in the parts of the floorplan, as the placer left them."""
    core_x0, core_y0, core_x1, core_y1 = core
    data = sorted((x, y, w, h) for x, y, (w, h) in macros if h > 50)
    tags = sorted((x, y, w, h) for x, y, (w, h) in macros if h < 50)
    row_y0, row_y1 = data[0][1], data[0][1] + data[0][3]
    spine_x0 = max(x + w for x, y, w, h in data if x < tags[0][0])
    spine_x1 = min(x for x, y, w, h in data if x > tags[-1][0])
    tag_y0, tag_y1 = min(y for x, y, w, h in tags), max(y + h for x, y, w, h in tags)
    regions = {
        "band south": [(core_x0, core_y0, core_x1, row_y0)],
        "band north": [(core_x0, row_y1, core_x1, core_y1)],
        "spine south": [(spine_x0, row_y0, spine_x1, tag_y0)],
        "spine north": [(spine_x0, tag_y1, spine_x1, row_y1)],
        "spine beside tags": [(spine_x0, tag_y0, tags[0][0], tag_y1), (tags[-1][0] + tags[-1][2], tag_y0, spine_x1, tag_y1)],
        "way channels": [box for box in channel_boxes(macros) if box[3] - box[1] > 50],
        "tag channels": [box for box in channel_boxes(macros) if box[3] - box[1] < 50],
    }
    cells = [(c["x"], c["y"], masters[c["master"]]["size"]) for c in design["components"].values()
             if is_logic_cell(masters[c["master"]]["class"])]
    for name, boxes in regions.items():
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        used = 0.0
        for x, y, (w, h) in cells:
            centre_x, centre_y = x + w / 2, y + h / 2
            if any(x0 <= centre_x < x1 and y0 <= centre_y < y1 for x0, y0, x1, y1 in boxes):
                used += w * h
        print(f"  density {name}: {100.0 * used / area:.0f}% of {area:.0f} um2")


def check_pins(report, design):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    wrong = []
    sides = Counter()
    supplies = Counter()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[(name, pin["layer"])] += 1
            continue
        distances = {"north": die_y1 - pin["y"], "south": pin["y"] - die_y0,
                     "east": die_x1 - pin["x"], "west": pin["x"] - die_x0}
        side = min(distances, key=distances.get)
        expected = "north" if name.startswith("lsu_") else "south" if name.startswith("l2_") else "east"
        sides[side] += 1
        if side != expected or distances[side] > 1.0:
            wrong.append(f"{name} on the {side} edge")
    report.item(not wrong, "pins/sides",
                ", ".join(wrong[:5]) if wrong else ", ".join(f"{count} {side}" for side, count in sides.items()))
    layers = {layer for _, layer in supplies}
    names = {name for name, _ in supplies}
    report.item(names == {"VDD", "VSS"} and layers == {"M7"}, "pins/supply",
                f"{sum(supplies.values())} supply pins of {sorted(names)} on {sorted(layers)}")


def driver_of(design, masters, net_name):
    for instance, pin in design["nets"].get(net_name, []):
        if instance == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return ("PIN", pin)
            continue
        master = masters[design["components"][instance]["master"]]
        if master["pins"].get(pin) == "OUTPUT":
            return (instance, pin)
    return None


def pin_nets(design):
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    return net_of


def clock_port(design, masters, net_of, instance):
    """Port behind a flop's clock pin, through buffers, inverters and clock gates."""
    components = design["components"]
    seen = set()
    while instance != "PIN":
        pin = "CLK" if "CLK" in masters[components[instance]["master"]]["pins"] else "A"
        net = net_of.get((instance, pin))
        if net is None or net in seen:
            return None
        seen.add(net)
        driver = driver_of(design, masters, net)
        if driver is None:
            return None
        instance, port = driver
    return port


def check_scan(report, design, masters):
    components = design["components"]
    net_of = pin_nets(design)

    flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    plain = [name for name, c in components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    report.item(not plain and flops, "scan/flops",
                f"{len(plain)} flops without scan, e.g. {plain[:3]}" if plain else f"{len(flops)} scan flops")

    # Scan inputs and scan output ports reached from a net, through the buffers and inverters that repair
    # puts on long chain links. Repair also uses the kit's clock inverters and buffers as plain drivers.
    def reached(net, seen=None):
        seen = seen if seen is not None else set()
        flops_reached, ports = [], []
        if net in seen:
            return flops_reached, ports
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    ports.append(pin)
                continue
            master = components[instance]["master"]
            if pin == "SI":
                flops_reached.append(instance)
            elif pin == "A" and re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master):
                more_flops, more_ports = reached(net_of.get((instance, "Y")), seen)
                flops_reached += more_flops
                ports += more_ports
        return flops_reached, ports

    chained = set()
    problems = []
    domains = []
    for chain in range(CHAIN_COUNT):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        order = []
        while net is not None:
            following, outputs = reached(net)
            if outputs and not following:
                if outputs != [f"scan_out[{chain}]"]:
                    problems.append(f"chain {chain} ends at {outputs}")
                break
            if len(following) != 1:
                problems.append(f"chain {chain} splits or stops after {len(order)} flops")
                break
            flop = following[0]
            if flop in chained or flop not in flops:
                problems.append(f"chain {chain} meets {flop} twice or a non-scan cell")
                break
            chained.add(flop)
            order.append(flop)
            net = net_of.get((flop, "QN"))
        else:
            problems.append(f"chain {chain} has no end")
        if order and "first_stage" in order[-1]:
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        clocks = Counter(clock_port(design, masters, net_of, flop) for flop in order)
        domains.append(clocks)
        print(f"  chain {chain}: {len(order)} flops, clocks {dict(clocks)}")
    if flops - chained:
        problems.append(f"{len(flops - chained)} scan flops on no chain")
    mixed = [chain for chain, clocks in enumerate(domains) if len(clocks) != 1 or None in clocks]
    if mixed:
        problems.append(f"chains {mixed} mix clocks or have flops with no clock port")
    maintenance = [chain for chain, clocks in enumerate(domains) if "clk_mnt" in clocks]
    if len(maintenance) != 1:
        problems.append(f"clk_mnt flops on chains {maintenance}, expected one chain of its own")
    report.item(not problems, "scan/chains",
                "; ".join(problems[:4]) if problems else
                f"{CHAIN_COUNT} chains, clk_mnt alone on chain {maintenance[0]}, every scan flop on one chain")


def spare_targets(design, masters, core, net_of):
    """Place and region of every spare cluster, derived from the macros as the flow derives them."""
    components = design["components"]
    data = sorted((c["x"], c["y"], *masters[c["master"]]["size"]) for c in components.values()
                  if c["master"] == "fakeram_256x128")
    tags = sorted((c["x"], c["y"], *masters[c["master"]]["size"]) for c in components.values()
                  if c["master"] == "fakeram7_128x64")
    if len(data) != 16 or len(tags) != 8:
        raise CheckError("spare places need 16 data and 8 tag SRAMs")
    core_y0, core_y1 = core[1], core[3]
    row_y0 = min(y for x, y, w, h in data)
    row_y1 = max(y + h for x, y, w, h in data)
    tag_x0, tag_y0 = min(x for x, y, w, h in tags), min(y for x, y, w, h in tags)
    tag_x1, tag_y1 = max(x + w for x, y, w, h in tags), max(y + h for x, y, w, h in tags)

    targets = {}
    for way in range(8):
        west, east = data[2 * way], data[2 * way + 1]
        x = (west[0] + west[2] + east[0]) / 2
        targets[f"way{way}_lower"] = (x, row_y0 + (row_y1 - row_y0) / 4, "channel")
        targets[f"way{way}_upper"] = (x, row_y0 + 3 * (row_y1 - row_y0) / 4, "channel")
        targets[f"way{way}_south"] = (x, (core_y0 + row_y0) / 2, "band")
        targets[f"way{way}_north"] = (x, (row_y1 + core_y1) / 2, "band")
    spine_x0 = data[7][0] + data[7][2]
    spine_x1 = data[8][0]
    for column in range(4):
        x = spine_x0 + (spine_x1 - spine_x0) * (2 * column + 1) / 8
        targets[f"spine_north_{column}"] = (x, (tag_y1 + core_y1) / 2, "spine")
        targets[f"spine_south_{column}"] = (x, (core_y0 + tag_y0) / 2, "spine")
    tag_y = (tag_y0 + tag_y1) / 2
    targets["spine_west"] = ((spine_x0 + tag_x0) / 2, tag_y, "spine")
    targets["spine_east"] = ((tag_x1 + spine_x1) / 2, tag_y, "spine")
    targets["spine_tag_west"] = ((tags[1][0] + tags[1][2] + tags[2][0]) / 2, tag_y, "spine")
    targets["spine_tag_east"] = ((tags[5][0] + tags[5][2] + tags[6][0]) / 2, tag_y, "spine")

    maint = [(c["x"] + masters[c["master"]]["size"][0] / 2, c["y"] + masters[c["master"]]["size"][1] / 2)
             for name, c in components.items() if name.startswith("u_maint") and c["master"].startswith("SDF")
             and clock_port(design, masters, net_of, name) == "clk"]
    if not maint:
        raise CheckError("no u_maint flop on clk, which places the maintenance spares")
    targets["maint"] = (sum(x for x, y in maint) / len(maint), sum(y for x, y in maint) / len(maint), "maint")
    return targets


def check_spares(report, design, masters, core, reach, expected_used=None):
    components = design["components"]
    net_of = pin_nets(design)
    targets = spare_targets(design, masters, core, net_of)

    # Clusters by name
    found = defaultdict(dict)
    for name, component in components.items():
        match = re.match(r"^spare_(.+)_(tie|flop_[01]|inv_[01]|nand2|nor2|and2|or2|ao21|oai21|ao22|mux2|buf)$", name)
        if match:
            found[match.group(1)][match.group(2)] = name
        elif name.startswith("spare_"):
            found[name]["unknown"] = name
    problems = [f"cluster {cluster} not in the plan" for cluster in sorted(set(found) - set(targets))]
    problems += [f"cluster {cluster} missing" for cluster in sorted(set(targets) - set(found))]
    for cluster in sorted(set(found) & set(targets)):
        for role, master in SPARE_CELLS.items():
            name = found[cluster].get(role)
            if name is None:
                problems.append(f"spare_{cluster}_{role} missing")
            elif not re.match(SPARE_MASTER.get(master, re.escape(master)) + "_ASAP7_75t_L$", components[name]["master"]):
                problems.append(f"{name} is a {components[name]['master']}")
    regions = Counter(targets[cluster][2] for cluster in found if cluster in targets)
    if dict(regions) != SPARE_PLAN:
        problems.append(f"clusters by region {dict(regions)} against the plan {SPARE_PLAN}")
    cells = [name for roles in found.values() for name in roles.values()]
    area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
               for name in cells)
    report.item(not problems, "spares/clusters",
                "; ".join(problems[:4]) if problems else
                f"{len(found)} clusters ({', '.join(f'{count} {region}' for region, count in regions.items())}), "
                f"{len(cells)} cells, {area:.1f} um2")

    # Places
    problems = []
    centres = []
    for cluster, roles in sorted(found.items()):
        if cluster not in targets:
            continue
        boxes = [(components[name]["x"], components[name]["y"],
                  components[name]["x"] + masters[components[name]["master"]]["size"][0],
                  components[name]["y"] + masters[components[name]["master"]]["size"][1]) for name in roles.values()]
        x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
        x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        centres.append(centre)
        target_x, target_y, region = targets[cluster]
        distance = ((centre[0] - target_x) ** 2 + (centre[1] - target_y) ** 2) ** 0.5
        limit = SPARE_MAINT_PLACE_UM if region == "maint" else SPARE_PLACE_UM
        if distance > limit:
            problems.append(f"cluster {cluster} at ({centre[0]:.1f}, {centre[1]:.1f}), {distance:.1f} um from its "
                            f"place ({target_x:.1f}, {target_y:.1f})")
        if max(x1 - x0, y1 - y0) > SPARE_SPREAD_UM:
            problems.append(f"cluster {cluster} spread over {x1 - x0:.1f} x {y1 - y0:.1f} um")
    report.item(not problems, "spares/places",
                "; ".join(problems[:4]) if problems else
                f"every cluster within {SPARE_PLACE_UM:.0f} um of its place ({SPARE_MAINT_PLACE_UM:.0f} um beside "
                f"the maintenance registers) and {SPARE_SPREAD_UM:.0f} um across")

    # Connections
    # An unused spare has every input on its cluster's tie net and its output open. A used one has no input
    # left on the tie net and its output loaded. Spare flops are clocked by clk and sit on a scan chain either way.
    problems = []
    used = []
    for cluster, roles in sorted(found.items()):
        tie = roles.get("tie")
        tie_net = net_of.get((tie, "L")) if tie else None
        if tie_net is None or driver_of(design, masters, tie_net) != (tie, "L"):
            problems.append(f"cluster {cluster} has no tie net")
            continue
        for role, name in roles.items():
            if role in ("tie", "unknown"):
                continue
            pins = masters[components[name]["master"]]["pins"]
            flop = role.startswith("flop")
            logic_inputs = [pin for pin, direction in pins.items() if direction == "INPUT"
                            and pin not in ("SI", "SE", "CLK")]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            tied = [pin for pin in logic_inputs if net_of.get((name, pin)) == tie_net]
            loaded = [pin for pin in outputs if net_of.get((name, pin)) is not None
                      and len(design["nets"][net_of[(name, pin)]]) > 1]
            if flop:
                if clock_port(design, masters, net_of, name) != "clk":
                    problems.append(f"{name} is not clocked by clk")
                for pin in ("SI", "SE", "QN"):
                    if net_of.get((name, pin)) is None:
                        problems.append(f"{name}/{pin} is open")
                if tied == logic_inputs:
                    continue
            elif len(tied) == len(logic_inputs) and not loaded:
                continue
            if tied or not loaded or any(net_of.get((name, pin)) is None for pin in logic_inputs):
                problems.append(f"{name} is neither spare nor in use: {len(tied)} of {len(logic_inputs)} "
                                f"inputs tied, {len(loaded)} outputs loaded")
            else:
                used.append(name)
    # A fix names the spares that it wires, and no other spare may be in use
    if expected_used is not None and sorted(used) != sorted(expected_used):
        problems.append(f"spares in use {sorted(used)} against the fix's {sorted(expected_used)}")
    free = Counter(targets[cluster][2] for cluster, roles in found.items() if cluster in targets
                   for role, name in roles.items() if role not in ("tie", "unknown") and name not in used)
    report.item(not problems, "spares/connections",
                "; ".join(problems[:4]) if problems else
                f"every spare input tied through its cluster's tie cell, every spare flop clocked by clk and on "
                f"a scan chain; {len(used)} spares in use" + (f" ({', '.join(used)})" if used else "")
                + f"; free by region: {', '.join(f'{count} {region}' for region, count in sorted(free.items()))}")

    # Reach
    # Only a legalized layout is judged: global placement leaves cells where no row is, over the SRAMs.
    if not reach:
        print("  spares/reach: judged on the routed layout only (--spare-reach)")
        return
    spare_names = set(cells)
    farthest = (0.0, None)
    for name, component in components.items():
        master = masters[component["master"]]
        if name in spare_names or not is_logic_cell(master["class"]):
            continue
        x = component["x"] + master["size"][0] / 2
        y = component["y"] + master["size"][1] / 2
        nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) ** 0.5 if centres else float("inf")
        if nearest > farthest[0]:
            farthest = (nearest, name, x, y)
    report.item(farthest[0] <= SPARE_REACH_UM, "spares/reach",
                f"the farthest logic cell, {farthest[1]} at ({farthest[2]:.1f}, {farthest[3]:.1f}), is "
                f"{farthest[0]:.1f} um from a cluster (at most {SPARE_REACH_UM:.0f} um)"
                if farthest[1] else "no logic cell")


def check_reference(report, design, reference, masters):
    """Macros of a later revision keep the places and orientations of the reference layout."""
    def macros(layout):
        return {name: (c["master"], c["x"], c["y"], c["orient"]) for name, c in layout["components"].items()
                if c["master"] in masters and masters[c["master"]]["class"].startswith("BLOCK")}

    ours = macros(design)
    theirs = macros(reference)
    if not theirs:
        raise CheckError("the reference layout has no macros")
    problems = [f"{name} missing" for name in sorted(set(theirs) - set(ours))]
    problems += [f"{name} not in the reference" for name in sorted(set(ours) - set(theirs))]
    problems += [f"{name} at {ours[name][1:]} instead of {theirs[name][1:]}"
                 for name in sorted(set(ours) & set(theirs)) if ours[name] != theirs[name]]
    report.item(not problems, "macros/reference",
                "; ".join(problems[:4]) if problems else
                f"{len(ours)} macros in the reference's places and orientations")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default=os.path.join(ROOT, "build/flow/place_global/fantail_l1d.def"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--reference", help="DEF of the base, whose macro places a later revision keeps")
    parser.add_argument("--utilization-target", type=float,
                        help="utilization in percent that a routed revision must reach, within 1 point")
    parser.add_argument("--spares-used", help="file naming the spares that a fix wires, one a line")
    parser.add_argument("--spare-reach", action="store_true",
                        help="hold every logic cell to the reach of a spare cluster, on a legalized layout")
    args = parser.parse_args()

    report = Report()
    try:
        masters = read_lefs([os.path.join(PLATFORM, lef) for lef in LEFS])
        config = read_config(args.config)
        design = read_def(args.def_path)
        for name in ("CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            if name not in config:
                raise CheckError(f"settings lack {name}")
        core = [float(v) for v in config["CORE_AREA"].split()]
        if len(core) != 4:
            raise CheckError(f"CORE_AREA is not four numbers: {config['CORE_AREA']}")
        for name, component in design["components"].items():
            if component["master"] not in masters:
                raise CheckError(f"{name} is a {component['master']}, which no LEF defines")

        # Utilization
        cells = [c for c in design["components"].values() if is_logic_cell(masters[c["master"]]["class"])]
        macros = [c for c in design["components"].values() if masters[c["master"]]["class"].startswith("BLOCK")]
        cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells)
        macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        utilization = 100.0 * cell_area / (core_area - macro_area)
        report.item(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1], "utilization",
                    f"{utilization:.1f}% ({cell_area:.0f} um2 of cells in {core_area - macro_area:.0f} um2 left free "
                    f"by {len(macros)} macros; target 44% base, 48% final)")

        if args.utilization_target is not None:
            target = args.utilization_target
            report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization/target",
                        f"{utilization:.1f}% against {target:.0f}% (within {UTILIZATION_TOLERANCE:.0f} point)")

        geometry = check_macros(report, design, masters, core)
        if geometry:
            check_keepouts(report, design, geometry, float(config["MACRO_ROWS_HALO_X"]),
                           float(config["MACRO_ROWS_HALO_Y"]))
            report_regions(design, masters, core, geometry)
        if args.reference:
            check_reference(report, design, read_def(args.reference), masters)
        check_pins(report, design)
        check_scan(report, design, masters)
        expected_used = None
        if args.spares_used:
            with open(args.spares_used) as listing:
                expected_used = listing.read().split()
        check_spares(report, design, masters, core, args.spare_reach, expected_used)

        layers = (config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"])
        report.item(layers == ROUTING_LAYERS, "routing/layers", f"{layers[0]} to {layers[1]}")

        slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        report.item(share <= SLVT_SHARE_MAX, "cells/slvt", f"{share:.1f}% of {len(cells)} cells are SLVT")
    except CheckError as error:
        report.item(False, "input", str(error))
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
