"""Hand-off view check"""

import argparse
import filecmp
import os
import re
import sys


def expand(name, msb, lsb):
    """Bit names of a bus, or the name alone for a scalar"""
    if msb in (None, ""):
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def lef_view(path, level):
    """Outline and pins of the block's macro, power pins apart"""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no MACRO {level}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"{path} has no SIZE for {level}")
    signals, supplies = set(), set()
    for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", macro.group(1), re.S | re.M):
        use = re.search(r"USE (\w+)", body)
        (supplies if use and use.group(1) in ("POWER", "GROUND") else signals).add(pin)
    return (float(size.group(1)), float(size.group(2))), signals, supplies


def liberty_pins(path, level):
    """Pin names of the block's cell, bus bits expanded from the bus types"""
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        start = re.search(r"bit_from : (\d+)", body)
        end = re.search(r"bit_to : (\d+)", body)
        if not start or not end:
            raise ValueError(f"{path} type {name} has no bit range")
        widths[name] = (start.group(1), end.group(1))
    cell = re.search(rf'cell \("?{re.escape(level)}"?\)', text)
    if not cell:
        raise ValueError(f"{path} has no cell {level}")
    pins = set()
    body = text[cell.end():]
    for name in re.findall(r'^    pin\("?([^")]+)"?\)', body, re.M):
        pins.add(name)
    for name, bus_type in re.findall(r'^    bus\("?(\w+)"?\) \{\s*bus_type : (\w+);', body, re.M):
        if bus_type not in widths:
            raise ValueError(f"{path} bus {name} has unknown type {bus_type}")
        pins.update(expand(name, *widths[bus_type]))
    library = re.search(r'^library \("?(\w+)"?\)', text, re.M)
    return (library.group(1) if library else None), pins


def verilog_ports(path, level):
    """Port bits of the block's module"""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(level)} \((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"{path} has no module {level}")
    names = [name.strip() for name in module.group(1).split(",")]
    ports = set()
    declared = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?);",
                                                module.group(2), re.M):
        ports.update(expand(name, msb, lsb))
        declared.add(name)
    missing = set(names) - declared
    if missing:
        raise ValueError(f"{path} declares no direction for {sorted(missing)[:5]}")
    return ports, module.group(2)


def gds_outline(path, level):
    """Size in microns of the block's cell in a GDS, None when the cell is missing"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(level)
    if cell is None:
        return None, [layout.cell(index).name for index in layout.each_top_cell()]
    box = cell.dbbox()
    return box, [layout.cell(index).name for index in layout.each_top_cell()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="one database's views")
    parser.add_argument("--level", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--fill", nargs="*", default=[], help="fill cell names that the netlist must not hold")
    arguments = parser.parse_args()
    level, folder = arguments.level, arguments.folder
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    # Look for every view
    files = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v"}
    for corner in arguments.corners:
        files[f"lib {corner}"] = f"{level}_{corner}.lib"
        files[f"spef {corner}"] = f"{level}_{corner}.spef"
    for mode in arguments.modes:
        files[f"sdc {mode}"] = f"{level}.{mode}.sdc"
    paths = {key: os.path.join(folder, name) for key, name in files.items()}
    absent = [path for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
    for path in absent:
        fail(f"missing or empty {path}")
    if absent:
        sys.exit(f"check_views: {folder}: {len(absent)} views missing")

    # Compare the abstract's pins with each Liberty's and the netlist's ports
    size, signals, supplies = lef_view(paths["lef"], level)
    print(f"lef: {level} {size[0]} x {size[1]} um, {len(signals)} signal pins, supplies {sorted(supplies)}")
    if not signals:
        fail("the abstract has no signal pins")
    models = {}
    for corner in arguments.corners:
        library, pins = liberty_pins(paths[f"lib {corner}"], level)
        if library != f"{level}_{corner}":
            fail(f"lib {corner}: library is named {library}, not {level}_{corner}")
        extra, lacking = pins - signals - supplies, (signals | supplies) - pins
        print(f"lib {corner}: {len(pins)} pins, {len(extra)} not in the abstract, {len(lacking)} of the abstract's missing")
        if extra or lacking:
            fail(f"lib {corner}: pins differ from the abstract: extra {sorted(extra)[:5]}, missing {sorted(lacking)[:5]}")
        models[corner] = open(paths[f"lib {corner}"]).read().split("\n", 1)[1]
    for first, second in zip(arguments.corners, arguments.corners[1:]):
        if models[first] == models[second]:
            fail(f"lib {first} and lib {second} hold the same timing")
    ports, body = verilog_ports(paths["netlist"], level)
    extra, lacking = ports - signals, signals - ports
    print(f"netlist: {len(ports)} port bits, {len(extra)} not in the abstract, {len(lacking)} of the abstract's missing")
    if extra or lacking:
        fail(f"netlist: ports differ from the abstract: extra {sorted(extra)[:5]}, missing {sorted(lacking)[:5]}")
    fills = sum(len(re.findall(rf"^\s*{re.escape(cell)}\s", body, re.M)) for cell in arguments.fill)
    print(f"netlist: {fills} fill cells")
    if fills:
        fail(f"netlist: {fills} fill cells")

    # Open the layout and compare its outline with the abstract's
    box, tops = gds_outline(paths["gds"], level)
    if box is None:
        fail(f"gds: no cell {level}, top cells {tops}")
    else:
        print(f"gds: top cells {tops}, {level} spans {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
        if tops != [level]:
            fail(f"gds: top cells {tops}, not {level} alone")
        if box.left < -0.001 or box.bottom < -0.001 or box.right > size[0] + 0.001 or box.top > size[1] + 0.001:
            fail(f"gds: {level} reaches outside the abstract's {size[0]} x {size[1]} um")
        if box.width() < 0.99 * size[0] or box.height() < 0.99 * size[1]:
            fail(f"gds: {level} spans less than 99% of the abstract's outline")

    # Read each corner's parasitics head and net count
    spefs = []
    for corner in arguments.corners:
        path = paths[f"spef {corner}"]
        with open(path) as handle:
            head = handle.read(4096)
        design = re.search(r'^\*DESIGN "?([^"\n]+)"?', head, re.M)
        if not design or design.group(1) != level:
            fail(f"spef {corner}: design is {design.group(1) if design else 'not named'}, not {level}")
        nets = sum(line.startswith("*D_NET") for line in open(path))
        print(f"spef {corner}: {nets} nets")
        if nets == 0:
            fail(f"spef {corner}: no nets")
        spefs.append(path)
    same = all(filecmp.cmp(spefs[0], path, shallow=False) for path in spefs[1:])
    print(f"spef: the corners' files are {'one extraction' if same else 'different extractions'}")

    # Look for each mode's clock
    for mode in arguments.modes:
        if "create_clock" not in open(paths[f"sdc {mode}"]).read():
            fail(f"sdc {mode}: no create_clock")

    if failures:
        sys.exit(f"check_views: {folder}: {len(failures)} failures")
    print(f"check_views: {folder}: every view present and consistent")


if __name__ == "__main__":
    main()
