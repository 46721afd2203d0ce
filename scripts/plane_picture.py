#!/usr/bin/env python3
"""Picture of the assembled plane: die, partitions, register files, cells and the H-tree."""
import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

from layout import NOT_LOGIC, LayoutError, read_def, read_lef

BACKGROUND = (255, 255, 255)
DIE = (232, 232, 228)
PARTITION = (206, 214, 226)
PARTITION_CELLS = (38, 84, 160)
BAND_CELLS = (34, 130, 70)
MACRO = (236, 140, 30)
MACRO_EDGE = (120, 60, 0)
OUTLINE = (60, 60, 60)
CLOCK = (255, 0, 140)
HALO = (255, 255, 255)
SPARE = (200, 20, 20)


def read_notch(text, scale, die):
    """The wiring blockage that takes a corner of the die, as (x1, y1, x2, y2) in um."""
    for found in re.finditer(r"- LAYER M1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        box = tuple(int(value) / scale for value in found.groups())
        if box[0] in (die[0], die[2]) or box[2] in (die[0], die[2]):
            if box[1] in (die[1], die[3]) or box[3] in (die[1], die[3]):
                return box
    raise LayoutError("no blockage on M1 takes a corner of the die")


def read_clock_wires(text, scale, prefix):
    """Segments (x1, y1, x2, y2) in um of every routed net whose name starts with the prefix."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise LayoutError("no NETS section")
    segments = []
    nets = 0
    for found in re.finditer(r"^\s*- (" + re.escape(prefix) + r"\S*) (.*?);", section.group(1), re.S | re.M):
        nets += 1
        for statement in re.split(r"\+ ROUTED|\bNEW\b", found.group(2))[1:]:
            statement = re.sub(r"RECT \( [^)]* \)", "", statement)
            last = None
            for point in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                x = last[0] if point[0] == "*" else int(point[0]) / scale
                y = last[1] if point[1] == "*" else int(point[1]) / scale
                if last and (x, y) != last:
                    segments.append((last[0], last[1], x, y))
                last = (x, y)
    return nets, segments


def leaf_boxes(layout, top, block, targets):
    """Boxes in um of the target cells placed anywhere under top, split by whether a block holds them."""
    boxes = {True: [], False: []}
    block_index = layout.cell(block).cell_index()
    iterator = top.begin_instances_rec()
    iterator.targets = targets
    while not iterator.at_end():
        box = iterator.dtrans() * iterator.inst_dtrans() * iterator.inst_cell().dbbox()
        inside = any(element.cell_inst().cell_index == block_index for element in iterator.path())
        boxes[inside].append((box.left, box.bottom, box.right, box.top))
        iterator.next()
    return {key: np.array(value, dtype=float).reshape(-1, 4) for key, value in boxes.items()}


def coverage(boxes, shape, scale, oversample):
    """Share of each pixel that the boxes cover, from their corners summed over a finer grid."""
    height, width = shape
    grid = np.zeros((height * oversample + 1, width * oversample + 1), dtype=np.float32)
    fine = np.rint(boxes * scale * oversample).astype(int)
    fine[:, 0::2] = fine[:, 0::2].clip(0, width * oversample)
    fine[:, 1::2] = fine[:, 1::2].clip(0, height * oversample)
    x1, y1, x2, y2 = fine.T
    np.add.at(grid, (y1, x1), 1)
    np.add.at(grid, (y1, x2), -1)
    np.add.at(grid, (y2, x1), -1)
    np.add.at(grid, (y2, x2), 1)
    grid = grid.cumsum(0).cumsum(1)[:-1, :-1]
    return grid.reshape(height, oversample, width, oversample).mean(axis=(1, 3)).clip(0, 1)


def fill(image, box, scale, colour, grow=0.0):
    """Box in um, grown by a number of pixels."""
    x1, y1, x2, y2 = (int(round(value * scale + offset)) for value, offset in zip(box, (-grow, -grow, grow, grow)))
    image[max(y1, 0):max(y2, y1 + 1), max(x1, 0):max(x2, x1 + 1)] = colour


def frame(image, box, scale, colour):
    x1, y1, x2, y2 = (int(round(value * scale)) for value in box)
    image[y1:y2, [x1, x2 - 1]] = colour
    image[[y1, y2 - 1], x1:x2] = colour


def write_png(path, image):
    """Palette PNG, since the picture has few colours and compresses far better that way."""
    colours, index = np.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        raise LayoutError(f"{len(colours)} colours, a palette holds 256")
    rows = index.reshape(image.shape[:2]).astype(np.uint8)
    raw = np.hstack([np.zeros((rows.shape[0], 1), dtype=np.uint8), rows]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 3, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours.astype(np.uint8).tobytes())
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the assembled plane")
    parser.add_argument("--def", dest="def_file", required=True, help="the plane's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and register-file LEFs")
    parser.add_argument("--block", default="chp_port")
    parser.add_argument("--clock-nets", default="clk_hop_")
    parser.add_argument("--clock-cells", default=r"clk_htree_|clk_top_tap")
    parser.add_argument("--port-def", help="the partition's routed DEF, for its spare groups")
    parser.add_argument("--spares", default=r"spare_g\d+_tie$", help="one cell of each spare group")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components = read_def(args.def_file)
    text = open(args.def_file).read()
    scale_def = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    notch = read_notch(text, scale_def, die)
    nets, wires = read_clock_wires(text, scale_def, args.clock_nets)
    del text
    clock_cells = []
    for name, (master, x, y, _orient) in components.items():
        if re.match(args.clock_cells, name):
            width, height, _kind = masters[master]
            clock_cells.append((x, y, x + width, y + height))

    spare_points = [(x, y) for name, (_master, x, y, _orient) in components.items()
                    if re.match(args.spares, name) and x is not None]
    port_spares = []
    if args.port_def:
        _port_die, port_components = read_def(args.port_def)
        port_spares = [(x, y) for name, (_master, x, y, _orient) in port_components.items()
                       if re.match(args.spares, name) and x is not None]
        if not port_spares:
            raise LayoutError(f"{args.port_def}: no spare groups")

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise LayoutError(f"{args.gds}: {error}")
    top = layout.top_cell()
    if not layout.has_cell(args.block):
        raise LayoutError(f"{args.gds}: no cell {args.block}")

    # logic cells of both levels; the register files have no layout, so their outlines come
    # from their placement in the GDS and the size in their LEF
    logic = [cell.cell_index() for cell in layout.each_cell()
             if cell.name in masters and not masters[cell.name][2].startswith(NOT_LOGIC + ("BLOCK",))]
    cells = leaf_boxes(layout, top, args.block, logic)
    partitions = []
    macros = []
    for instance in top.each_inst():
        if instance.cell.name != args.block:
            continue
        box = instance.dbbox()
        partitions.append((box.left, box.bottom, box.right, box.top))
        for x, y in port_spares:
            point = instance.dcplx_trans * db.DPoint(x, y)
            spare_points.append((point.x, point.y))
        for inner in instance.cell.each_inst():
            width, height, kind = masters.get(inner.cell.name, (0, 0, ""))
            if kind.startswith("BLOCK"):
                box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans * inner.dcplx_trans)
                macros.append((box.left, box.bottom, box.right, box.top))
    if not (len(cells[False]) and len(cells[True]) and partitions and macros and wires and clock_cells):
        raise LayoutError(f"{args.gds}: top cells, partition cells, partitions, register files, clock wires or "
                          "clock cells missing")

    # pixel grid with the die's origin in the margin's corner
    margin = 10
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale)) + 2 * margin
    shape = (height, args.width)
    shift = np.array([margin / scale - die[0], margin / scale - die[1]] * 2)

    def place(box):
        return tuple(np.array(box) + shift)

    image = np.empty(shape + (3,), dtype=float)
    image[:] = BACKGROUND
    fill(image, place(die), scale, DIE)
    fill(image, place(notch), scale, BACKGROUND)
    for box in partitions:
        fill(image, place(box), scale, PARTITION)

    # cells in four shades of their colour by how much of each pixel they cover
    for inside, colour in ((False, BAND_CELLS), (True, PARTITION_CELLS)):
        share = coverage(cells[inside] + shift, shape, scale, 4)
        share = np.ceil(np.sqrt(share) * 4) / 4
        image += share[..., None] * (np.array(colour, dtype=float) - image)

    for box in partitions:
        frame(image, place(box), scale, OUTLINE)
    for box in macros:
        fill(image, place(box), scale, MACRO_EDGE)
        fill(image, place(box), scale, MACRO, grow=-1)

    # clock wires and buffers over the rest, in a white halo that parts them from the cells
    wire_boxes = [place((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))) for x1, y1, x2, y2 in wires]
    marks = [place(((x1 + x2) / 2, (y1 + y2) / 2) * 2) for x1, y1, x2, y2 in clock_cells]
    for colour, grow in ((HALO, 1), (CLOCK, 0)):
        for boxes, half_width in ((wire_boxes, 2), (marks, 5)):
            for box in boxes:
                fill(image, box, scale, colour, grow=half_width + grow)

    # one mark for each spare group, over the cells
    spare_marks = [place((x, y, x, y)) for x, y in spare_points]
    for colour, grow in ((HALO, 1), (SPARE, 0)):
        for box in spare_marks:
            fill(image, box, scale, colour, grow=2 + grow)

    # die outline, with the notch's two edges
    x1, y1, x2, y2 = place(notch)
    frame(image, place(die), scale, OUTLINE)
    fill(image, (x1, y1, x2, y2), scale, BACKGROUND)
    fill(image, (x1, y1, x2, y1), scale, OUTLINE, grow=0.5)
    fill(image, (x1, y1, x1, y2), scale, OUTLINE, grow=0.5)

    write_png(args.out, np.rint(image[::-1]).astype(np.uint8))
    print(f"{args.out}: {args.width} x {height} px, {len(cells[False])} top cells, {len(cells[True])} partition cells, "
          f"{len(partitions)} partitions, {len(macros)} register files, {nets} clock nets in {len(wires)} segments, "
          f"{len(clock_cells)} clock cells, {len(spare_points)} spare groups")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except LayoutError as error:
        print(f"[ERROR] {error}")
        sys.exit(1)
