#!/usr/bin/env python3
"""Check that the hand-off views of both levels agree with each other and with the layouts they came from."""
import argparse
import os
import re
import sys

import klayout.db as db

from figures import Judge

LEVELS = ("chp_port", "chp_plane")
PARTITION = "chp_port"
PARTITIONS = 8
# the kit's corners as each Liberty must state them: volts, degrees C
CORNERS = {"slow": (0.63, 100.0), "typical": (0.7, 25.0), "fast": (0.77, 0.0)}
MODES = ("func", "shift")
CLOCKS = {"chp_port": ("core_clk",), "chp_plane": ("core_clk", "ahb_clk")}
# layers whose supply straps are the level's supply pins, and layers that the abstract must close:
# the partition leaves M6 and above to the top
SUPPLY_LAYERS = {"chp_port": ("M5",), "chp_plane": ("M8", "M9")}
BLOCKED_LAYERS = {"chp_port": tuple(f"M{index}" for index in range(1, 6)),
                  "chp_plane": tuple(f"M{index}" for index in range(1, 10))}
# the GDS's markers of the DEF's die area, blockages and regions, which no mask uses
MARKERS = {(235, 0), (31, 0), (32, 0)}
# nets of a netlist that its parasitics may lack
UNEXTRACTED_SHARE = 0.01
# pins stand at most this far inside the edge that they face (um)
EDGE_DEPTH = 0.3
EPSILON = 1e-4


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


# sources

