"""Layout picture from a DEF"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

NAME_PROPERTY = 1
TRUNK_MARK_PIXELS = 7
LEAF_MARK_PIXELS = 3
LABEL_CHARACTER_PIXELS = 7

# Picture layers in drawing order: name, frame colour, fill colour, stipple and frame width
# Stipple 0 is a solid fill and 1 leaves the shape hollow.
PICTURE_LAYERS = [
    ("cells", 0xb4b4b4, 0xb4b4b4, 0, 1),
    ("macros", 0x1f3f7f, 0xe6ecf6, 0, 2),
    ("wires", 0xb8d0e8, 0xb8d0e8, 0, 1),
    ("straps", 0xf0b878, 0xf0b878, 0, 1),
    ("pins", 0x404040, 0x404040, 0, 1),
    ("clock leaves", 0xf08080, 0xf08080, 0, 1),
    ("clock trunk", 0xa00000, 0xa00000, 0, 2),
    ("leaf cells", 0x000000, 0x000000, 0, 1),
    ("trunk cells", 0x000000, 0xffd000, 0, 1),
    ("labels", 0x1f3f7f, 0x1f3f7f, 1, 1),
    ("die", 0x000000, 0x000000, 1, 1),
]


def fail(message):
    sys.exit(f"layout_image: {message}")


def read_def_sections(path):
    """Return the design name, declared and found counts, and the clock nets with the cells on them"""
    design = None
    declared = {}
    found = {"COMPONENTS": 0, "NETS": 0, "SPECIALNETS": 0}
    clock_nets = set()
    special_nets = set()
    members = {}
    section = None
    name = None
    statement = []
    ended = False

    # Scan the statements of the component and net sections
    with open(path, errors="replace") as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN" and len(words) > 1:
                    design = words[1]
                elif words[0] in found and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] == "-":
                found[section] += 1
                name = words[1]
                statement = []
            if section == "COMPONENTS":
                continue
            if section == "SPECIALNETS" and words[0] == "-":
                special_nets.add(name)
            if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line or "NEW" == words[0]:
                continue
            statement.append(line)
            if "USE CLOCK" in line:
                clock_nets.add(name)
                members[name] = statement

    # Collect the cells on each clock net
    cells_on_clock = {}
    for net in clock_nets:
        text = " ".join(members[net])
        for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
            if instance not in ("PIN", "*"):
                cells_on_clock.setdefault(instance.replace("\\", ""), set()).add(net)
    return design, declared, found, ended, clock_nets, special_nets, cells_on_clock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("lef_files", nargs="+", help="technology LEF first")
    parser.add_argument("--macro", action="append", default=[], help="macro or partition cell name, drawn apart")
    parser.add_argument("--straps", nargs="+", default=["M5", "M5.PIN"], help="layers of the power straps")
    parser.add_argument("--pins", nargs="+", default=["M4.PIN"], help="layers of the signal pins")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--wires", nargs="*", metavar="LAYER",
                        help="draw the signal wires faintly, on M2 to M4 unless layers are given")
    parser.add_argument("--clock", action="store_true", help="draw the clock nets and mark the clock tree cells")
    parser.add_argument("--leave-out", help="pattern of cells not drawn, such as fill")
    arguments = parser.parse_args()
    leave_out = re.compile(arguments.leave_out) if arguments.leave_out else None
    wire_layers = (arguments.wires or ["M2", "M3", "M4"]) if arguments.wires is not None else []

    # Check the DEF's structure before drawing it
    # A DEF cut short still loads in KLayout, so the section counts are compared here.
    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF at {arguments.def_file}")
    print(f"scanning {arguments.def_file}")
    design, declared, found, ended, clock_nets, special_nets, cells_on_clock = read_def_sections(arguments.def_file)
    if design is None or not ended:
        fail(f"{arguments.def_file} has no DESIGN statement or no END DESIGN")
    for section in ["COMPONENTS", "NETS"]:
        if declared.get(section) != found[section]:
            fail(f"{section} declares {declared.get(section)} and holds {found[section]}")
    if arguments.clock and not clock_nets:
        fail("no net with USE CLOCK in the DEF")

    # Read the DEF over the LEF abstracts
    # Cells take their outlines from LEF, because a FOREIGN statement would
    # otherwise leave them as empty placeholders.
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef_files]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = NAME_PROPERTY
    options.lefdef_config.produce_inst_names = True
    options.lefdef_config.inst_property_name = NAME_PROPERTY
    print(f"reading {arguments.def_file}")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    if top is None or top.name != design:
        fail(f"the DEF gave no top cell named {design}")
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        fail("the LEF abstracts gave no cell outlines")

    # Draw cells and macros as boxes
    # The LEF abstracts have no drawn content, so the boxes stand in for them.
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(number, 0) for number, (name, *_) in enumerate(PICTURE_LAYERS, start=1)}
    die = top.bbox()
    pixel = max(die.width(), die.height()) / arguments.width
    components = 0
    macros = {}
    tree_cells = {}
    for instance in top.each_inst():
        if instance.cell.name.startswith("VIA_"):
            continue
        components += 1
        if leave_out and leave_out.match(instance.cell.name):
            continue
        box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
        name = str(instance.property(NAME_PROPERTY)).replace("\\", "")
        if instance.cell.name in arguments.macro:
            canvas.shapes(layers["macros"]).insert(box)
            macros[name] = box
        elif not box.empty():
            canvas.shapes(layers["cells"]).insert(box)
            if len(cells_on_clock.get(name, ())) >= 2:
                tree_cells[name] = box.center()
    canvas.shapes(layers["die"]).insert(die)
    if components != declared["COMPONENTS"]:
        fail(f"KLayout read {components} of the DEF's {declared['COMPONENTS']} components")
    missing = sorted(set(arguments.macro) - {instance.cell.name for instance in top.each_inst()})
    if missing:
        fail(f"no instance of {', '.join(missing)}")

    # Label each macro by the first part of its name where that part is its own
    # Banks of one block share the first part, so they stay unlabelled.
    heads = [re.split(r"[./]", name)[0] for name in macros]
    for (name, box), text in zip(macros.items(), heads):
        if heads.count(text) > 1:
            continue
        wide = box.width() > pixel * LABEL_CHARACTER_PIXELS * len(text)
        anchor = box.center() if wide else db.Point(box.left + int(pixel * 3), box.center().y)
        label = db.Text(text, db.Trans(anchor))
        label.halign = db.HAlign.HAlignCenter if wide else db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignCenter
        canvas.shapes(layers["labels"]).insert(label)

    # Split the clock nets into the trunk and the leaves
    # A trunk net reaches only tree cells and macros, and a leaf net reaches a register.
    leaves = set()
    for instance, nets in cells_on_clock.items():
        if len(nets) < 2 and instance not in macros:
            leaves |= nets

    # Mark the tree cells, those of the trunk larger
    for name, centre in tree_cells.items() if arguments.clock else []:
        kind, size = ("leaf cells", LEAF_MARK_PIXELS) if cells_on_clock[name] & leaves else ("trunk cells", TRUNK_MARK_PIXELS)
        canvas.shapes(layers[kind]).insert(db.Box(centre, centre).enlarged(int(pixel * size / 2)))

    # Sort the routed shapes by net into straps, pins, wires and clock
    # Power nets take the strap colour; other nets on a strap layer count as wires.
    counts = {"straps": 0, "pins": 0, "wires": 0, "clock leaves": 0, "clock trunk": 0}
    routed_layers = set(arguments.straps) | set(wire_layers)
    if arguments.clock:
        routed_layers |= {layout.get_info(index).name for index in layout.layer_indexes()
                          if re.fullmatch(r"M\d+", layout.get_info(index).name or "")}
    for source in sorted(routed_layers | set(arguments.pins)):
        index = layout.find_layer(db.LayerInfo(source))
        if index is None:
            continue
        for shape in top.shapes(index).each():
            net = shape.property(NAME_PROPERTY)
            if source in arguments.pins:
                target = "pins"
            elif arguments.clock and net in clock_nets:
                target = "clock leaves" if net in leaves else "clock trunk"
            elif source in arguments.straps and (net is None or net in special_nets):
                target = "straps"
            elif source in wire_layers and net not in special_nets:
                target = "wires"
            else:
                continue
            canvas.shapes(layers[target]).insert(shape)
            counts[target] += 1
    if wire_layers and counts["wires"] == 0:
        fail(f"no routed signal wires on {' '.join(wire_layers)}")
    if arguments.clock and counts["clock leaves"] + counts["clock trunk"] == 0:
        fail("the clock nets carry no routed wires")

    # Show the picture layers in fixed colours
    view = lay.LayoutView()
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#1f3f7f")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(die.height() * layout.dbu / 25))
    view.set_config("background-color", "#ffffff")
    view.set_config("drawing-workers", "1")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, frame, fill, stipple, width) in enumerate(PICTURE_LAYERS, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = stipple
        properties.width = width
        properties.transparent = name in ("wires", "clock leaves")
        view.insert_layer(view.end_layers(), properties)

    # Save the whole die at the requested width
    view.max_hier()
    view.zoom_box(die.to_dtype(layout.dbu).enlarged(pixel * 4 * layout.dbu, pixel * 4 * layout.dbu))
    height = max(1, int(arguments.width * die.height() / die.width()))
    view.save_image(arguments.png_file, arguments.width, height)
    print(f"drew {len(macros)} macros and {counts['wires']} wire shapes")
    if arguments.clock:
        print(f"drew {len(clock_nets)} clock nets, {len(clock_nets) - len(leaves)} of them in the trunk, "
              f"with {counts['clock leaves'] + counts['clock trunk']} shapes, and marked {len(tree_cells)} tree cells")
    print(f"wrote {arguments.png_file} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
