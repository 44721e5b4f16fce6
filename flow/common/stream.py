# ============================================================================
# stream.py : a level's GDS with the cells', memories' and partitions' layouts
# ============================================================================
"""Run as: klayout -zz -r stream.py -rd design_name=TOP -rd in_def=DEF
  -rd tech_file=LYT -rd layer_map=MAP -rd cell_files="GDS..."
  -rd block_files="GDS..." -rd allow_empty=REGEX -rd out_file=GDS

block_files is empty for a level without partitions. The file is written
without time stamps, so that the same database always gives the same bytes
and a sign-off run stays tied to the GDS that it judged.

Each cell is filled once, from the first file that holds it, so that cells
common to several memories or to a partition are not drawn twice. A
partition's layout is copied from its own final GDS, and its cells that the
top already holds are taken from the top's copy.
"""

import re
import sys

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def fill(target, source_cell, filled, names):
    """The index in target of source_cell, filled from source_cell if still empty."""
    name = names.get(source_cell.name, source_cell.name)
    cell = target.cell(name)
    if cell is not None and name in filled:
        return cell.cell_index()
    if cell is None:
        cell = target.create_cell(name)
    cell.copy_shapes(source_cell)
    source = source_cell.layout()
    for instance in source_cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = fill(target, source.cell(instance.cell_index), filled, names)
        cell.insert(array)
    filled.add(name)
    return cell.cell_index()


def same_shapes(one, other):
    """Whether two cells of two layouts draw the same shapes on every layer."""
    def footprint(cell):
        layout = cell.layout()
        return {(layout.get_info(layer).layer, layout.get_info(layer).datatype): pya.Region(cell.begin_shapes_rec(layer))
                for layer in layout.layer_indices() if not cell.bbox_per_layer(layer).empty()}
    first, second = footprint(one), footprint(other)
    return first.keys() == second.keys() and all((first[key] ^ second[key]).is_empty() for key in first)


def main():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    options.lefdef_config.map_file = layer_map

    # ========================================================================
    # Database
    # ========================================================================

    layout = pya.Layout()
    layout.read(in_def, options)
    top = layout.cell(design_name)

    # The DEF's own vias keep their shapes; every other cell is filled below
    filled = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_"):
            filled.add(cell.name)
        else:
            cell.clear()

    # ========================================================================
    # Cells and memories
    # ========================================================================

    for path in cell_files.split():
        source = read(path)
        for source_cell in source.each_cell():
            if layout.has_cell(source_cell.name) and source_cell.name not in filled:
                fill(layout, source_cell, filled, {})

    # ========================================================================
    # Partitions
    # ========================================================================

    # A partition's vias that differ from the top's same-named ones keep their
    # own shapes under a name of the partition's
    errors = 0
    blocks = []
    for path in block_files.split():
        source = read(path)
        for block in source.top_cells():
            if not layout.has_cell(block.name):
                print(f"[ERROR] {path} holds {block.name}, which the top does not place")
                errors += 1
                continue
            names = {}
            for source_cell in source.each_cell():
                name = source_cell.name
                if name.startswith("VIA_") and name in filled and not same_shapes(source_cell, layout.cell(name)):
                    names[name] = f"{block.name}_{name}"
            filled.discard(block.name)
            layout.cell(block.name).clear()
            fill(layout, block, filled, names)
            blocks.append(block.name)
            print(f"[INFO] {block.name} from {path}, {len(names)} vias renamed")

    # ========================================================================
    # Output
    # ========================================================================

    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(design_name).copy_tree(top)

    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in output.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"[ERROR] {cell.name} has no layout")
            errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print(f"[ERROR] {cell.name} is placed nowhere")
            errors += 1

    # Pin shapes count as metal only on the drawing datatype, so each pin
    # shape (datatype 2) is also drawn (datatype 0)
    added = 0
    own = [output.cell(name) for name in [design_name] + blocks]
    for layer in list(output.layer_indices()):
        info = output.get_info(layer)
        if info.datatype != 2:
            continue
        drawn = output.layer(info.layer, 0)
        for cell in own:
            for pin in pya.Region(cell.shapes(layer)).each():
                metal = pya.Region(cell.begin_shapes_rec_touching(drawn, pin.bbox()))
                missing = pya.Region(pin) - metal
                if not missing.is_empty():
                    cell.shapes(drawn).insert(missing)
                    added += 1
    print(f"[INFO] {added} pin shapes drawn on their metal")

    if errors:
        return 1
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    output.write(out_file, options)
    return 0


sys.exit(main())