def read_def(path):
    """Die, pins, notch and supply stripes of a DEF, in um."""
    layout = {"pins": {}, "stripes": {}, "notch": None, "components": {}}
    units = 1000.0
    section = None
    pin = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = tuple(numbers[:4])
            elif words[0] in ("PINS", "BLOCKAGES", "SPECIALNETS", "COMPONENTS", "NETS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END" and len(words) == 2:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2] == PARTITION:
                at = words.index("(")
                layout["components"][words[1]] = (float(words[at + 1]) / units, float(words[at + 2]) / units, words[at + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
                           "shapes": [], "layer": None, "box": None}
                    layout["pins"].setdefault(pin["name"], pin)
                elif words[0] == "+" and words[1] == "LAYER":
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    pin["layer"], pin["box"] = words[2], numbers[:4]
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = float(words[3]) / units, float(words[4]) / units, words[6]
                    x0, y0, x1, y1 = pin["box"]
                    if orient == "N":
                        box = (x + x0, y + y0, x + x1, y + y1)
                    elif orient == "S":
                        box = (x - x1, y - y1, x - x0, y - y0)
                    elif orient == "E":
                        box = (x + y0, y - x1, x + y1, y - x0)
                    elif orient == "W":
                        box = (x - y1, y + x0, x - y0, y + x1)
                    else:
                        raise SystemExit(f"{path}: pin {pin['name']} has orientation {orient}")
                    pin["shapes"].append((pin["layer"], box))
            elif section == "BLOCKAGES" and words[:2] == ["-", "LAYER"] and words[2] == "M9":
                numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                layout["notch"] = tuple(numbers[:4])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                found = re.search(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( \S+ \S+ \) \( \S+ \S+ \)", line)
                if found:
                    layout["stripes"].setdefault((net, found.group(1)), 0)
                    layout["stripes"][(net, found.group(1))] += 1
    return layout


def read_netlist(path, module):
    """Ports of one module as bit names with their direction, the instances and the modules defined."""
    text = open(path).read()
    modules = re.findall(r"^module (\S+)", text, re.M)
    start = text.find(f"\nmodule {module} ") if not text.startswith(f"module {module} ") else 0
    if start < 0:
        return None
    body = text[start:text.index("\nendmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    wires = set(ports)
    for width, names in re.findall(r"^\s*wire\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                wires.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                wires.add(name)
    instances = {}
    for master, name in re.findall(r"^ (\w+) (\\\S+|\S+)\s+\(", body, re.M):
        instances[name.lstrip("\\")] = master
    return {"ports": ports, "nets": wires, "instances": instances, "modules": modules, "body": body}


# views

def read_lef(path):
    lef = {"pins": {}, "obs": {}, "polygons": {}, "size": None, "macro": None}
    pin = None
    in_port = in_obs = False
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            lef["macro"] = words[1]
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": None, "direction": None, "shapes": []}
            lef["pins"][words[1]] = pin
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1:
            in_port = in_obs = False
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in lef["pins"]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_port and pin is not None:
                pin["shapes"].append((layer, box))
            elif in_obs:
                lef["obs"].setdefault(layer, []).append(box)
        elif words[0] == "POLYGON" and in_obs:
            numbers = [float(word) for word in words[1:] if word != ";"]
            lef["polygons"].setdefault(layer, []).append(list(zip(numbers[::2], numbers[1::2])))
    return lef


def read_liberty(path):
    text = open(path).read()
    library = re.search(r"^library \((\S+)\)", text, re.M)
    return {
        "library": library.group(1) if library else None,
        "voltage": float(re.search(r"nom_voltage : ([0-9.]+);", text).group(1)),
        "temperature": float(re.search(r"nom_temperature : ([0-9.-]+);", text).group(1)),
        "cells": re.findall(r'^\s*cell \("?([^")]+)"?\)', text, re.M),
        "pins": dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : (\w+);', text)),
    }


def read_spef(path):
    """Design name, port names and the nets that carry parasitics."""
    names = {}
    ports = []
    nets = set()
    design = None
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*D_NET "):
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
                section = None
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif re.match(r"\*[A-Z]", line):
                section = None
            elif section == "map" and line.startswith("*"):
                index, name = line.split()[:2]
                names[index] = name.replace("\\", "")
            elif section == "ports" and line.strip():
                ports.append(names.get(line.split()[0], line.split()[0]).replace("\\", ""))
    return design, ports, nets


# checks

def check_files(views, level, files):
    judge = Judge(f"views of {level} present")
    for name in files:
        path = os.path.join(views, level, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            judge.fail(f"{level}/{name} is missing or empty")
    judge.figures.append(f"{len(files)} files")
    return judge


def check_netlist(level, netlist, partition):
    judge = Judge(f"netlist of {level}")
    if netlist is None:
        judge.fail(f"module {level} is not in its netlist")
        return judge
    judge.figures.append(f"{len(netlist['ports'])} ports")
    if level == PARTITION:
        return judge
    placed = sorted(name for name, master in netlist["instances"].items() if master == PARTITION)
    judge.limit(f"{len(placed)} instances of {PARTITION} ({', '.join(placed)})", len(placed) == PARTITIONS)
    if PARTITION in netlist["modules"]:
        judge.fail(f"the netlist defines {PARTITION}, which it should only reference")
    if partition is not None:
        widths = {}
        for bit in partition["ports"]:
            widths[bit.split("[")[0]] = widths.get(bit.split("[")[0], 0) + 1
        for name in placed:
            start = netlist["body"].index(f" {PARTITION} {name} (")
            block = netlist["body"][start:netlist["body"].index(");", start)]
            for pin, value in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^)]*)\)", block):
                width = len(value.split(",")) if value.startswith("{") else 1
                if widths.get(pin) != width:
                    judge.fail(f"{name}.{pin} carries {width} bits where {PARTITION} has {widths.get(pin, 'no such port')}")
    return judge


def check_lef(level, lef, netlist, layout, span):
    """Pins against the netlist and the layout; outline, notch, obstructions and supply pins."""
    judge = Judge(f"abstract of {level}")
    width, height = layout["die"][2], layout["die"][3]
    notch = layout["notch"]
    if lef["macro"] != level:
        judge.fail(f"the abstract is of {lef['macro']}")
    if lef["size"] is None or abs(lef["size"][0] - width) > EPSILON or abs(lef["size"][1] - height) > EPSILON:
        judge.fail(f"size {lef['size']} against the die's {width} x {height}")

    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    ports = set(netlist["ports"]) if netlist else set()
    judge.limit(f"{len(signals)} signal pins, {len(ports)} netlist ports", set(signals) == ports)
    for name in sorted(set(signals) ^ ports)[:5]:
        judge.fail(f"pin {name} is {'in the abstract only' if name in signals else 'missing from the abstract'}")

    # every pin where the layout has it, on its edge
    moved = 0
    sides = {}
    for name, pin in signals.items():
        drawn = layout["pins"].get(name)
        if drawn is None or sorted(pin["shapes"]) != sorted((layer, tuple(round(value, 3) for value in box))
                                                           for layer, box in drawn["shapes"]):
            moved += 1
            if moved <= 3:
                judge.fail(f"pin {name} has {pin['shapes']} where the layout has {drawn['shapes'] if drawn else 'none'}")
            continue
        side = pin_side(level, name, pin["shapes"], height, notch, layout["components"], span)
        sides[side] = sides.get(side, 0) + 1
        if side.startswith("wrong"):
            judge.fail(f"pin {name} {side}")
    if moved:
        judge.limit(f"{moved} pins off their place in the layout", False)
    judge.figures.append(", ".join(f"{count} {side}" for side, count in sorted(sides.items()) if not side.startswith("wrong")))

    # outline and notch
    if notch:
        outline = [(0.0, 0.0), (width, 0.0), (width, notch[1]), (notch[0], notch[1]), (notch[0], height), (0.0, height)]
        polygons = lef["polygons"].get("OVERLAP", [])
        same = len(polygons) == 1 and len(polygons[0]) == len(outline) and all(
            abs(a[0] - b[0]) < EPSILON and abs(a[1] - b[1]) < EPSILON for a, b in zip(polygons[0], outline))
        judge.limit("outline is the L" if same else f"outline {polygons} is not the L {outline}", same)
        inside = [(layer, box) for layer, boxes in lef["obs"].items() for box in boxes if overlaps(box, notch)]
        inside += [(f"{name} {layer}", box) for name, pin in lef["pins"].items()
                   for layer, box in pin["shapes"] if overlaps(box, notch)]
        judge.limit(f"{len(inside)} obstructions and pins in the notch"
                    + (f", first {inside[0][0]} {inside[0][1]}" if inside else ""), not inside)

    # obstructions cover the die, or the L, on every routing layer but at the pins' edges, and leave
    # each signal pin a way to its edge
    for layer in BLOCKED_LAYERS[level]:
        boxes = lef["obs"].get(layer, [])
        gaps = uncovered(boxes, width, height, notch)
        deep = [gap for gap in gaps if not near_pin_edge(gap, width, height, notch)]
        if deep:
            judge.fail(f"{layer} obstruction leaves {len(deep)} openings inside the outline, first {deep[0]}")
        blocked = 0
        for name, pin in signals.items():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer and any(overlaps(way, other) for way in pin_ways(box, height, notch) for other in boxes):
                    blocked += 1
                    if blocked <= 3:
                        judge.fail(f"pin {name} on {layer} has no way to its edge")
        if blocked:
            judge.limit(f"{blocked} pins blocked on {layer}", False)

    # supply pins: every strap of the layout on the level's pin layers
    for net in ("VDD", "VSS"):
        pin = lef["pins"].get(net)
        if pin is None:
            judge.fail(f"no supply pin {net}")
            continue
        for layer in SUPPLY_LAYERS[level]:
            count = sum(1 for pin_layer, _box in pin["shapes"] if pin_layer == layer)
            expected = layout["stripes"].get((net, layer), 0)
            judge.limit(f"{net} {count} straps on {layer} of {expected}", count == expected and count > 0)
    return judge


def pin_side(level, name, shapes, height, notch, components, span):
    layer, (x0, y0, x1, y1) = shapes[0]
    centre = (x0 + x1) / 2
    link = re.match(r"lnk(\d?)_", name)
    if level == PARTITION:
        if link:
            return "on the south edge" if y0 < EPSILON else "wrong: a link pin off the south edge"
        return "on the north edge" if y1 > height - EPSILON else "wrong: a top-facing pin off the north edge"
    if link:
        port = int(link.group(1))
        x, _y, _orient = components.get(f"u_port{port}", (None, None, None))
        if x is None or not x <= centre <= x + span:
            return f"wrong: outside the span of u_port{port}"
        if port < 5:
            return "on the south edge" if y0 < EPSILON else "wrong: off the south edge"
        return "on the north edge of the west leg" if y1 > height - EPSILON and x1 <= notch[0] else "wrong: off the west leg's north edge"
    if notch and x0 >= notch[0] and notch[1] - EDGE_DEPTH <= y1 <= notch[1]:
        return "on the notch's south edge"
    return "wrong: off the notch's south edge"


def pin_ways(box, height, notch):
    """The room between a pin and the edge that it faces, which no obstruction may take."""
    x0, y0, x1, y1 = box
    edges = [0.0, notch[1] if notch and x0 >= notch[0] - EPSILON else height]
    edge = min(edges, key=lambda y: min(abs(y - y0), abs(y - y1)))
    if edge <= y0:
        return [(x0, edge, x1, y1)]
    return [(x0, y0, x1, edge)]


def near_pin_edge(box, width, height, notch):
    x0, y0, x1, y1 = box
    edges = [0.0, height] + ([notch[1]] if notch else [])
    return any(y0 >= edge - EDGE_DEPTH - EPSILON and y1 <= edge + EDGE_DEPTH + EPSILON for edge in edges)


def uncovered(boxes, width, height, notch):
    """Cells of the outline that no box covers, on the grid of every box's edges."""
    xs = sorted({0.0, width} | ({notch[0]} if notch else set()) | {value for box in boxes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | ({notch[1]} if notch else set()) | {value for box in boxes for value in (box[1], box[3])})
    xs = [x for x in xs if 0.0 <= x <= width]
    ys = [y for y in ys if 0.0 <= y <= height]
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    covered = set()
    for x0, y0, x1, y1 in boxes:
        if x1 <= 0.0 or x0 >= width or y1 <= 0.0 or y0 >= height:
            continue
        x0, x1 = max(x0, 0.0), min(x1, width)
        y0, y1 = max(y0, 0.0), min(y1, height)
        for i in range(column[x0], column[x1]):
            for j in range(row[y0], row[y1]):
                covered.add((i, j))
    gaps = []
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if (i, j) in covered:
                continue
            if notch and xs[i] >= notch[0] - EPSILON and ys[j] >= notch[1] - EPSILON:
                continue
            gaps.append((xs[i], ys[j], xs[i + 1], ys[j + 1]))
    return gaps


def check_liberty(level, views, netlist):
    judge = Judge(f"timing views of {level}")
    ports = netlist["ports"] if netlist else {}
    for corner, (volts, degrees) in CORNERS.items():
        path = os.path.join(views, level, f"{level}_{corner}.lib")
        if not os.path.exists(path):
            judge.fail(f"no {corner} view")
            continue
        liberty = read_liberty(path)
        if liberty["library"] != f"{level}_{corner}":
            judge.fail(f"{corner} view is library {liberty['library']}")
        if (liberty["voltage"], liberty["temperature"]) != (volts, degrees):
            judge.fail(f"{corner} view is at {liberty['voltage']} V and {liberty['temperature']} C, "
                       f"where the corner is {volts} V and {degrees} C")
        if liberty["cells"] != [level]:
            judge.fail(f"{corner} view holds the cells {liberty['cells']}")
        directions = {name: direction for name, direction in liberty["pins"].items()}
        if set(directions) != set(ports):
            missing = sorted(set(ports) - set(directions))[:3]
            extra = sorted(set(directions) - set(ports))[:3]
            judge.fail(f"{corner} view has {len(directions)} pins for {len(ports)} ports (missing {missing}, extra {extra})")
        else:
            wrong = [name for name in ports if directions[name] != ports[name]]
            if wrong:
                judge.fail(f"{corner} view gives {wrong[0]} the direction {directions[wrong[0]]}")
        judge.figures.append(f"{corner} {liberty['voltage']} V {liberty['temperature']:.0f} C {len(directions)} pins")
    return judge


def check_spef(level, views, netlist):
    """Each corner's parasitics are of this netlist: no net that it lacks, and few of its nets without
    parasitics (constant and unloaded nets have none)."""
    judge = Judge(f"parasitics of {level}")
    ports = set(netlist["ports"]) if netlist else set()
    wires = netlist["nets"] if netlist else set()
    for corner in CORNERS:
        path = os.path.join(views, level, f"{level}_{corner}.spef")
        if not os.path.exists(path):
            judge.fail(f"no {corner} parasitics")
            continue
        design, spef_ports, nets = read_spef(path)
        if design != level:
            judge.fail(f"{corner} parasitics are of {design}")
        if set(spef_ports) != ports:
            judge.fail(f"{corner} parasitics have {len(spef_ports)} ports for {len(ports)} in the netlist")
        foreign = sorted(nets - wires)
        if foreign:
            judge.fail(f"{corner} parasitics hold {len(foreign)} nets that the netlist lacks, first {foreign[0]}")
        bare = len(wires - nets)
        if bare > UNEXTRACTED_SHARE * len(wires):
            judge.fail(f"{corner} parasitics miss {bare} of the netlist's {len(wires)} nets")
        judge.figures.append(f"{corner} {len(nets)} nets, {bare} of the netlist's without parasitics")
    return judge


def check_sdc(level, views, netlist):
    judge = Judge(f"constraints of {level}")
    ports = netlist["ports"] if netlist else {}
    instances = netlist["instances"] if netlist else {}
    for mode in MODES:
        path = os.path.join(views, level, f"{level}.{mode}.sdc")
        if not os.path.exists(path):
            judge.fail(f"no {mode} constraints")
            continue
        text = open(path).read().replace("\\\n", " ")
        for word in ("source ", "::env", "at_mean_arrival", "SCAN_FREE"):
            if word in text:
                judge.fail(f"{mode} constraints still hold '{word.strip()}'")
        named_library = re.search(r"^set_driving_cell .*-library (\S+)", text, re.M)
        if named_library:
            judge.fail(f"{mode} drivers name the library {named_library.group(1)}, which a reader at another corner lacks")
        clocks = dict((port, float(period)) for period, port in
                      re.findall(r"create_clock -name \S+ -period (\S+) .*\[get_ports \{(\S+)\}\]", text))
        for clock in CLOCKS[level]:
            if clock not in clocks:
                judge.fail(f"{mode} constraints create no clock on {clock}")
        named = set(re.findall(r"\[get_ports \{([^}]+)\}\]", text))
        named = {name for group in named for name in group.split()}
        unknown = sorted(named - set(ports))
        if unknown:
            judge.fail(f"{mode} constraints name {len(unknown)} ports that the netlist lacks, first {unknown[0]}")
        held = set(re.findall(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", text))
        for line in re.findall(r"^set_max_delay .*-from .*$", text, re.M):
            for names in re.findall(r"\[get_ports \{([^}]+)\}\]", line.split(" -to ")[0]):
                held.update(names.split())
        # in shift, test_mode holds the reset synchronizers released, so the resets carry no constraint
        if mode == "shift":
            held.update(name for name in ports if name.endswith("_rst_n"))
        delays = {}
        for kind, side, names in re.findall(r"set_(input|output)_delay \S+ .*?-(min|max) .*?\[get_ports \{([^}]+)\}\]", text):
            for name in names.split():
                delays.setdefault((kind, name), set()).add(side)
        loose = [name for name, direction in ports.items() if name not in clocks and name not in held
                 and delays.get(("input" if direction == "input" else "output", name)) != {"min", "max"}]
        if loose:
            judge.fail(f"{mode} constraints leave {len(loose)} ports without a minimum and maximum delay, first {loose[0]}")
        references = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
        lost = [pin for pin in references if pin.rsplit("/", 1)[0] not in instances]
        if lost:
            judge.fail(f"{mode} constraints count from {lost[0]}, which the netlist lacks")
        budgets = sorted({float(value) for value in re.findall(r"set_input_delay (\S+) .*?-max .*?\[get_ports \{lnk", text)})
        judge.figures.append(f"{mode}: {len(clocks)} clocks, {len(delays)} port delays, link input budgets {budgets} ps")
    return judge


def check_gds(level, views, source, layout):
    judge = Judge(f"layout of {level}")
    path = os.path.join(views, level, f"{level}.gds")
    if not os.path.exists(path):
        judge.fail("no GDS")
        return judge
    gds = db.Layout()
    gds.read(path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [level]:
        judge.fail(f"top cells {tops}")
        return judge
    top = gds.cell(level)
    if level == PARTITION:
        judge.figures.append(f"{top.child_instances()} instances")
        return judge

    # the partitions' own layout is merged, not an empty frame
    partition = db.Layout()
    partition.read(os.path.join(source, PARTITION, "final", f"{PARTITION}.gds"))
    reference = partition.cell(PARTITION)
    merged = gds.cell(PARTITION)
    if merged is None:
        judge.fail(f"no cell {PARTITION}")
        return judge
    placed = sum(instance.cell_inst.size() for instance in top.each_inst() if instance.cell_index == merged.cell_index())
    judge.limit(f"{placed} placements of {PARTITION}", placed == PARTITIONS)
    judge.limit(f"{merged.child_instances()} instances in {PARTITION}, {reference.child_instances()} in its own GDS",
                merged.child_instances() == reference.child_instances() and merged.child_instances() > 0)
    if merged.bbox() != reference.bbox():
        judge.fail(f"{PARTITION} spans {merged.bbox()} here and {reference.bbox()} in its own GDS")
    empty = [cell.name for cell in gds.each_cell() if cell.is_empty() and not cell.name.startswith("fakeregfile")]
    if empty:
        judge.fail(f"{len(empty)} empty cells, first {empty[0]}")

    # nothing drawn in the notch
    if layout["notch"]:
        x0, y0, x1, y1 = layout["notch"]
        box = db.Box(round(x0 / gds.dbu) + 1, round(y0 / gds.dbu) + 1, round(x1 / gds.dbu) - 1, round(y1 / gds.dbu) - 1)
        count = 0
        for index in gds.layer_indexes():
            info = gds.get_info(index)
            if (info.layer, info.datatype) in MARKERS:
                continue
            shapes = top.begin_shapes_rec_touching(index, box)
            while not shapes.at_end():
                count += 1
                shapes.next()
        judge.limit(f"{count} shapes in the notch", count == 0)
    return judge


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views, one subfolder a level")
    parser.add_argument("--source", required=True, help="build folder of the layouts that the views came from")
    args = parser.parse_args()

    files = {level: [f"{level}{suffix}" for suffix in (".gds", ".lef", ".v", ".func.sdc", ".shift.sdc")]
             + [f"{level}_{corner}{kind}" for corner in CORNERS for kind in (".lib", ".spef")] for level in LEVELS}
    judges = []
    netlists = {}
    for level in LEVELS:
        judges.append(check_files(args.views, level, files[level]))
        path = os.path.join(args.views, level, f"{level}.v")
        netlists[level] = read_netlist(path, level) if os.path.exists(path) else None
    layouts = {level: read_def(os.path.join(args.source, level, "final", f"{level}.def")) for level in LEVELS}
    span = layouts[PARTITION]["die"][2]
    for level in LEVELS:
        layout = layouts[level]
        judges.append(check_netlist(level, netlists[level], netlists[PARTITION]))
        lef = os.path.join(args.views, level, f"{level}.lef")
        if os.path.exists(lef):
            judges.append(check_lef(level, read_lef(lef), netlists[level], layout, span))
        judges.append(check_liberty(level, args.views, netlists[level]))
        judges.append(check_spef(level, args.views, netlists[level]))
        judges.append(check_sdc(level, args.views, netlists[level]))
        judges.append(check_gds(level, args.views, args.source, layout))

    failed = sum(judge.finish() for judge in judges)
    print(f"views: {len(judges) - failed} passed, {failed} failed")
    return 1 if failed else 0


sys.exit(main())
