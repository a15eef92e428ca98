#!/usr/bin/env python3
import argparse
import re
import sys

TREE_CELL = re.compile(r"__(clk)?(buf|inv|invlp|bufbuf|bufinv|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
GATE_CELL = re.compile(r"__sdlclkp_\d+$")
DIODE_CELL = re.compile(r"__diode_\d+$")
TRUNK_LAYERS = {"met3", "met4"}


def statements(section):
    return [item.strip() for item in section.split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    places = {}
    block = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    for item in statements(block.group(1)):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        if match:
            components[match.group(1)] = match.group(2)
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
            if place:
                places[match.group(1)] = (int(place.group(1)), int(place.group(2)), place.group(3))
    nets = {}
    block = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    for item in statements(block.group(1)):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, body = match.groups()
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHAPE)", body, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", body)
        routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s+(.*)", body, re.S)
        nets[name] = {
            "pins": pins,
            "rule": rule.group(1) if rule else None,
            "routing": routed.group(1) if routed else "",
        }
    return units, components, places, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def access_boxes(net, components, places, sizes, units, reach):
    # Pin access belongs to the cell: the via stack and short met1 or met2 pads that reach a tree cell's own pin.
    # A shape that lies wholly inside the outline of one cell of the net (widened by the reach, none by default)
    # may therefore be on any layer and of any width. Every other shape must be met3 or met4 at the rule's width.
    boxes = []
    for inst, _pin in net["pins"]:
        if inst not in places or components.get(inst) not in sizes:
            continue
        x, y, orient = places[inst]
        width, height = sizes[components[inst]]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x / units - reach, y / units - reach, x / units + width + reach, y / units + height + reach))
    return boxes


def inside_one(points, boxes, units):
    return any(all(x0 <= x / units <= x1 and y0 <= y / units <= y1 for x, y in points) for x0, y0, x1, y1 in boxes)


def output_pin(master):
    if GATE_CELL.search(master):
        return "GCLK"
    return "Y" if re.search(r"inv_\d+$", master) else "X"


def clock_pin(inst, pin, master):
    # register, latch and SRAM clock pins end the trunk
    if GATE_CELL.search(master):
        return False
    return pin in ("CLK", "CLK_N", "GATE", "GATE_N") or re.fullmatch(r"clk\d", pin) is not None


def trunk_nets(components, nets, ports):
    """Every clock net from the ports down that drives no register or SRAM clock pin, with its depth."""
    net_of_pin = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            net_of_pin[(inst, pin)] = name
    pending = [(name, 0) for name, net in nets.items() if any(inst == "PIN" and pin in ports for inst, pin in net["pins"])]
    depth = {}
    trunk = {}
    while pending:
        name, level = pending.pop()
        if name in depth and depth[name] <= level:
            continue
        depth[name] = level
        sinks = 0
        loads = 0
        for inst, pin in nets[name]["pins"]:
            master = components.get(inst, "")
            if inst == "PIN" or DIODE_CELL.search(master) or pin in ("X", "Y", "GCLK"):
                continue
            loads += 1
            if TREE_CELL.search(master) and pin == "A":
                following = net_of_pin.get((inst, output_pin(master)))
            elif GATE_CELL.search(master) and pin == "CLK":
                following = net_of_pin.get((inst, "GCLK"))
            else:
                following = None
                if clock_pin(inst, pin, master):
                    sinks += 1
            if following:
                pending.append((following, level + 1))
        if loads and not sinks:
            trunk[name] = level
        else:
            trunk.pop(name, None)
    return trunk


def load_kind(net, components):
    masters = [components.get(inst, "") for inst, pin in net["pins"] if pin not in ("X", "Y", "GCLK") and inst != "PIN"]
    gates = any(GATE_CELL.search(master) for master in masters)
    cells = any(TREE_CELL.search(master) for master in masters)
    return "gates_and_tree_cells" if gates and cells else "gates" if gates else "tree_cells"


def pieces(routing):
    # each piece starts with a layer, after ROUTED or NEW
    for piece in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"[()]|[^\s()]+", piece)
        if tokens:
            yield tokens


