"""Layout picture from a DEF"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Picture layers: name, source layers, frame colour, fill colour and stipple
# The straps and pins take their source layers from the options.
PICTURE_LAYERS = [
    ("cells", None, 0x909090, 0xc8c8c8, 0),
    ("macros", None, 0x1f3f7f, 0x4f6fbf, 0),
    ("straps", None, 0xe08020, 0xe08020, 0),
    ("pins", None, 0xc00000, 0xc00000, 0),
    ("die", None, 0x000000, 0x000000, 1),
]

# Wire layers, drawn over the cells on request
WIRE_LAYERS = [
    ("horizontal wires", ["M2", "M4"], 0x2f8f4f, 0x2f8f4f, 0),
    ("vertical wires", ["M3"], 0x6f3fbf, 0x6f3fbf, 0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+", help="technology LEF first")
    parser.add_argument("--macro", action="append", default=[], help="macro or partition cell name, drawn apart")
    parser.add_argument("--straps", nargs="+", default=["M5", "M5.PIN"], help="layers of the power straps")
    parser.add_argument("--pins", nargs="+", default=["M4.PIN"], help="layers of the signal pins")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--wires", action="store_true", help="draw the signal wires on M2 to M4 too")
    parser.add_argument("--leave-out", help="pattern of cells not drawn, such as fill")
    arguments = parser.parse_args()
    sources = {"straps": arguments.straps, "pins": arguments.pins}
    picture_layers = [(name, sources.get(name, layers), *colours) for name, layers, *colours in PICTURE_LAYERS]
    if arguments.wires:
        picture_layers = picture_layers[:2] + WIRE_LAYERS + picture_layers[2:]
    leave_out = re.compile(arguments.leave_out) if arguments.leave_out else None

    # Read the DEF over the LEF abstracts
    # Cells take their outlines from LEF, because a FOREIGN statement would
    # otherwise leave them as empty placeholders.
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    print(f"reading {arguments.def_file}")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("layout_image: the DEF gave no top cell")

    # Draw cells and macros as boxes, and copy straps and pins
    # The LEF abstracts have no drawn content, so the boxes stand in for them.
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {}
    for number, (name, sources, _, _, _) in enumerate(picture_layers, start=1):
        layers[name] = picture.layer(number, 0)
        for source in sources or []:
            index = layout.find_layer(db.LayerInfo(source))
            if index is not None:
                canvas.shapes(layers[name]).insert(top.shapes(index))
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit("layout_image: the LEF abstracts gave no cell outlines")
    macros = 0
    for instance in top.each_inst():
        if leave_out and leave_out.match(instance.cell.name):
            continue
        box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
        if instance.cell.name in arguments.macro:
            canvas.shapes(layers["macros"]).insert(box)
            macros += 1
        elif not box.empty():
            canvas.shapes(layers["cells"]).insert(box)
    canvas.shapes(layers["die"]).insert(top.bbox())
    missing = sorted(set(arguments.macro) - {instance.cell.name for instance in top.each_inst()})
    if missing:
        sys.exit(f"layout_image: no instance of {', '.join(missing)}")

    # Show the picture layers in fixed colours
    view = lay.LayoutView()
    for key in ["grid-visible", "text-visible"]:
        view.set_config(key, "false")
    view.set_config("background-color", "#ffffff")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (_, _, frame, fill, stipple) in enumerate(picture_layers, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = stipple
        view.insert_layer(view.end_layers(), properties)

    # Save the whole die at the requested width
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png_file, arguments.width, height)
    print(f"wrote {arguments.png_file} ({arguments.width} x {height}), {macros} macros")


if __name__ == "__main__":
    main()
