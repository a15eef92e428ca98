#!/usr/bin/env python3
"""Hold a placed spf_former layout to its floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

SETTINGS = [
    "die_area", "core_margin", "site_width", "row_height", "manufacturing_grid", "north_strip_height",
    "queue_order", "queue_orient", "queue_x0", "queue_channel", "table_order", "store_order",
    "south_x0", "south_y0", "south_gap", "table_orient", "store_orient", "macro_halo",
    "sram_top_step", "sram_top_offset", "tap_cell", "signal_layers", "clock_layers", "top_signal_layer",
    "north_pin_layer", "west_pin_layer", "north_pin_pitch", "west_pin_pitch", "target_utilization", "utilization_tolerance",
    "scan_chain_count", "scan_pclk_chain", "sync_first_stage", "scan_in_port", "scan_out_port",
    "sram_masters", "cell_lef", "macro_lefs",
]
ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_settings(path):
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise RuntimeError(f"{path} gives no {missing[0]}: {result.stderr.strip().splitlines()[0] if result.stderr.strip() else ''}")
    return values


def tcl_list(text):
    return text.split()


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def def_sections(path):
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sections = {}
    for name in ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"]:
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else ""
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, nx, ny, sx, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(nx) * int(sx) / units, int(ny)))
    return units, die, rows, sections


def statements(section):
    for item in re.split(r";\s*\n", section):
        item = " ".join(item.split())
        if item.startswith("- "):
            yield item[2:]


def read_components(section, units):
    components = {}
    for item in statements(section):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if placed:
            components[words[0]] = {"master": words[1], "x": int(placed.group(2)) / units,
                                    "y": int(placed.group(3)) / units, "orient": placed.group(4)}
        else:
            components[words[0]] = {"master": words[1], "x": None, "y": None, "orient": None}
    return components


def read_pins(section, units):
    pins = {}
    for item in statements(section):
        name = item.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(placed.group(2)) / units if placed else None,
                      "y": int(placed.group(3)) / units if placed else None}
    return pins


def read_nets(section):
    nets = {}
    for item in statements(section):
        name = item.split()[0]
        nets[name] = [(inst, pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)
                      if inst != "*" and not re.fullmatch(r"-?\d+", inst)]
    return nets


def read_blockages(section, units):
    hard = []
    for item in statements(section):
        if not item.startswith("PLACEMENT") or "PARTIAL" in item or "SOFT" in item:
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            hard.append(tuple(int(v) / units for v in box))
    return hard


def plain(name):
    return name.replace("\\", "").replace("/", ".").replace("[", ".").replace("]", "")


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def on_grid(value, step, origin=0.0):
    ratio = (value - origin) / step
    return abs(ratio - round(ratio)) < 1e-4


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        if not condition:
            self.failures += 1
            print(f"FAIL {message}")
        return condition

    def note(self, message):
        print(f"     {message}")


def component_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if ORIENT[component["orient"]] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(check, settings, lef, start_def):
    units, die, rows, sections = def_sections(start_def)
    components = read_components(sections["COMPONENTS"], units)
    hard = read_blockages(sections["BLOCKAGES"], units)
    row_height = float(settings["row_height"])
    cell_area = 0.0
    for component in components.values():
        master = lef.get(component["master"])
        if master is None:
            check.expect(False, f"no LEF view of {component['master']}")
            continue
        if master["class"].startswith("BLOCK") or component["master"] == settings["tap_cell"]:
            continue
        cell_area += master["size"][0] * master["size"][1]
    free = free_row_area(rows, hard, row_height)
    if not check.expect(free > 0, "no rows left for standard cells"):
        return
    utilization = cell_area / free
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    check.note(f"standard cells {cell_area:.0f} um2 (taps excluded) over free rows {free:.0f} um2")
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.3f}, target {target:.2f} +- {tolerance:.2f}")
    print(f"utilization {utilization:.3f}")


def free_row_area(rows, hard, row_height, low=None, high=None):
    free = 0.0
    for x, y, width, _ in rows:
        if low is not None and (y < low - 1e-6 or y + row_height > high + 1e-6):
            continue
        segments = [(x, x + width)]
        for box in hard:
            if box[3] <= y + 1e-6 or box[1] >= y + row_height - 1e-6:
                continue
            cut = []
            for left, right in segments:
                if box[2] <= left or box[0] >= right:
                    cut.append((left, right))
                    continue
                if box[0] > left:
                    cut.append((left, box[0]))
                if box[2] < right:
                    cut.append((box[2], right))
            segments = cut
        free += sum(right - left for left, right in segments) * row_height
    return free


def report_band_density(check, settings, lef, components, rows, hard, boxes):
    # the middle band between the macro rows, halos excluded, as placed
    halo = float(settings["macro_halo"])
    row_height = float(settings["row_height"])
    north_bottom = min(box[1] for name, box in boxes.items() if "u_queue_" in name)
    south_top = max(box[3] for name, box in boxes.items() if "u_queue_" not in name)
    low = south_top + halo
    high = north_bottom - halo
    cell_area = 0.0
    for component in components.values():
        master = lef.get(component["master"])
        if master is None or component["x"] is None or master["class"].startswith("BLOCK"):
            continue
        if component["master"] == settings["tap_cell"]:
            continue
        box = component_box(component, lef)
        if low <= (box[1] + box[3]) / 2 <= high:
            cell_area += master["size"][0] * master["size"][1]
    free = free_row_area(rows, hard, row_height, low, high)
    if check.expect(free > 0, "no rows in the middle band"):
        check.note(f"middle band y {low:.1f} to {high:.1f} um: cells {cell_area:.0f} um2 over free rows {free:.0f} um2")
        print(f"band density {cell_area / free:.3f}")


def check_macros(check, settings, lef, components, die, hard):
    masters = tcl_list(settings["sram_masters"])
    macros = {plain(name): comp for name, comp in components.items() if comp["master"] in masters}
    check.expect(len(macros) == 12, f"{len(macros)} SRAM macros, 12 expected")
    grid = float(settings["manufacturing_grid"])
    step = float(settings["sram_top_step"])
    offset = float(settings["sram_top_offset"])
    halo = float(settings["macro_halo"])
    site = float(settings["site_width"])
    margin = float(settings["core_margin"])
    core_lx = (int(margin / site) + (0 if on_grid(margin, site) else 1)) * site
    boxes = {}

    def find(pattern):
        found = [name for name in macros if re.search(pattern, name)]
        check.expect(len(found) == 1, f"macro {pattern}: found {len(found)}")
        return found[0] if len(found) == 1 else None

    queue_orient = dict(zip(tcl_list(settings["queue_orient"])[0::2], tcl_list(settings["queue_orient"])[1::2]))
    north = []
    for queue in tcl_list(settings["queue_order"]):
        view, half = queue.split("_")
        name = find(rf"u_queue_{view}\.u_sram_{half}\.")
        north.append((name, queue_orient[queue]))
    south = [(find(rf"gen_lane\.{lane}\.u_lane\.u_table\."), settings["table_orient"])
             for lane in tcl_list(settings["table_order"])]
    south += [(find(rf"u_store\.u_sram_{half}\."), settings["store_orient"]) for half in tcl_list(settings["store_order"])]
    if None in [name for name, _ in north + south]:
        return
    for name, orient in north + south:
        component = macros[name]
        if not check.expect(component["orient"] is not None, f"{name} is not placed"):
            return
        boxes[name] = component_box(component, lef)
        check.expect(ORIENT[component["orient"]] == orient, f"{name} is {ORIENT[component['orient']]}, {orient} expected")
        check.expect(on_grid(component["x"], grid) and on_grid(component["y"], grid), f"{name} is off the manufacturing grid")
        check.expect(on_grid(component["x"], site, core_lx), f"{name} is off the site grid")
        top = boxes[name][3]
        check.expect(abs((top - offset) / step - round((top - offset) / step)) * step < 0.02,
                     f"{name} top edge {top:.3f} is not {offset} above a multiple of {step}")
        box = boxes[name]
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3 and b[2] >= keepout[2] - 1e-3
                      and b[3] >= keepout[3] - 1e-3 for b in hard)
        check.expect(covered, f"{name} has no {halo} um halo blockage")
    for row, gap, first_x in ((north, float(settings["queue_channel"]), float(settings["queue_x0"])),
                              (south, float(settings["south_gap"]), float(settings["south_x0"]))):
        check.expect(abs(boxes[row[0][0]][0] - core_lx - first_x) < site + 1e-3,
                     f"{row[0][0]} starts at {boxes[row[0][0]][0]:.2f}, {core_lx + first_x:.2f} expected")
        for (west, _), (east, _) in zip(row, row[1:]):
            channel = boxes[east][0] - boxes[west][2]
            check.expect(abs(channel - gap) < site + 1e-3, f"channel {west} to {east} is {channel:.2f} um, {gap} expected")
        bottoms = {round(boxes[name][1], 3) for name, _ in row}
        check.expect(len(bottoms) == 1, f"row of {row[0][0]} is not aligned: {sorted(bottoms)}")
    south_bottom = boxes[south[0][0]][1]
    check.expect(abs(south_bottom - (die[1] + margin + float(settings["south_y0"]))) < step,
                 f"south row bottom {south_bottom:.2f} is not {settings['south_y0']} um above the core")
    return boxes, north


def check_keepouts(check, settings, lef, components, die, hard):
    margin = float(settings["core_margin"])
    strip = float(settings["north_strip_height"])
    row_height = float(settings["row_height"])
    strips = [b for b in hard if abs(b[3] - b[1] - strip) < 1e-3 and b[2] - b[0] > 0.99 * (die[2] - die[0] - 2 * margin)]
    if check.expect(len(strips) == 1, "no hard blockage over the north strip"):
        top = strips[0][3]
        check.expect(die[3] - margin - row_height - 1e-3 <= top <= die[3] - margin + 1e-3,
                     f"north strip ends at {top:.2f}, not at the core's north edge")
    masters = tcl_list(settings["sram_masters"])
    inside = 0
    for name, component in components.items():
        if component["master"] in masters or component["x"] is None:
            continue
        if component["master"] not in lef:
            continue
        box = component_box(component, lef)
        for blockage in hard:
            if overlap(box, blockage):
                inside += 1
                if inside <= 5:
                    print(f"     {name} lies in the keep-out {blockage}")
                break
    check.expect(inside == 0, f"{inside} cells in the north strip or a macro halo")
    unplaced = sum(1 for c in components.values() if c["x"] is None)
    check.expect(unplaced == 0, f"{unplaced} components are not placed")


def expand(item):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", item)
    if not match:
        return [item]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{i}]" for i in range(first, last + step, step)]


def check_pins(check, settings, pins, die, boxes, north_row, pin_order):
    groups = []
    with open(pin_order) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            groups.append((words[0], words[1], [pin for item in words[2:] for pin in expand(item)]))
    listed = [pin for _, _, names in groups for pin in names]
    check.expect(len(listed) == len(set(listed)), "a port is listed twice in the pin order")
    check.expect(set(listed) == set(pins), f"pin order and layout differ: {sorted(set(listed) ^ set(pins))[:6]}")

    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        if abs(pin["x"] - die[0]) < 2.0:
            return "west"
        if abs(pin["x"] - die[2]) < 2.0:
            return "east"
        if abs(pin["y"] - die[1]) < 2.0:
            return "south"
        if abs(pin["y"] - die[3]) < 2.0:
            return "north"
        return "inside"

    sides = {name: side(pin) for name, pin in pins.items()}
    wrong = [name for name, s in sides.items() if s not in ("north", "west")]
    check.expect(not wrong, f"{len(wrong)} pins off the north and west edges, such as {wrong[:4]}")
    layer_of = {"north": settings["north_pin_layer"], "west": settings["west_pin_layer"]}
    top = LAYERS.index(settings["top_signal_layer"])
    for edge, group, names in groups:
        present = [name for name in names if name in pins and pins[name]["x"] is not None]
        check.expect(all(sides[name] == edge for name in present), f"group {group} is not all on the {edge} edge")
        check.expect(all(pins[name]["layer"] == layer_of[edge] for name in present), f"group {group} is not on {layer_of[edge]}")
        check.expect(all(LAYERS.index(pins[name]["layer"]) <= top for name in present if pins[name]["layer"] in LAYERS),
                     f"group {group} has a pin above {settings['top_signal_layer']}")
    for edge, key, direction in (("north", "x", 1), ("west", "y", -1)):
        sequence = [pins[name][key] for e, _, names in groups if e == edge for name in names
                    if name in pins and pins[name]["x"] is not None]
        check.expect(all(direction * (b - a) > 0 for a, b in zip(sequence, sequence[1:])),
                     f"{edge} pins are out of the order in {os.path.basename(pin_order)}")
        pitch = float(settings[f"{edge}_pin_pitch"])
        closest = min((abs(b - a) for a, b in zip(sequence, sequence[1:])), default=pitch)
        check.expect(closest >= pitch - 1e-3, f"{edge} pins are {closest:.3f} um apart, {pitch} at least")
    if boxes is None:
        return
    channels = {}
    for view in "uvx":
        west = next(boxes[name] for name, _ in north_row if re.search(rf"u_queue_{view}\.u_sram_a\.", name))
        east = next(boxes[name] for name, _ in north_row if re.search(rf"u_queue_{view}\.u_sram_b\.", name))
        channels[f"{view}_link"] = (west[2], east[0])
    last_queue = max(box[2] for name, box in boxes.items() if "u_queue_" in name)
    channels["sp_link"] = (last_queue, die[2])
    for edge, group, names in groups:
        if group not in channels:
            continue
        low, high = channels[group]
        outside = [name for name in names if name in pins and pins[name]["x"] is not None
                   and not low <= pins[name]["x"] <= high]
        check.expect(not outside, f"{len(outside)} pins of {group} lie outside x {low:.1f} to {high:.1f}")


def check_scan(check, settings, lef, components, pins, nets):
    pin_net = {}
    loads = {}
    driver = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                pin_net[pin] = net
                if pins.get(pin) is not None and not pin.startswith(settings["scan_out_port"]):
                    driver.setdefault(net, ("PIN", pin))
                continue
            component = components.get(inst)
            if component is None or component["master"] not in lef:
                continue
            direction = lef[component["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    inst_nets = {}
    for net, members in nets.items():
        for inst, pin in members:
            inst_nets.setdefault(inst, {})[pin] = net

    domain_cache = {}

    def domain(net):
        seen = []
        result = "none"
        for _ in range(200):
            if net in domain_cache:
                result = domain_cache[net]
                break
            seen.append(net)
            source = driver.get(net)
            if source is None:
                break
            if source[0] == "PIN":
                result = source[1]
                break
            terminals = inst_nets.get(source[0], {})
            net = terminals.get("CLK") or terminals.get("A")
            if net is None:
                break
        for item in seen:
            domain_cache[item] = result
        return result

    def next_in_chain(net, end):
        # repair may have put buffers or inverter pairs between a flop and the next scan input or the scan output
        found = []
        reached_end = False
        pending = [net]
        for _ in range(10000):
            if not pending:
                break
            current = pending.pop()
            reached_end = reached_end or current == end
            for inst, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(inst)
                elif pin == "A" and re.search(r"__(clk)?(buf|bufbuf|inv|invlp|bufinv)_", components[inst]["master"]):
                    pending.append(inst_nets[inst].get("X") or inst_nets[inst].get("Y"))
                elif pin == "B" and re.match(r"scan_(in|out)_gate_\d+$", inst):
                    # the port gates take the scan data on B and the scan enable on A
                    pending.append(inst_nets[inst].get("X"))
        return found, reached_end

    scan_flops = {name for name, comp in components.items()
                  if comp["master"] in lef and "SCD" in lef[comp["master"]]["pins"]}
    chained = set()
    count = int(settings["scan_chain_count"])
    chains = 0
    for index in range(count):
        start = pin_net.get(f"{settings['scan_in_port']}[{index}]")
        end = pin_net.get(f"{settings['scan_out_port']}[{index}]")
        order = []
        net = start
        ended = False
        while net is not None:
            following, ended = next_in_chain(net, end)
            if ended or len(following) != 1 or following[0] in chained:
                break
            order.append(following[0])
            chained.add(following[0])
            net = inst_nets[following[0]].get("Q")
        if not check.expect(order and ended and not following, f"scan chain {index} is broken after {len(order)} flops"):
            continue
        chains += 1
        domains = {domain(inst_nets[inst].get("CLK")) for inst in order}
        check.expect(len(domains) == 1 and domains <= {"clk", "pclk"}, f"scan chain {index} spans clocks {sorted(domains)}")
        expected = "pclk" if index == int(settings["scan_pclk_chain"]) else "clk"
        check.expect(domains == {expected}, f"scan chain {index} is on {sorted(domains)}, {expected} expected")
        last = order[-1]
        d_net = inst_nets[last].get("D")
        source = driver.get(d_net)
        crossing = source is None or source[0] == "PIN" or (
            source[0] in scan_flops and domain(inst_nets[source[0]].get("CLK")) != domain(inst_nets[last].get("CLK")))
        first_stage = fnmatch.fnmatchcase(plain(last), settings["sync_first_stage"]) or ("sync" in last and crossing)
        check.expect(not first_stage, f"scan chain {index} ends on synchronizer stage {last}")
        print(f"scan chain {index}: {','.join(sorted(domains))} {len(order)} flops")
    check.expect(chains == count, f"{chains} scan chains, {count} expected")
    loose = scan_flops - chained
    check.expect(not loose, f"{len(loose)} scan flops on no chain")


def check_layers(check, settings, sections):
    top = LAYERS.index(settings["top_signal_layer"])
    for name in ("signal_layers", "clock_layers"):
        low, high = settings[name].split("-")
        check.expect(LAYERS.index(high) <= top, f"{name} reach {high}, above {settings['top_signal_layer']}")
    used = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (met\d|li1)", sections["NETS"]))
    above = sorted(layer for layer in used if LAYERS.index(layer) > top)
    check.expect(not above, f"signal wiring on {above}")
    # via stacks leave short patches on met2 and met3, so only rails, rings and straps are judged
    shapes = re.findall(r"(?:ROUTED|NEW) (met\d|li1) (\d+) \+ SHAPE (\w+)", sections["SPECIALNETS"])
    straps = {layer for layer, width, shape in shapes if int(width) > 0 and shape in ("STRIPE", "RING")}
    rails = {layer for layer, width, shape in shapes if int(width) > 0 and shape == "FOLLOWPIN"}
    check.expect(straps == {"met4", "met5"}, f"supply straps on {sorted(straps)}, met4 and met5 expected")
    check.expect(rails <= {"met1"}, f"cell rails on {sorted(rails)}, met1 expected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def", help="DEF written after placement")
    parser.add_argument("--start-def", help="DEF written at the start of placement (default: placed_def)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_settings(args.settings)
        lef = read_lef([settings["cell_lef"]] + tcl_list(settings["macro_lefs"]))
        units, die, rows, sections = def_sections(args.placed_def)
        components = read_components(sections["COMPONENTS"], units)
        pins = read_pins(sections["PINS"], units)
        nets = read_nets(sections["NETS"])
        hard = read_blockages(sections["BLOCKAGES"], units)
        check.expect(die == [float(v) for v in tcl_list(settings["die_area"])], f"die is {die}")
        check_utilization(check, settings, lef, args.start_def or args.placed_def)
        placed = check_macros(check, settings, lef, components, die, hard)
        check_keepouts(check, settings, lef, components, die, hard)
        boxes, north_row = placed if placed else (None, None)
        if boxes:
            report_band_density(check, settings, lef, components, rows, hard, boxes)
        check_pins(check, settings, pins, die, boxes, north_row, args.pin_order)
        check_scan(check, settings, lef, components, pins, nets)
        check_layers(check, settings, sections)
    except (OSError, RuntimeError, KeyError, ValueError, AttributeError, IndexError, StopIteration,
            subprocess.TimeoutExpired) as error:
        print(f"FAIL the check could not run: {error!r}")
        return 1
    if check.failures:
        print(f"floorplan check FAILED ({check.failures})")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
