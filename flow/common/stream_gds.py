"""GDS stream from a routed DEF"""

import argparse
import os
import re
import sys

import klayout.db as db


def same_cell(first, first_cell, second, second_cell):
    """True if two cells hold the same shapes and the same placements of same-named cells"""
    for layer in second.layer_indexes():
        info = second.get_info(layer)
        target = first.find_layer(info)
        theirs = db.Region(second_cell.shapes(layer))
        ours = db.Region() if target is None else db.Region(first_cell.shapes(target))
        if not (ours ^ theirs).is_empty():
            return False
    for layer in first.layer_indexes():
        if second.find_layer(first.get_info(layer)) is None and not first_cell.shapes(layer).is_empty():
            return False
    placements = [sorted((layout.cell(inst.cell_index).name, str(inst.cplx_trans)) for inst in cell.each_inst())
                  for layout, cell in ((first, first_cell), (second, second_cell))]
    return placements[0] == placements[1]


def merge_cells(layout, path):
    """Fill the empty cells of layout from a GDS, and hold every cell that already has layout to the GDS's"""
    source = db.Layout()
    source.read(path)
    if abs(source.dbu - layout.dbu) > 1e-12:
        sys.exit(f"stream_gds: {path} has a database unit of {source.dbu}, the DEF {layout.dbu}")

    # Keep a cell that already has layout and stop if the GDS draws it differently.
    # A plain read adds a same-named cell's shapes to the one there, which draws the kit's
    # cells that a partition carries twice and would unite a top via with a different one.
    mapped = {}
    conflicts = []
    for source_index in source.each_cell_bottom_up():
        source_cell = source.cell(source_index)
        target_cell = layout.cell(source_cell.name)
        if target_cell is not None and not target_cell.is_empty():
            if not same_cell(layout, target_cell, source, source_cell):
                conflicts.append(source_cell.name)
            mapped[source_index] = target_cell.cell_index()
            continue
        if target_cell is None:
            target_cell = layout.create_cell(source_cell.name)
        mapped[source_index] = target_cell.cell_index()

        # Copy the shapes and the placements
        for layer in source.layer_indexes():
            if not source_cell.shapes(layer).is_empty():
                target_cell.shapes(layout.layer(source.get_info(layer))).insert(source_cell.shapes(layer))
        for inst in source_cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapped[inst.cell_index]
            target_cell.insert(array)
    if conflicts:
        for name in conflicts:
            print(f"error: {name} in {path} differs from the cell of that name already read")
        sys.exit(f"stream_gds: {len(conflicts)} cells of {path} collide with different cells of the same name")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF abstract, technology first")
    parser.add_argument("--cells", action="append", required=True, help="cell layout GDS")
    parser.add_argument("--allow-empty", action="append", default=[], help="pattern of a cell that has no layout")
    arguments = parser.parse_args()
    for path in [arguments.def_file, arguments.technology, *arguments.lef, *arguments.cells]:
        if not os.path.isfile(path):
            sys.exit(f"stream_gds: missing {path}")

    # Read the DEF with the kit's layer map
    # The technology names its LEF files relative to the DEF's folder, so the
    # abstracts are given here by absolute path, or the vias would be lost.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    print(f"reading {arguments.def_file}", flush=True)
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"stream_gds: the DEF gave {len(top_cells)} top cells")
    top = top_cells[0]

    # Empty the abstract cells, keeping the vias the DEF reader built
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell layouts over them
    for path in arguments.cells:
        print(f"merging {path}", flush=True)
        merge_cells(layout, path)

    # Copy the design's tree alone into the stream
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream_top = stream.create_cell(top.name)
    stream_top.copy_tree(top)

    # Stop on a cell without layout, unless it is named as one
    allowed = [re.compile(pattern) for pattern in arguments.allow_empty]
    errors = 0
    for cell in stream.each_cell():
        if not cell.is_empty():
            continue
        if any(pattern.fullmatch(cell.name) for pattern in allowed):
            print(f"warning: {cell.name} has no layout and stays empty, as allowed")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    for cell in stream.each_cell():
        if cell.name != top.name and cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors, no GDS written")

    stream.write(arguments.gds_file)
    print(f"wrote {arguments.gds_file}, {stream.cells()} cells")


if __name__ == "__main__":
    main()
