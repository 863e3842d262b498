#!/usr/bin/env python3
# ASAP7 kit update

import argparse
import collections
import gzip
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import withdrawn_cells  # noqa: E402

VTS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
SCALED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
CAPACITANCE_SCALE = 1.08
BRACE_TOKEN = re.compile(r"/\*.*?\*/|\"(?:\\.|[^\"\\])*\"|[{}]", re.DOTALL)
LIBERTY_CELL = re.compile(r"^[ \t]*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.MULTILINE)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1[ \t]*\n", re.MULTILINE | re.DOTALL)
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$", re.MULTILINE)
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+.*-capacitance\s+)(\S+)(.*)$", re.MULTILINE)
RULES_HEADER = re.compile(r"^Metal\s+(\d+)\s+(\S+)")


class KitError(Exception):
    pass


def say(message):
    print(f"kit_update: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise KitError(f"the kit lacks {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path + ".partial", "w") as handle:
        handle.write(text)
    os.replace(path + ".partial", path)


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()[:16]


# Find the closing brace of the group that opens at a position
def group_end(text, start):
    depth = 0
    for match in BRACE_TOKEN.finditer(text, start):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise KitError("unbalanced braces in a Liberty cell group")


# Remove cell groups from a Liberty text, whole lines included
def strip_liberty(text, names):
    pieces = []
    removed = []
    position = 0
    kept = 0
    for match in LIBERTY_CELL.finditer(text):
        if match.start() < position:
            continue
        if match.group(1) not in names:
            kept += 1
            continue
        end = group_end(text, match.end() - 1)
        newline = text.find("\n", end)
        end = len(text) if newline < 0 else newline + 1
        pieces.append(text[position:match.start()])
        position = end
        removed.append(match.group(1))
    pieces.append(text[position:])
    return "".join(pieces), removed, kept


# Remove macros from a cell LEF
def strip_lef(text, names):
    removed = []
    kept = []

    def replace(match):
        if match.group(1) in names:
            removed.append(match.group(1))
            return ""
        kept.append(match.group(1))
        return match.group(0)

    return LEF_MACRO.sub(replace, text), removed, kept


# Choose the kept cell that replaces a withdrawn one in place
# A withdrawn cell with other drives takes the next drive of its function and
# variant in the same Vt; a function that leaves the kit has no replacement.
def replacements(functions, withdrawn):
    groups = collections.defaultdict(list)
    for name in functions:
        match = withdrawn_cells.CELL_NAME.match(name)
        if match and match.group("vt") in VTS:
            key = (match.group("base"), match.group("tail"), match.group("vt"))
            groups[key].append((withdrawn_cells.drive_value(match.group("drive")), name))
    chosen = {}
    for name in withdrawn:
        match = withdrawn_cells.CELL_NAME.match(name)
        key = (match.group("base"), match.group("tail"), match.group("vt"))
        larger = sorted(entry for entry in groups[key] if entry[1] not in withdrawn)
        chosen[name] = larger[0][1] if larger else None
    return chosen


# Read the routing layers of the technology LEF in order
def routing_layers(text):
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match.group(2), re.MULTILINE):
            layers.append(match.group(1))
    return layers


# Scale the capacitance of layers in the flow's RC script
def scale_layer_rc(text):
    found = {}

    def layer(match):
        name = match.group(2)
        if name not in SCALED_LAYERS:
            return match.group(0)
        old = float(match.group(3))
        new = old * CAPACITANCE_SCALE
        found[name] = (old, new)
        return f"{match.group(1)}{new:.6E}{match.group(4)}"

    def wire(match):
        old = float(match.group(3))
        new = old * CAPACITANCE_SCALE
        found[f"wire {match.group(2)}"] = (old, new)
        return f"{match.group(1)}{new:.6E}{match.group(4)}"

    text = LAYER_RC.sub(layer, text)
    text = WIRE_RC.sub(wire, text)
    missing = [name for name in SCALED_LAYERS if name not in found]
    if missing:
        raise KitError(f"setRC.tcl sets no capacitance for {', '.join(missing)}")
    return text, found


