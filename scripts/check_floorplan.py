#!/usr/bin/env python3
"""Hold a placed partition (DEF) and its flow settings to the floorplan and scan targets."""
import argparse
import re
import sys
from collections import defaultdict

ORIENT_FLIPS_X = {"N": False, "FS": False, "S": True, "FN": True}
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_lef_sizes(paths):
    """Size, class and signal pin edge of each cell in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pin_x": []}
                pin_use = "SIGNAL"
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin_use = "SIGNAL"
            elif name and words[0] == "USE":
                pin_use = words[1]
            elif name and words[0] == "RECT" and pin_use == "SIGNAL" and cells[name]["class"].startswith("BLOCK"):
                cells[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return cells


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return [s.strip() for s in found.group(1).split(" ;")] if found else []

    components = {}
    for statement in section("COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+))?", statement, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            place = (int(x) / units, int(y) / units, orient) if x is not None else None
            components[name] = (master, place)
    pins = {}
    for statement in section("PINS"):
        found = re.match(r"- (\S+) ", statement)
        if not found:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        pins[found.group(1)] = (layers, (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    blockages = [tuple(int(v) / units for v in b) for b in
                 re.findall(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(section("BLOCKAGES")))]
    special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (M\d+|V\d+)", "\n".join(section("SPECIALNETS"))))
    nets = {}
    for statement in section("NETS"):
        found = re.match(r"- (\S+)(.*)", statement, re.S)
        if found:
            nets[found.group(1)] = re.findall(r"\( (\S+) (\S+) \)", found.group(2).split("+")[0])
    return die, components, pins, blockages, special_layers, nets


def read_setup(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set (\w+) (.+)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip().strip("{}").split()
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--top-layer", default="M5")
    args = parser.parse_args()

    cells = read_lef_sizes(args.lef)
    die, components, pins, blockages, special_layers, nets = read_def(args.def_file)
    settings = read_setup(args.setup)
    failures = []
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0

    # utilization: cells, taps and macros over the core
    area = 0.0
    macros = {}
    for name, (master, place) in components.items():
        if master not in cells:
            failures.append("no LEF for %s (%s)" % (master, name))
            continue
        w, h = cells[master]["size"]
        area += w * h
        if cells[master]["class"].startswith("BLOCK"):
            macros[name] = (master, place)
        elif place is None:
            failures.append("%s is not placed" % name)
    utilization = 100.0 * area / (width * height)
    print("utilization %.1f%% (target %.1f +- %.1f)" % (utilization, args.utilization, args.tolerance))
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append("utilization %.1f%% is outside %.1f +- %.1f" % (utilization, args.utilization, args.tolerance))

    # macros: inside the die, no overlap, pin edge toward the middle, halo kept free
    halo = float(settings.get("macro_halo", ["0"])[0])
    boxes = {}
    for name, (master, place) in macros.items():
        if place is None:
            failures.append("macro %s is not placed" % name)
            continue
        x, y, orient = place
        w, h = cells[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        boxes[name] = box
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            failures.append("macro %s lies outside the die" % name)
        pin_x = cells[master]["pin_x"]
        if not pin_x or orient not in ORIENT_FLIPS_X:
            failures.append("macro %s has orientation %s, which turns its pin edge off the rows" % (name, orient))
            continue
        west_pins = sum(pin_x) / len(pin_x) < w / 2
        pins_west = west_pins != ORIENT_FLIPS_X[orient]
        pin_edge = box[0] if pins_west else box[2]
        far_edge = box[2] if pins_west else box[0]
        middle = (x0 + x1) / 2
        facing = "west" if pins_west else "east"
        print("macro %s %s at (%.2f, %.2f), pin edge %s" % (name, orient, x, y, facing))
        if abs(pin_edge - middle) >= abs(far_edge - middle):
            failures.append("macro %s (%s) has its pin edge %s, away from the logic" % (name, orient, facing))
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(b[0] <= max(x0, keep_out[0]) + 0.001 and b[1] <= max(y0, keep_out[1]) + 0.001 and
                      b[2] >= min(x1, keep_out[2]) - 0.001 and b[3] >= min(y1, keep_out[3]) - 0.001 for b in blockages)
        if not covered:
            failures.append("macro %s has no placement blockage over its %.1f um halo" % (name, halo))
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if name < other and overlaps(box, other_box):
                failures.append("macros %s and %s overlap" % (name, other))
    inside = 0
    for name, (master, place) in components.items():
        if name in macros or place is None or master not in cells:
            continue
        w, h = cells[master]["size"]
        cell_box = (place[0], place[1], place[0] + w, place[1] + h)
        for box in boxes.values():
            if overlaps(cell_box, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)):
                inside += 1
                break
    if inside:
        failures.append("%d cells lie inside macro halos" % inside)

    # pins: link edge south, crossbar edge north, the clock at the middle of the crossbar edge
    top_layer = int(args.top_layer[1:])
    for name, (layers, place) in pins.items():
        for layer in layers:
            if not layer.startswith("M") or int(layer[1:]) > top_layer:
                failures.append("pin %s is on %s, above %s" % (name, layer, args.top_layer))
        if name in ("VDD", "VSS") or place is None:
            if place is None and name not in ("VDD", "VSS"):
                failures.append("pin %s is not placed" % name)
            continue
        want = "south" if name.startswith("lnk_") else "north"
        side = "south" if place[1] <= y0 + 0.5 else "north" if place[1] >= y1 - 0.5 else "west or east"
        if side != want:
            failures.append("pin %s is on the %s edge, its interface belongs on the %s" % (name, side, want))
    clock = pins.get("core_clk", (None, None))[1]
    if clock is None or abs(clock[0] - (x0 + x1) / 2) > 1.0:
        failures.append("core_clk is not at the middle of the crossbar edge")

    # routing layers of the settings and the grid
    if settings.get("max_layer", [""])[0] != args.top_layer:
        failures.append("the flow's top routing layer is %s, not %s" % (settings.get("max_layer"), args.top_layer))
    for layer in special_layers:
        if layer.startswith("M") and int(layer[1:]) > top_layer:
            failures.append("the supply grid uses %s, above %s" % (layer, args.top_layer))

    # scan chains, traced through buffers from each scan input to its scan output
    readers = defaultdict(list)
    driven = {}
    inst_nets = defaultdict(dict)
    for net, connections in nets.items():
        for inst, pin in connections:
            inst_nets[inst][pin] = net
            readers[net].append((inst, pin))
    avoid = [p.replace("*", ".*") for p in settings.get("scan_avoid_last", [])]

    def next_stage(net):
        found, seen, pending = [], set(), [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in readers[current]:
                master = components.get(inst, ("", None))[0]
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif BUFFER.match(master) and pin == "A" and "Y" in inst_nets[inst]:
                    pending.append(inst_nets[inst]["Y"])
                elif pin == "SI" or (master.startswith(("DLL", "DHL")) and pin == "D"):
                    found.append((inst, pin))
        return found

    chains = 0
    for index in range(args.chains + 8):
        port = "scan_in[%d]" % index
        if port not in pins:
            break
        net = next((n for n, c in nets.items() if ("PIN", port) in c), None)
        length, last, ended = 0, None, None
        while net is not None and length < 100000:
            stages = [s for s in next_stage(net) if s[0] != "PIN"]
            if len(stages) != 1:
                break
            inst, pin = stages[0]
            master = components[inst][0]
            if master.startswith(("DLL", "DHL")):
                outputs = next_stage(inst_nets[inst].get("Q", ""))
                ended = next((p for i, p in outputs if i == "PIN"), None)
                break
            length += 1
            last = inst
            net = inst_nets[inst].get("QN") or inst_nets[inst].get("Q")
        if ended == "scan_out[%d]" % index and length:
            chains += 1
            print("chain %d: %d flops, lockup latch to %s" % (index, length, ended))
            if any(re.fullmatch(p, last.replace("\\", "")) for p in avoid):
                failures.append("chain %d ends on a synchronizer's first stage %s" % (index, last))
        else:
            print("chain %d: not stitched (%d flops traced)" % (index, length))
    if chains != args.chains:
        failures.append("%d scan chains stitched, %d wanted" % (chains, args.chains))

    for failure in failures:
        print("FAIL: " + failure)
    if failures:
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
