import re
import sys

import pya


def merge():
    tech = pya.Technology()
    tech.load(tech_file)
    layout = pya.Layout()
    layout.read(in_def, tech.load_layout_options)
    top_index = layout.cell(design).cell_index()

    # the DEF reader fills each cell with its LEF view; only the vias it draws are kept
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for name in cells.split():
        layout.read(name)
    library = {cell.name for cell in layout.each_cell() if not cell.is_empty()}

    # the partition's cells take the library's layouts where the names match and are copied under
    # a name of their own otherwise, so that its vias never merge with the top's
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    block_top = block_layout.cell(block)
    mapping = pya.CellMapping()
    copied = []
    for index in [block_top.cell_index()] + sorted(block_top.called_cells()):
        name = block_layout.cell(index).name
        if index == block_top.cell_index():
            target = layout.cell(block)
            copied.append((index, target))
        elif name in library and not name.startswith("VIA_"):
            target = layout.cell(name)
        else:
            target = layout.create_cell(f"{name}_{block}" if layout.has_cell(name) else name)
            copied.append((index, target))
        mapping.map(index, target.cell_index())
    layers = pya.LayerMapping()
    layers.create(layout, block_layout)
    for index, target in copied:
        source = block_layout.cell(index)
        target.copy_shapes(source, layers)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping.cell_mapping(instance.cell_index)
            target.insert(array)

    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(design).copy_tree(layout.cell(design))

    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in merged.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"[ERROR] cell {cell.name} has no layout")
            errors += 1
        if cell.name != design and cell.parent_cells() == 0:
            print(f"[ERROR] cell {cell.name} is placed nowhere")
            errors += 1
    merged.write(out_file)
    print(f"[INFO] {out_file}: {merged.cells()} cells, {errors} errors")
    return errors


sys.exit(1 if merge() else 0)
