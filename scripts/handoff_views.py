#!/usr/bin/env python3
"""Holds the hand-off timing views of one revision to their own corners.

A timing view written with several corners loaded can carry the slow corner's clock-to-output in the fast view,
which hides hold misses at the level above. This check reads fantail_l1d_fast.lib, _typ.lib and _slow.lib of a
hand-off folder and fails unless:
  - each view states its corner's nominal voltage and temperature (FF 0.77 V 0 C, TT 0.70 V 25 C, SS 0.63 V 100 C)
  - the three views have the same pins and the same clock-to-output arcs on each output
  - on every clock-to-output arc, the first entry of cell_rise and of cell_fall rises from fast to typical to slow
It prints one line per item and ends with HANDOFF VIEWS PASS or HANDOFF VIEWS FAIL.

handoff_views.py HANDOFF_DIR
"""
import os
import re
import sys

CORNERS = (("fast", 0.77, 0.0), ("typ", 0.70, 25.0), ("slow", 0.63, 100.0))


class ViewError(Exception):
    pass


def read_view(path):
    """Nominal conditions, the pins with their directions, and the first table value of every clock-to-output arc."""
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        raise ViewError(f"missing or empty view {path}")
    text = open(path).read()
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
        if not found:
            raise ViewError(f"{path} states no {key}")
        nominal[key] = float(found.group(1))
    pins = {}
    arcs = {}
    pin = None
    arc = None
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if found:
            pin = found.group(1)
            pins[pin] = None
            arc = None
            continue
        found = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if found and pin is not None:
            pins[pin] = found.group(1)
            continue
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            arc = {"type": None, "early": False}
            table = None
            continue
        if arc is None:
            continue
        found = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if found:
            arc["type"] = found.group(1)
            if arc["type"] == "rising_edge":
                arcs.setdefault(pin, []).append(arc)
            continue
        if re.match(r"\s*sdf_cond\s*:", line):
            arc["early"] = True
            continue
        found = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
        if found:
            table = found.group(1)
            continue
        found = re.match(r'\s*values\s*\(\s*"([^"]*)"', line)
        if found and table is not None:
            first = found.group(1).split(",")[0].strip()
            try:
                arc[table] = float(first)
            except ValueError:
                raise ViewError(f"{path}:{number}: unreadable table value '{first}'")
            table = None
    if not pins:
        raise ViewError(f"{path} has no pins")
    for pin, pin_arcs in arcs.items():
        for arc in pin_arcs:
            if "cell_rise" not in arc or "cell_fall" not in arc:
                raise ViewError(f"{path}: a clock-to-output arc of {pin} lacks cell_rise or cell_fall")
    return nominal, pins, arcs


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    folder = sys.argv[1]
    failed = False

    def item(ok, name, text):
        nonlocal failed
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")

    try:
        views = {}
        for corner, voltage, temperature in CORNERS:
            nominal, pins, arcs = read_view(os.path.join(folder, f"fantail_l1d_{corner}.lib"))
            views[corner] = (pins, arcs)
            item(abs(nominal["nom_voltage"] - voltage) < 1e-6 and abs(nominal["nom_temperature"] - temperature) < 1e-6,
                 f"nominal/{corner}", f"{nominal['nom_voltage']} V, {nominal['nom_temperature']} C "
                 f"(corner {voltage} V, {temperature} C)")

        pins = {corner: views[corner][0] for corner, _, _ in CORNERS}
        arcs = {corner: views[corner][1] for corner, _, _ in CORNERS}
        same_pins = pins["fast"] == pins["typ"] == pins["slow"]
        item(same_pins, "pins", f"{len(pins['slow'])} pins in the slow view, "
             f"{len(pins['typ'])} typical, {len(pins['fast'])} fast" + ("" if same_pins else ", and they differ"))
        shape = {corner: {pin: [a["early"] for a in pin_arcs] for pin, pin_arcs in arcs[corner].items()}
                 for corner in arcs}
        same_arcs = shape["fast"] == shape["typ"] == shape["slow"]
        count = sum(len(a) for a in arcs["slow"].values())
        item(same_arcs and count > 0, "arcs", f"{count} clock-to-output arcs on {len(arcs['slow'])} outputs"
             + ("" if same_arcs else ", not the same in the three views"))
        if same_arcs and count > 0:
            misordered = []
            for pin, pin_arcs in sorted(arcs["slow"].items()):
                for index in range(len(pin_arcs)):
                    for table in ("cell_rise", "cell_fall"):
                        fast, typ, slow = (arcs[c][pin][index][table] for c in ("fast", "typ", "slow"))
                        if not fast < typ < slow:
                            misordered.append(f"{pin} {table} {fast}/{typ}/{slow} ps")
            medians = {}
            for corner in ("fast", "typ", "slow"):
                values = sorted(a["cell_rise"] for pin_arcs in arcs[corner].values() for a in pin_arcs)
                medians[corner] = values[len(values) // 2]
            item(not misordered, "corner_order",
                 f"{2 * count - len(misordered)} of {2 * count} delays rise from fast to typical to slow "
                 f"(median clock-to-output {medians['fast']:.0f} / {medians['typ']:.0f} / {medians['slow']:.0f} ps)"
                 + ("; first misordered: " + "; ".join(misordered[:3]) if misordered else ""))
    except ViewError as error:
        item(False, "read", str(error))
    print("HANDOFF VIEWS FAIL" if failed else "HANDOFF VIEWS PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
