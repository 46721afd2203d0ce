#!/usr/bin/env python3
"""Check that every pin of a block's LEF has drawn metal over each of its boxes and a label in the GDS."""
import argparse
import re
import sys

import klayout.db as db

from figures import Judge


def read_pins(path):
    """{macro: {pin: [(layer, x1, y1, x2, y2) in um]}} from the LEF's PIN and PORT records."""
    macros = {}
    macro = pin = layer = None
    in_port = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro][pin] = []
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "END" and in_port and len(words) == 1:
                in_port = False
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif in_port and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif in_port and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != ";"]
                macros[macro][pin].append((layer, *numbers[-4:]))
            elif in_port and words[0] in ("POLYGON", "VIA"):
                macros[macro][pin].append((layer, words[0]))
    return macros


def read_layer_map(path):
    """{'M3': (30, 0), 'M3.LABEL': (30, 2), ...} from the LEF/DEF layer map of a KLayout technology file."""
    with open(path) as tech:
        text = tech.read()
    found = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not found:
        return {}
    pairs = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", found.group(1))
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True, help="technology file whose LEF/DEF layer map made the GDS")
    parser.add_argument("--cell", help="macro and top cell name (default: the LEF's only macro)")
    args = parser.parse_args()

    judge = Judge("pin shapes")
    macros = read_pins(args.lef)
    if args.cell:
        cell_name = args.cell
    elif len(macros) == 1:
        cell_name = next(iter(macros))
    else:
        judge.fail(f"{args.lef} has {len(macros)} macros, name one with --cell")
        return judge.finish()
    pins = macros.get(cell_name)
    if not pins:
        judge.fail(f"{args.lef}: no pins in macro {cell_name}")
        return judge.finish()
    layer_map = read_layer_map(args.lyt)
    if not layer_map:
        judge.fail(f"{args.lyt}: no LEF/DEF layer map")
        return judge.finish()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(cell_name)
    if cell is None:
        judge.fail(f"{args.gds}: no cell {cell_name}")
        return judge.finish()
    scale = 1.0 / layout.dbu

    # labels of the top cell, by layer
    labels = {}
    for layer_name in {box[0] for boxes in pins.values() for box in boxes}:
        key = layer_map.get(f"{layer_name}.LABEL")
        if key is None:
            continue
        index = layout.find_layer(*key)
        if index is None:
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault((layer_name, text.string), []).append(db.Point(text.x, text.y))

    boxes_checked = 0
    without_metal = []
    without_label = []
    for name, boxes in sorted(pins.items()):
        if not boxes:
            judge.fail(f"pin {name}: no port shape in the LEF")
            continue
        labelled = False
        bare = []
        for entry in boxes:
            layer_name = entry[0]
            if len(entry) != 5:
                judge.fail(f"pin {name}: {entry[1]} on {layer_name} is not checked, only RECT is")
                continue
            box = db.Box(*(round(value * scale) for value in entry[1:]))
            boxes_checked += 1
            key = layer_map.get(layer_name)
            index = layout.find_layer(*key) if key else None
            if index is None:
                bare.append(f"{layer_name} has no drawn layer in the GDS")
                continue
            metal = db.Region(cell.begin_shapes_rec_touching(index, box))
            uncovered = db.Region(box) - metal
            if not uncovered.is_empty():
                bare.append(f"{layer_name} box {box.to_dtype(layout.dbu)} has {uncovered.area() * layout.dbu ** 2 * 1e6:.0f} nm2 "
                            "without metal")
            if any(box.contains(point) for point in labels.get((layer_name, name), [])):
                labelled = True
        if bare:
            without_metal.append(name)
            judge.fail(f"pin {name}: {'; '.join(bare)}")
        if not labelled:
            without_label.append(name)
            judge.fail(f"pin {name}: no label on any of its boxes")

    print(f"{cell_name}: {len(pins)} pins, {boxes_checked} boxes, {len(without_metal)} pins without metal, "
          f"{len(without_label)} pins without a label")
    judge.figures.append(f"{len(pins)} pins of {cell_name} with metal and a label")
    return judge.finish()


if __name__ == "__main__":
    sys.exit(main())