# Scale the coupling and fringe columns of the extraction rules for the lower metals
# A DIST row holds separation, coupling, fringe and resistance. RESOVER tables hold
# resistance alone, with a second separation in the coupling column, so they stay.
def scale_rules(text, levels):
    lines = text.split("\n")
    section = None
    scaled = collections.Counter()
    tables = collections.defaultdict(set)
    in_table = False
    for index, line in enumerate(lines):
        header = RULES_HEADER.match(line)
        if header:
            section = (int(header.group(1)), header.group(2))
            tables[section[0]].add(section[1])
            continue
        if line.startswith("DIST count"):
            in_table = True
            continue
        if line.startswith("END DIST"):
            in_table = False
            continue
        if not in_table or section is None or section[0] not in levels or section[1] == "RESOVER":
            continue
        fields = line.split()
        if len(fields) != 4:
            raise KitError(f"rules line {index + 1} has {len(fields)} fields, not 4: {line!r}")
        coupling, fringe = (float(field) * CAPACITANCE_SCALE for field in fields[1:3])
        lines[index] = f"{fields[0]} {coupling:.6g} {fringe:.6g} {fields[3]}"
        scaled[section[0]] += 1
    for level in levels:
        if not {"OVER", "UNDER"} <= tables[level]:
            raise KitError(f"the extraction rules have no OVER and UNDER tables for Metal {level}")
        if not scaled[level]:
            raise KitError(f"the extraction rules have no capacitance rows for Metal {level}")
    return "\n".join(lines), scaled


