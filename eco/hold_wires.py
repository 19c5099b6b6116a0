"""Routing DEFs for a metal-only ECO that holds every wire but those of the touched nets

hold: the routed nets other than the touched ones become special nets whose wiring is drawn as fixed rectangles
and vias, so that the router routes only the touched nets and moves nothing else. Clock wires under a non-default
rule are drawn wider by their extra spacing, so that new wires keep that spacing too.

splice: the wiring of the touched nets, taken from the routed scratch DEF, is written into the patched DEF.
"""

import argparse
import re
import sys


def section(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if not start or not end:
        sys.exit("hold_wires: no %s section" % name)
    return start.start(), start.end(), end.start(), end.end()


def net_blocks(body):
    blocks = []
    for block in re.split(r"(?<=;)\n(?=\s*- )", body.strip("\n")):
        match = re.match(r"\s*- (\S+)", block)
        if not match:
            sys.exit("hold_wires: unread net block: %s" % block[:80])
        blocks.append((match.group(1), block.rstrip()))
    return blocks


def layer_rules(text, tech_lef):
    widths = {}
    spacings = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif layer and words[:1] == ["SPACING"] and layer not in spacings:
            spacings[layer] = round(float(words[1]) * 1000)
    extra = {}
    for rule in re.finditer(r"^\s+- (\S+)\n(.*?)^\s+;", text, re.M | re.S):
        extra[rule.group(1)] = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule.group(2)):
            extra[rule.group(1)][layer] = max(0, int(spacing) - spacings.get(layer, int(spacing)))
    return widths, extra


def shapes_of(block, widths, extra):
    """Rectangles and vias of a net's regular wiring, from its ROUTED statement"""
    match = re.search(r"\+ ROUTED (.*?)(?=\+ (?!ROUTED)[A-Z]|;\s*$)", block, re.S)
    if not match:
        return None
    rectangles = []
    vias = []
    for element in re.split(r"\bNEW\b", match.group(1)):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", element)
        if not tokens:
            continue
        layer = tokens.pop(0)
        if layer not in widths:
            raise ValueError("unknown layer %s" % layer)
        grow = extra.get(layer, 0)
        if tokens and tokens[0] == "TAPER":
            tokens.pop(0)
            grow = 0
        half = widths[layer] // 2
        points = []
        x = y = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) != 2:
                    raise ValueError("point with extension: %s" % token)
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                left, bottom, right, top = (int(value) for value in tokens[index + 1].strip("()").split())
                rectangles.append((layer, x + left - grow, y + bottom - grow, x + right + grow, y + top + grow))
                index += 1
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                raise ValueError("unsupported %s" % token)
            else:
                vias.append((layer, token, x, y))
            index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise ValueError("diagonal segment")
            rectangles.append((layer, min(x1, x2) - half - grow, min(y1, y2) - half - grow,
                               max(x1, x2) + half + grow, max(y1, y2) + half + grow))
        if len(points) == 1 and not vias and "RECT" not in tokens:
            raise ValueError("lone point")
    return rectangles, vias


def hold(args):
    text = open(args.patched).read()
    touched = set(open(args.touched).read().split())
    _, nets_body, nets_end, nets_after = section(text, "NETS")
    special_start, special_body, special_end, _ = section(text, "SPECIALNETS")
    blocks = net_blocks(text[nets_body:nets_end])
    names = {name for name, _ in blocks}
    missing = touched - names
    if missing:
        sys.exit("hold_wires: touched nets not in the DEF: %s" % " ".join(sorted(missing)))
    widths, extra_by_rule = layer_rules(text, args.tech_lef)

    kept = []
    held = []
    for name, block in blocks:
        if name in touched:
            kept.append(block)
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        extra = extra_by_rule.get(rule.group(1), {}) if rule else {}
        try:
            shapes = shapes_of(block, widths, extra)
        except ValueError as error:
            sys.exit("hold_wires: net %s: %s" % (name, error))
        header = re.match(r"(.*?)(?=\+ ROUTED|\+ USE|;\s*$)", block, re.S).group(1).rstrip()
        use = re.search(r"\+ USE (\S+)", block)
        lines = [header]
        if shapes:
            rectangles, vias = shapes
            for layer, x1, y1, x2, y2 in rectangles:
                lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
            first = True
            for layer, via, x, y in vias:
                lines.append("      %s %s 0 ( %d %d ) %s" % ("+ ROUTED" if first else "NEW", layer, x, y, via))
                first = False
        if use:
            lines.append("      + USE %s" % use.group(1))
        held.append("\n".join(lines) + " ;")

    # sections are rebuilt in order: everything before SPECIALNETS, the special nets with the held ones, the
    # text between the sections, and NETS with the touched nets only
    special_count = int(re.search(r"^SPECIALNETS (\d+) ;", text, re.M).group(1)) + len(held)
    between = text[special_end:nets_body]
    between = re.sub(r"^NETS \d+ ;\n", "NETS %d ;\n" % len(kept), between, flags=re.M)
    out = (text[:special_start] + "SPECIALNETS %d ;\n" % special_count
           + text[special_body:special_end] + "\n".join(held) + "\n"
           + between + "\n".join(kept) + "\n" + text[nets_end:])
    open(args.out, "w").write(out)
    print("hold_wires: %d nets held as special wiring, %d nets left to route" % (len(held), len(kept)))


def splice(args):
    text = open(args.patched).read()
    routed = open(args.routed).read()
    touched = set(open(args.touched).read().split())
    _, body, end, _ = section(routed, "NETS")
    new_blocks = dict(net_blocks(routed[body:end]))
    missing = touched - set(new_blocks)
    if missing:
        sys.exit("hold_wires: routed DEF lacks %s" % " ".join(sorted(missing)))
    _, body, end, _ = section(text, "NETS")
    blocks = net_blocks(text[body:end])
    out_blocks = []
    replaced = 0
    for name, block in blocks:
        if name in touched:
            if "+ ROUTED" not in new_blocks[name]:
                sys.exit("hold_wires: net %s is not routed" % name)
            out_blocks.append(new_blocks[name])
            replaced += 1
        else:
            out_blocks.append(block)
    open(args.out, "w").write(text[:body] + "\n".join(out_blocks) + "\n" + text[end:])
    print("hold_wires: wiring of %d nets spliced" % replaced)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    hold_parser = sub.add_parser("hold")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("touched")
    hold_parser.add_argument("out")
    hold_parser.add_argument("--tech-lef", required=True)
    splice_parser = sub.add_parser("splice")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("touched")
    splice_parser.add_argument("out")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
