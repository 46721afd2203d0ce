#!/usr/bin/env python3
"""The plane's abstract as an L, from the abstract that the layout tool writes over the whole die."""
import argparse
import re

# an obstruction counts as wide metal, which M3 and M5 keep these spaces from (um)
CLEARANCE = {"M3": 0.036, "M5": 0.072}
EPSILON = 1e-6


def read_supply(path):
    notch = None
    straps = {}
    for line in open(path):
        words = line.split()
        if words[0] == "notch":
            notch = tuple(float(value) for value in words[1:5])
        else:
            straps.setdefault(words[0], []).append((words[1], tuple(float(value) for value in words[2:6])))
    if notch is None:
        raise SystemExit(f"{path}: no notch")
    return notch, straps


def signal_pins(text):
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT[^\n]*\n)+)", body + "\n"):
            for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", rects):
                pins.setdefault(layer, []).append(tuple(float(value) for value in box))
    return pins


def ways(pins, layer, width, height, notch):
    """A slot from each pin to the edge of the L that it faces, as wide as the pin and its clearance."""
    gap = CLEARANCE.get(layer, 0.0)
    found = []
    for x0, y0, x1, y1 in pins.get(layer, []):
        under_notch = x0 >= notch[0] - EPSILON
        edges = [0.0, notch[1] if under_notch else height]
        edge = min(edges, key=lambda y: min(abs(y - y0), abs(y - y1)))
        found.append((x0 - gap, min(y0, edge), x1 + gap, max(y1, edge)))
    return found


def l_minus(width, height, notch, holes):
    """Rectangles that cover the L less the holes: a grid on every edge, solid cells merged into runs
    along x, and equal runs of neighbouring bands merged along y."""
    def clip(value, high):
        return round(min(max(value, 0.0), high), 6)

    holes = [(clip(x0, width), clip(y0, height), clip(x1, width), clip(y1, height)) for x0, y0, x1, y1 in holes]
    xs = sorted({0.0, round(width, 6), round(notch[0], 6)} | {value for hole in holes for value in (hole[0], hole[2])})
    ys = sorted({0.0, round(height, 6), round(notch[1], 6)} | {value for hole in holes for value in (hole[1], hole[3])})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    open_cells = set()
    for x0, y0, x1, y1 in holes:
        for i in range(column[x0], column[x1]):
            for j in range(row[y0], row[y1]):
                open_cells.add((i, j))

    def solid(i, j):
        in_notch = xs[i] >= notch[0] - EPSILON and ys[j] >= notch[1] - EPSILON
        return not in_notch and (i, j) not in open_cells

    boxes = []
    growing = {}
    for j in range(len(ys) - 1):
        runs = []
        i = 0
        while i < len(xs) - 1:
            if not solid(i, j):
                i += 1
                continue
            first = i
            while i < len(xs) - 1 and solid(i, j):
                i += 1
            runs.append((xs[first], xs[i]))
        for run in [run for run in growing if run not in runs]:
            boxes.append((run[0], growing.pop(run), run[1], ys[j]))
        for run in runs:
            growing.setdefault(run, ys[j])
    for run, bottom in growing.items():
        boxes.append((run[0], bottom, run[1], ys[-1]))
    return boxes


def rect(box):
    return "     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--covered", required=True, help="abstract with every used layer blocked over the die")
    parser.add_argument("--supply", required=True, help="notch and supply straps of the layout")
    parser.add_argument("--open", nargs="*", default=[], help="layers left free of obstructions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.covered).read()
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    notch, straps = read_supply(args.supply)
    pins = signal_pins(text)

    # supply pins take the M8 straps beside the M9 ones that the tool wrote
    for net, shapes in straps.items():
        added = [shape for layer, shape in shapes if layer == "M8"]
        if not added:
            continue
        pattern = re.compile(rf"(\n  PIN {net}\n.*?\n    PORT\n.*?)(\n    END\n)", re.S)
        if not pattern.search(text):
            raise SystemExit(f"{args.covered}: no pin {net}")
        lines = "\n      LAYER M8 ;\n" + "\n".join("   " + rect(box) for box in added)
        text = pattern.sub(lambda match: match.group(1) + lines + match.group(2), text, count=1)

    # obstructions over the L alone, with the outline last: a reader whose technology has no OVERLAP
    # layer drops the rest of OBS after it
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    layers = re.findall(r"    LAYER (\S+) ;", text[start:end])
    section = ["", "  OBS"]
    for layer in layers:
        if layer in args.open:
            continue
        section.append(f"    LAYER {layer} ;")
        section.extend(rect(box) for box in l_minus(width, height, notch, ways(pins, layer, width, height, notch)))
    outline = [(0.0, 0.0), (width, 0.0), (width, notch[1]), (notch[0], notch[1]), (notch[0], height), (0.0, height)]
    section.append("    LAYER OVERLAP ;")
    section.append("     POLYGON  " + " ".join(f"{x:.3f} {y:.3f}" for x, y in outline) + " ;")
    open(args.out, "w").write(text[:start] + "\n".join(section) + text[end:])


main()