def parse_piece(tokens):
    layer = tokens[0]
    tapered = False
    points, vias, rects = [], [], []
    last = None
    i = 1
    while i < len(tokens):
        token = tokens[i]
        if token == "TAPER":
            tapered = True
            i += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            tapered = tapered or token == "TAPERRULE"
            i += 2
        elif token in ("(", "VIRTUAL"):
            start = i if token == "(" else i + 1
            end = tokens.index(")", start)
            x, y = tokens[start + 1], tokens[start + 2]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if token == "(":
                points.append(last)
            i = end + 1
        elif token == "RECT":
            end = tokens.index(")", i)
            x0, y0, x1, y1 = (int(value) for value in tokens[i + 2:end])
            rects.append([(last[0] + x0, last[1] + y0), (last[0] + x1, last[1] + y1)])
            i = end + 1
        elif re.fullmatch(r"-?\d+", token):
            i += 1
        else:
            vias.append((token, last))
            i += 1
    return layer, tapered, points, vias, rects


def via_layers(name):
    match = re.match(r"(L1|M\d)M(\d)", name)
    if not match:
        return {name}
    lower = "li1" if match.group(1) == "L1" else f"met{match.group(1)[1]}"
    return {lower, f"met{match.group(2)}"}


def check_net(name, net, units, boxes):
    faults = []
    if net["rule"] != "clock_trunk":
        faults.append(("rule", f"{name}: non-default rule is {net['rule'] or 'none'}, not clock_trunk"))
    if not net["routing"].strip():
        faults.append(("unrouted", f"{name}: not routed"))
        return faults
    for tokens in pieces(net["routing"]):
        layer, tapered, points, vias, rects = parse_piece(tokens)
        for via, point in vias:
            if point and not via_layers(via) <= TRUNK_LAYERS and not inside_one([point], boxes, units):
                faults.append(("via", f"{name}: via {via} outside its cells at ({point[0] / units:.3f}, {point[1] / units:.3f})"))
        for rect in rects:
            if layer not in TRUNK_LAYERS and not inside_one(rect, boxes, units):
                faults.append(("patch", f"{name}: patch on {layer} outside its cells"))
        if len(set(points)) < 2 or inside_one(points, boxes, units):
            continue
        if layer not in TRUNK_LAYERS:
            faults.append(("wire", f"{name}: wire on {layer}"))
        elif tapered:
            faults.append(("taper", f"{name}: tapered wire on {layer}"))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that every clock trunk net is routed on met3 or met4 at double width.")
    parser.add_argument("def_file")
    parser.add_argument("--ports", default="clk,pclk")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cell sizes")
    parser.add_argument("--reach", type=float, default=0.0, help="how far the way into a pin may leave its cell, in um")
    args = parser.parse_args()

    units, components, places, nets = read_def(args.def_file)
    sizes = read_sizes(args.lef)
    ports = set(args.ports.split(","))
    trunk = trunk_nets(components, nets, ports)
    if not trunk:
        print(f"FAIL {args.def_file}: no clock trunk net found from {', '.join(sorted(ports))}")
        return 1
    faults = []
    summary = {}
    for name, level in sorted(trunk.items()):
        boxes = access_boxes(nets[name], components, places, sizes, units, args.reach)
        found = check_net(name, nets[name], units, boxes)
        faults.extend(message for _kind, message in found)
        loads = load_kind(nets[name], components)
        for key in (("level", level), ("loads", loads)) + tuple(("kind", kind) for kind, _message in found):
            entry = summary.setdefault(key, [set(), 0])
            entry[0].add(name)
            entry[1] += len(found) if key[0] != "kind" else 1
    for fault in faults:
        print(fault)
    for key in sorted(summary, key=lambda key: (key[0], str(key[1]))):
        names, count = summary[key]
        print(f"summary {key[0]} {key[1]}: {len(names)} nets, {count} exceptions")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} {len(trunk)} trunk nets, {len(faults)} exceptions")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