def main():
    parser = argparse.ArgumentParser(description="Apply the kit update to a copy of the ASAP7 views")
    parser.add_argument("--kit", required=True, help="the installed kit, read only")
    parser.add_argument("--out", required=True, help="folder for the updated views")
    parser.add_argument("--groups", nargs="+", required=True,
                        help="Liberty groups and release dates that the flow reads, as GROUP:DATE")
    options = parser.parse_args()
    kit = options.kit.rstrip("/")
    out = options.out.rstrip("/")
    if os.path.realpath(out).startswith(os.path.realpath(kit) + os.sep):
        say(f"FAIL, the output {out} lies inside the kit")
        return 1

    try:
        # Derive the withdrawn cells as the freeze count does
        kit_liberty = sorted(os.path.join(kit, "lib", "NLDM", name) for name in os.listdir(os.path.join(kit, "lib", "NLDM"))
                             if name.endswith((".lib", ".lib.gz")))
        say(f"reading {len(kit_liberty)} Liberty files under {kit}/lib/NLDM")
        functions = withdrawn_cells.read_liberty(kit_liberty)
        withdrawn = withdrawn_cells.derive_withdrawn(functions)
        sole = sorted({entry[0] for entry in withdrawn.values() if entry[2]})
        say(f"{len(withdrawn)} withdrawn cells, {len(sole)} functions withdrawn whole: {', '.join(sole)}")
        chosen = replacements(functions, withdrawn)

        # Check that every Vt withdraws the same functions
        per_vt = {vt: sorted((entry[0], entry[2]) for entry in withdrawn.values() if entry[1] == vt) for vt in VTS}
        for vt in VTS:
            if per_vt[vt] != per_vt["R"]:
                raise KitError(f"Vt {vt} withdraws other functions than Vt R")

        # Strip the withdrawn cells from each corner's Liberty
        for corner in CORNERS:
            present = collections.defaultdict(set)
            for vt, vt_name in VTS.items():
                for group in options.groups:
                    group_name, _, date = group.partition(":")
                    name = f"asap7sc7p5t_{group_name}_{vt_name}_{corner}_nldm_{date}.lib"
                    source = os.path.join(kit, "lib", "NLDM", name)
                    if not os.path.isfile(source):
                        source += ".gz"
                    text = read_text(source)
                    names = {cell for cell, entry in withdrawn.items() if entry[1] == vt}
                    stripped, removed, kept = strip_liberty(text, names)
                    if not kept and not removed:
                        raise KitError(f"{source} holds no cell")
                    present[vt].update(removed)
                    present[vt].update(match.group(1) for match in LIBERTY_CELL.finditer(stripped))
                    banner = (f"/* Generated by flow/eco/kit_update.py from {os.path.basename(source)}: "
                              f"{len(removed)} cells withdrawn by the kit update removed */\n")
                    write_text(os.path.join(out, "lib", name), banner + stripped)
                    say(f"{corner} {name}: removed {len(removed)} of {len(removed) + kept} cells"
                        + (f" ({', '.join(sorted(removed))})" if removed else ""))
                for cell, entry in withdrawn.items():
                    if entry[1] == vt and cell not in present[vt]:
                        raise KitError(f"corner {corner} Vt {vt_name} lacks withdrawn cell {cell}")
                for cell, replacement in chosen.items():
                    if withdrawn[cell][1] == vt and replacement and replacement not in present[vt]:
                        raise KitError(f"corner {corner} Vt {vt_name} lacks replacement cell {replacement}")

        # Strip the withdrawn cells from each Vt's LEF
        lef_names = sorted(os.listdir(os.path.join(kit, "lef")))
        kept_cells = {}
        for vt in VTS:
            found = [name for name in lef_names if re.fullmatch(rf"asap7sc7p5t_28_{vt}_1x_\w+\.lef", name)]
            if len(found) != 1:
                raise KitError(f"expected one cell LEF for Vt {vt} under {kit}/lef, found {len(found)}")
            text = read_text(os.path.join(kit, "lef", found[0]))
            names = {cell for cell, entry in withdrawn.items() if entry[1] == vt}
            stripped, removed, kept = strip_lef(text, names)
            missing = sorted(names - set(removed))
            if missing:
                raise KitError(f"{found[0]} lacks withdrawn cell {', '.join(missing)}")
            for cell in names:
                if chosen[cell] and chosen[cell] not in kept:
                    raise KitError(f"{found[0]} lacks replacement cell {chosen[cell]}")
            kept_cells[vt] = kept
            write_text(os.path.join(out, "lef", found[0]), stripped)
            say(f"{found[0]}: removed {len(removed)} of {len(removed) + len(kept)} macros")

        # Write the cell lists
        rows = []
        for cell in sorted(withdrawn):
            base, vt, only = withdrawn[cell]
            kind = "only drive" if only else "smallest drive"
            rows.append(f"{cell} {VTS[vt]} {base} {kind} {chosen[cell] or '-'}")
        write_text(os.path.join(out, "cells", "withdrawn.txt"),
                   "# cell vt function kind replacement (generated by flow/eco/kit_update.py)\n" + "\n".join(rows) + "\n")
        for vt, kept in kept_cells.items():
            write_text(os.path.join(out, "cells", f"kept_{vt}.txt"), "\n".join(kept) + "\n")
            say(f"Vt {vt}: {len(kept)} cells kept")

        # Check that the extraction levels are the metals they scale
        layers = routing_layers(read_text(os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")))
        if tuple(layers[:len(SCALED_LAYERS)]) != SCALED_LAYERS:
            raise KitError(f"the technology LEF's lowest routing layers are {layers[:7]}, not {list(SCALED_LAYERS)}")
        levels = range(1, len(SCALED_LAYERS) + 1)

        # Scale the flow's layer RC
        text = read_text(os.path.join(kit, "setRC.tcl"))
        scaled_text, found = scale_layer_rc(text)
        write_text(os.path.join(out, "setRC.tcl"),
                   f"# Generated by flow/eco/kit_update.py: M1 to M7 capacitance times {CAPACITANCE_SCALE}\n" + scaled_text)
        for name, (old, new) in found.items():
            say(f"setRC.tcl {name}: capacitance {old:.6E} to {new:.6E}")

        # Scale the extraction rules
        text = read_text(os.path.join(kit, "rcx_patterns.rules"))
        scaled_text, scaled = scale_rules(text, levels)
        write_text(os.path.join(out, "rcx_patterns.rules"), scaled_text)
        for level in levels:
            say(f"rcx_patterns.rules Metal {level} ({SCALED_LAYERS[level - 1]}): {scaled[level]} capacitance rows "
                f"times {CAPACITANCE_SCALE}")
        say(f"rules sha256 {digest(text)} to {digest(scaled_text)}")
    except (KitError, withdrawn_cells.WithdrawnError) as error:
        say(f"FAIL, {error}")
        return 1

    say(f"wrote the updated views under {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
