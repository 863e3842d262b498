#!/usr/bin/env python3
# Scan shift simulation of the final netlists

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "scan_flush"
BENCH = ROOT / "tests" / "scan"
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_NAMES = [
    "asap7sc7p5t_AO_{vt}_TT_nldm_211120.lib",
    "asap7sc7p5t_OA_{vt}_TT_nldm_211120.lib",
    "asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib",
    "asap7sc7p5t_SIMPLE_{vt}_TT_nldm_211120.lib",
    "asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib",
]
VT_FLAVOURS = ["LVT", "RVT", "SLVT"]
MACRO_MODELS = ["fakeregfile_64x64.sv", "fakeram_256x128.sv", "fakeram_256x64.sv"]
TOOLS = ["yosys", "verilator", "make", "g++"]
THREADS = 4
BUILD_TIMEOUT_S = 3600
RUN_TIMEOUT_S = 3600

DEFAULTS = {
    "slice_netlist": "build/lrc_slice/final/lrc_slice.v",
    "slice_chains": "build/lrc_slice/stitch/chains.txt",
    "engine_netlist": "build/lrc_engine/final/lrc_engine.v",
    "engine_chains": "build/lrc_engine/stitch/chains.txt",
}


class CheckFailure(Exception):
    pass


def say(message):
    print(f"scan_flush: {message}", flush=True)


# Verilog netlist reader

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>.)",
    re.S,
)
SKIPPED = {"space", "comment", "attribute"}
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class Port:
    def __init__(self, name, raw, direction, bits):
        self.name = name
        self.raw = raw
        self.direction = direction
        self.bits = bits


class Instance:
    def __init__(self, cell, name, raw):
        self.cell = cell
        self.name = name
        self.raw = raw
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name, span):
        self.name = name
        self.span = span
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = []


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind not in SKIPPED:
                self.tokens.append((kind, match.group(kind), match.start(), match.end()))
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.read_module()

    def fail(self, message):
        if self.index < len(self.tokens):
            line = self.text.count("\n", 0, self.tokens[self.index][2]) + 1
        else:
            line = self.text.count("\n") + 1
        raise CheckFailure(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.fail(f"expected a name, found '{token[1]}'")
        return token

    def raw(self, token):
        return self.text[token[2]:token[3]]

    def read_range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def read_module(self):
        self.take("module")
        name_token = self.take_name()
        module = Module(name_token[1], (name_token[2], name_token[3]))
        if module.name in self.modules:
            self.fail(f"module {module.name} defined twice")
        self.modules[module.name] = module

        # Skip the header, whose ports are declared in the body
        while self.take()[1] != ";":
            pass

        # Read the body statements
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return
            if keyword in DIRECTIONS or keyword in DECLARATIONS:
                self.read_declaration(module)
            elif keyword == "assign":
                self.read_assign(module)
            else:
                self.read_instance(module)

    def read_declaration(self, module):
        keyword = self.take()[1]
        if self.peek()[1] in DECLARATIONS:
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            bounds = self.read_range()
        while True:
            token = self.take_name()
            if bounds is None:
                bits = [token[1]]
            else:
                module.vectors[token[1]] = bounds
                step = -1 if bounds[0] >= bounds[1] else 1
                bits = [f"{token[1]}[{i}]" for i in range(bounds[0], bounds[1] + step, step)]
            if keyword in DIRECTIONS:
                module.ports[token[1]] = Port(token[1], self.raw(token), keyword, bits)
            if self.take()[1] == ";":
                return

    def read_expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits += self.read_expression(module)
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            self.take()
            width = int(token[1].split("'")[0]) if "'" in token[1] and token[1][0] != "'" else 1
            return [f"'{token[1]}"] * width
        name = self.take_name()[1]
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.vectors:
            high, low = module.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def read_assign(self, module):
        self.take("assign")
        target = self.read_expression(module)
        self.take("=")
        source = self.read_expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assign with unequal widths")
        module.aliases += list(zip(target, source))

    def read_instance(self, module):
        cell = self.take_name()[1]
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name_token = self.take_name()
        instance = Instance(cell, name_token[1], self.raw(name_token))
        instance.name_span = (name_token[2], name_token[3])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()[1]
            self.take("(")
            start = self.peek()[2]
            bits = [] if self.peek()[1] == ")" else self.read_expression(module)
            end = self.tokens[self.index - 1][3] if bits else start
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            self.fail(f"instance {instance.name} appears twice")
        module.instances[instance.name] = instance


def verilog_name(raw):
    return raw if not raw.startswith("\\") else raw + " "


# Cell models

def unpack_liberty():
    folder = BUILD / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for flavour in VT_FLAVOURS:
        for pattern in LIBERTY_NAMES:
            name = pattern.format(vt=flavour)
            target = folder / name
            paths.append(target)
            if target.exists():
                continue
            packed = KIT / "lib" / "NLDM" / (name + ".gz")
            plain = KIT / "lib" / "NLDM" / name
            partial = target.with_suffix(f".part{os.getpid()}")
            if packed.exists():
                with gzip.open(packed, "rb") as source, open(partial, "wb") as sink:
                    shutil.copyfileobj(source, sink)
            elif plain.exists():
                shutil.copyfile(plain, partial)
            else:
                raise CheckFailure(f"the kit has no Liberty {name} under {KIT / 'lib' / 'NLDM'}")
            partial.rename(target)
    return paths


# Name the typical Liberty of every Vt
# A folder given with --liberty, such as the updated kit's, holds plain files by the
# kit's names and is read in place.
def find_liberty(arguments):
    if arguments.liberty is None:
        return unpack_liberty()
    folder = Path(arguments.liberty)
    if Path(arguments.cells).resolve() == (BUILD / "cells").resolve():
        raise CheckFailure("--liberty needs a --cells folder of its own, apart from the kit's cell models")
    paths = [folder / pattern.format(vt=flavour) for flavour in VT_FLAVOURS for pattern in LIBERTY_NAMES]
    for path in paths:
        if not path.is_file() or not path.stat().st_size:
            raise CheckFailure(f"no Liberty {path.name} under {folder}")
    say(f"reading {len(paths)} Liberty files under {relative(folder)}")
    return paths


def liberty_models(liberty, folder):
    # Translate the Liberty functions once and reuse the result
    models = folder / "asap7_cells.v"
    newest = max(path.stat().st_mtime for path in liberty)
    if models.exists() and models.stat().st_mtime > newest:
        return models
    models.parent.mkdir(parents=True, exist_ok=True)
    partial = models.with_suffix(f".part{os.getpid()}")
    script = "read_liberty -ignore_miss_func " + " ".join(str(path) for path in liberty)
    script += f"; write_verilog -noattr {partial}"
    log = models.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        raise CheckFailure(f"yosys stopped translating the Liberty, see {log}")
    partial.rename(models)
    return models


def read_model_ports(path, kinds):
    ports = {}
    text = path.read_text()
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;,)]*)", header + ";" + body):
            words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", declaration.group(2))
            words = [word for word in words if word not in ("logic", "wire", "reg", "signed")]
            if words:
                directions[words[-1]] = declaration.group(1)
        ports[name] = directions
        if "always @(posedge" in body or "always_ff" in body:
            kinds[name] = "flop"
        elif re.search(r"always @\*\s*if", body):
            kinds[name] = "latch"
        else:
            kinds.setdefault(name, "logic")
    return ports


def clock_gate_cells(liberty):
    cells = {}
    for path in liberty:
        if "_SEQ_" not in path.name:
            continue
        text = path.read_text()
        headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M))
        for number, header in enumerate(headers):
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text[header.end():end])
            if kind:
                cells[header.group(1)] = kind.group(1)
    return cells


class CellLibrary:
    def __init__(self, liberty, folder):
        self.kinds = {}
        models = liberty_models(liberty, folder)
        self.ports = read_model_ports(models, self.kinds)
        self.sources = [models]
        for name in MACRO_MODELS:
            path = ROOT / "models" / name
            if not path.exists():
                raise CheckFailure(f"missing macro model {path}")
            macros = read_model_ports(path, self.kinds)
            self.ports.update(macros)
            self.kinds.update({name: "macro" for name in macros})
            self.sources.append(path)
        self.gate_model = BENCH / "asap7_clock_gate.sv"
        if not self.gate_model.exists():
            raise CheckFailure(f"missing clock gate model {self.gate_model}")
        self.clock_gates = clock_gate_cells(liberty)

    def complete(self, netlists, folder):
        # Give every cell without a Liberty function a model
        lines = ["// Clock gates and physical cells of the netlists, written by scripts/scan_flush.py", ""]
        missing = {}
        defined = {name for netlist in netlists for name in netlist.modules}
        for netlist in netlists:
            for module in netlist.modules.values():
                for instance in module.instances.values():
                    if instance.cell in self.ports or instance.cell in defined:
                        continue
                    missing.setdefault(instance.cell, set()).update(
                        pin for pin, bits in instance.pins.items() if bits)
        for cell in sorted(missing):
            if cell in self.clock_gates:
                if self.clock_gates[cell] != "latch_posedge_precontrol":
                    raise CheckFailure(f"clock gate {cell} is {self.clock_gates[cell]}, which the model does not cover")
                lines += [f"module {cell} (input CLK, input ENA, input SE, output GCLK);",
                          "  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                          "endmodule", ""]
                self.ports[cell] = {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
                self.kinds[cell] = "gate"
            elif not missing[cell]:
                lines += [f"module {cell};", "endmodule", ""]
                self.ports[cell] = {}
                self.kinds[cell] = "physical"
            else:
                raise CheckFailure(f"no model for cell {cell}, which has no function in the Liberty read")
        path = folder / "added_cells.v"
        write_if_changed(path, "\n".join(lines))
        return [path, self.gate_model]


def write_if_changed(path, text):
    # Keep the old file, so that Verilator skips work that is already done
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


# Connectivity

class Connectivity:
    def __init__(self, module, library, netlists):
        self.module = module
        self.drivers = {}
        self.aliases = {target: source for target, source in module.aliases}
        for instance in module.instances.values():
            directions = self.directions(instance.cell, library, netlists)
            for pin, bits in instance.pins.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = (instance, pin)
        self.inputs = {}
        for port in module.ports.values():
            if port.direction == "input":
                for bit in port.bits:
                    self.inputs[bit] = port.name

    @staticmethod
    def directions(cell, library, netlists):
        if cell in library.ports:
            return library.ports[cell]
        for netlist in netlists:
            if cell in netlist.modules:
                module = netlist.modules[cell]
                directions = {name: port.direction for name, port in module.ports.items()}
                directions.update({name: group[0] for name, group in port_groups(module).items()})
                return directions
        return {}

    def source(self, net):
        # Follow buffers and inverters back to a port
        inversions = 0
        for _ in range(1000):
            while net in self.aliases:
                net = self.aliases[net]
            if net in self.inputs:
                return self.inputs[net], inversions
            if net not in self.drivers:
                return None, inversions
            instance, pin = self.drivers[net]
            if re.match(r"(BUF|HB)", instance.cell) and "A" in instance.pins:
                net = instance.pins["A"][0]
            elif instance.cell.startswith("INV") and "A" in instance.pins:
                net = instance.pins["A"][0]
                inversions += 1
            else:
                return f"{instance.cell} {instance.name}", inversions
        return None, inversions


# Chain files

def read_slice_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+)\s+(\d+)\s+(\S+)", text)
            if not match:
                raise CheckFailure(f"{path}:{number}: unparsed line '{text}'")
            chain, position, flop = int(match.group(1)), int(match.group(2)), match.group(3)
            if position in chains.setdefault(chain, {}):
                raise CheckFailure(f"{path}:{number}: chain {chain} position {position} given twice")
            chains[chain][position] = flop
    if not chains:
        raise CheckFailure(f"{path} lists no chain")
    ordered = []
    for chain in range(len(chains)):
        if chain not in chains:
            raise CheckFailure(f"{path} has chains {sorted(chains)}, not 0 to {len(chains) - 1}")
        positions = chains[chain]
        if sorted(positions) != list(range(len(positions))):
            raise CheckFailure(f"{path}: the positions of chain {chain} are not 0 to {len(positions) - 1}")
        ordered.append([positions[position] for position in range(len(positions))])
    return ordered


def read_engine_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"(\d+)\s+(flop|lockup)\s+(\S+)|(\d+)\s+partition\s+(\S+)\s+(\d+)", text)
            if not match:
                raise CheckFailure(f"{path}:{number}: unparsed line '{text}'")
            if match.group(1) is not None:
                element = (match.group(2), match.group(3), None, number)
                chain = int(match.group(1))
            else:
                element = ("partition", match.group(5), int(match.group(6)), number)
                chain = int(match.group(4))
            chains.setdefault(chain, []).append(element)
    if not chains:
        raise CheckFailure(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CheckFailure(f"{path} has chains {sorted(chains)}, not 0 to {len(chains) - 1}")
    return [chains[chain] for chain in range(len(chains))]


# Structural checks

def scan_flop_cells(library):
    return {cell for cell, kind in library.kinds.items()
            if kind == "flop" and {"SE", "SI"} <= set(library.ports[cell])}


def check_scan_ports(module, chain_count, label):
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in module.ports and not any(port.startswith(name + "[") for port in module.ports):
            raise CheckFailure(f"{label} has no {name} port")
    scan_in = [port for port in module.ports if port == "scan_in" or port.startswith("scan_in[")]
    width = sum(len(module.ports[port].bits) for port in scan_in)
    if width != chain_count:
        raise CheckFailure(f"{label} has {width} scan inputs for {chain_count} chains")


def check_chain_flops(module, connectivity, library, listed, label, lockups=()):
    # Hold chains.txt and the netlist's scan flops to each other
    scan_cells = scan_flop_cells(library)
    faults = []
    for name in listed:
        instance = module.instances.get(name)
        if instance is None:
            faults.append(f"{label}: chain flop {name} is not in the netlist")
        elif not instance.cell.startswith("SDFH") or instance.cell not in scan_cells:
            faults.append(f"{label}: chain flop {name} is a {instance.cell}, not an SDFH scan flop")
        else:
            source, inversions = connectivity.source(instance.pins.get("SE", [None])[0])
            if source != "scan_en" or inversions % 2:
                faults.append(f"{label}: chain flop {name} takes SE from {source}, not from scan_en")
    listed_names = set(listed)
    for instance in module.instances.values():
        if library.kinds.get(instance.cell) == "gate":
            source, inversions = connectivity.source(instance.pins.get("SE", [None])[0])
            if source != "scan_en" or inversions % 2:
                faults.append(f"{label}: clock gate {instance.name} takes SE from {source}, not from scan_en")
        if instance.cell not in scan_cells or instance.name in listed_names:
            continue
        source, inversions = connectivity.source(instance.pins.get("SE", [None])[0])
        if source == "scan_en" and inversions % 2 == 0:
            faults.append(f"{label}: scan flop {instance.name} has SE on scan_en but is on no chain")
        else:
            faults.append(f"{label}: scan flop {instance.name} is on no chain and takes SE from {source}")
    duplicates = len(listed) - len(listed_names)
    if duplicates:
        faults.append(f"{label}: {duplicates} flops are listed twice")
    others = {}
    for instance in module.instances.values():
        if instance.name in lockups:
            continue
        if library.kinds.get(instance.cell) in ("flop", "latch") and instance.cell not in scan_cells:
            others[instance.cell] = others.get(instance.cell, 0) + 1
    return faults, others


def report_faults(faults):
    for fault in faults[:20]:
        say(f"FAULT {fault}")
    if len(faults) > 20:
        say(f"{len(faults) - 20} more faults not shown")
    if faults:
        raise CheckFailure(f"{len(faults)} structural fault(s) between the netlist and chains.txt")


def require_file(path, what):
    if not path.is_file():
        raise CheckFailure(f"missing {what} {path}")


def relative(path):
    return os.path.relpath(path, ROOT)


# Generated bench files

def port_groups(module):
    groups = {}
    for port in module.ports.values():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port.name)
        if match and port.raw.startswith("\\"):
            groups.setdefault(match.group(1), (port.direction, {}))[1][int(match.group(2))] = verilog_name(port.raw)
        elif port.name in module.vectors:
            high, low = module.vectors[port.name]
            groups[port.name] = (port.direction, {"range": (high, low), "whole": verilog_name(port.raw)})
        else:
            groups[port.name] = (port.direction, {"scalar": verilog_name(port.raw)})
    return groups


def write_wrapper(module, netlist_name, handle):
    # Give the netlist's bit-blasted ports back their vectors
    lines = [f"module {module.name} ("]
    declarations = []
    connections = []
    for base, (direction, bits) in sorted(port_groups(module).items()):
        if "scalar" in bits:
            declarations.append(f"  {direction} logic {base}")
            connections.append(f"    .{bits['scalar']}({base})")
        elif "range" in bits:
            high, low = bits["range"]
            declarations.append(f"  {direction} logic [{high}:{low}] {base}")
            connections.append(f"    .{bits['whole']}({base})")
        else:
            indices = sorted(bits)
            if indices != list(range(indices[0], indices[-1] + 1)):
                raise CheckFailure(f"port {base} of {module.name} has gaps in its bits")
            declarations.append(f"  {direction} logic [{indices[-1]}:{indices[0]}] {base}")
            connections += [f"    .{bits[index]}({base}[{index}])" for index in indices]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {netlist_name} netlist (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    handle.append("\n".join(lines) + "\n")


def apply_edits(text, edits):
    pieces = []
    last = 0
    for (start, end), replacement in sorted(edits):
        pieces += [text[last:start], replacement]
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def copy_netlist(netlist, folder, wrapped=True):
    # Rename the netlist's module, so that a wrapper can take its name
    module = next(iter(netlist.modules.values()))
    edits = [(module.span, module.name + "_netlist")] if wrapped else []

    # Rename each net that shares an instance's name, which Verilator refuses
    names = {instance.name_span for instance in module.instances.values()}
    for number, (kind, value, start, end) in enumerate(netlist.tokens):
        if kind not in ("name", "escaped") or value not in module.instances or (start, end) in names:
            continue
        if netlist.tokens[number - 1][1] != ".":
            edits.append(((start, end), f"\\{value}__net "))
    text = apply_edits(netlist.text, edits)
    path = folder / f"{module.name}_netlist.v"
    write_if_changed(path, text)
    return path


def slice_connection(module, slice_module, partitions):
    # Tell whether the top joins the partition by its buses or by its netlist's own ports
    pins = {pin for name in partitions for pin in module.instances[name].pins}
    if pins <= set(port_groups(slice_module)):
        return True
    if pins <= set(slice_module.ports):
        return False
    unknown = sorted(pins - set(port_groups(slice_module)) - set(slice_module.ports))
    raise CheckFailure(f"the top joins lrc_slice on pins that its netlist lacks: {', '.join(unknown[:5])}")


def write_chain_map(folder, level, chains):
    lengths = [len(chain) for chain in chains]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    text = "\n".join([
        f"// Chain map of {level}, written by scripts/scan_flush.py",
        "",
        "package scan_chain_map;",
        f"  localparam int CHAIN_COUNT = {len(chains)};",
        f"  localparam int FLOP_COUNT = {sum(lengths)};",
        f"  localparam int MAX_LENGTH = {max(lengths)};",
        f"  localparam int LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int OFFSET [CHAIN_COUNT] = '{{{', '.join(map(str, offsets))}}};",
        "endpackage",
        "",
    ])
    write_if_changed(folder / "scan_chain_map.sv", text)
    probes = [f"// Chain flops of {level} by position, written by scripts/scan_flush.py"]
    index = 0
    for chain in chains:
        for stage in chain:
            probes.append(f"assign flop_state[{index}] = {stage['reference']}.QN;")
            index += 1
    write_if_changed(folder / "scan_probes.svh", "\n".join(probes) + "\n")


# Build and run

def check_tools():
    for tool in TOOLS:
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} is not installed")


def build_bench(folder, top, sources, threads):
    # Compile the model without optimization
    # The netlists turn into much C++ and a flush is short, so -O0 halves the build for little run time.
    objects = folder / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "--timescale", "1ps/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "-Mdir", str(objects), "-o", "scan_flush", f"-I{folder}", f"-I{BENCH}",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(source) for source in sources]
    log = folder / "build.log"
    say(f"building the bench with Verilator on {threads} threads, log in {relative(log)}")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=BUILD_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailure(f"the Verilator build ran past {BUILD_TIMEOUT_S} s")
    if status != 0:
        lines = log.read_text().splitlines()
        for line in [line for line in lines if "%Error" in line][:10]:
            print(line, flush=True)
        raise CheckFailure(f"the Verilator build stopped, see {relative(log)}")
    say(f"bench built in {time.time() - start:.0f} s")
    return objects / "scan_flush"


def run_bench(folder, binary, seed, labels):
    log = folder / "run.log"
    command = [str(binary), f"+seed={seed}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    say(f"running seed {seed} from a random state, log in {relative(log)}")
    start = time.time()
    verdict = None
    faults = 0
    total = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        watchdog = threading.Timer(RUN_TIMEOUT_S, process.kill)
        watchdog.start()
        for line in process.stdout:
            line = line.rstrip("\n")
            match = re.search(r"chain (\d+) position (\d+)", line)
            if line.startswith("scan_flush: FAULT") and match:
                line += f" ({labels[int(match.group(1))][int(match.group(2))]})"
            handle.write(line + "\n")
            if line.startswith("scan_flush: FAULT"):
                faults += 1
            summary = re.match(r"scan_flush: bench (PASS|FAIL), (\d+) runs of (\d+) shifts, (\d+) faults", line)
            if summary:
                verdict = summary.group(1)
                total = int(summary.group(4))
            if line.startswith("scan_flush:"):
                print(line, flush=True)
        status = process.wait()
        watchdog.cancel()
    elapsed = time.time() - start
    if elapsed >= RUN_TIMEOUT_S:
        raise CheckFailure(f"the simulation ran past {RUN_TIMEOUT_S} s and was stopped")
    if status != 0:
        raise CheckFailure(f"the simulation ended with status {status}, see {relative(log)}")
    if verdict is None:
        raise CheckFailure(f"the simulation ended without its summary line, see {relative(log)}")
    if verdict != "PASS" or faults or total:
        raise CheckFailure(f"{max(faults, total)} faults in the shift simulation, see {relative(log)}")
    return elapsed


def slice_stages(module, chains, prefix):
    stages = []
    for chain in chains:
        stages.append([{"label": name, "reference": f"{prefix}.{verilog_name(module.instances[name].raw)}"}
                       for name in chain])
    return stages


def prepare(folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "run.log").unlink(missing_ok=True)


def run_slice(arguments):
    start = time.time()
    check_tools()
    netlist_path = Path(arguments.netlist)
    chains_path = Path(arguments.chains)
    folder = Path(arguments.out)
    require_file(netlist_path, "netlist")
    require_file(chains_path, "chain file")
    prepare(folder)
    say(f"lrc_slice netlist {relative(netlist_path)}, chains {relative(chains_path)}")

    # Read the chains and the netlist
    chains = read_slice_chains(chains_path)
    say(f"{len(chains)} chains of {', '.join(str(len(chain)) for chain in chains)} flops")
    netlist = Netlist(netlist_path)
    if list(netlist.modules) != ["lrc_slice"]:
        raise CheckFailure(f"{netlist_path} holds modules {list(netlist.modules)}, not lrc_slice alone")
    module = netlist.modules["lrc_slice"]
    say(f"{len(module.instances)} instances read")

    # Hold chains.txt to the netlist
    library = CellLibrary(find_liberty(arguments), Path(arguments.cells))
    extra_models = library.complete([netlist], folder)
    connectivity = Connectivity(module, library, [netlist])
    check_scan_ports(module, len(chains), "lrc_slice")
    listed = [name for chain in chains for name in chain]
    faults, others = check_chain_flops(module, connectivity, library, listed, "lrc_slice")
    report_faults(faults)
    say(f"every chain flop is an SDFH with SE on scan_en, every such flop is on a chain, "
        f"and every clock gate has SE on scan_en")
    for cell, count in sorted(others.items()):
        say(f"{count} {cell} outside the chains")

    # Write the bench's inputs and build it
    stages = slice_stages(module, chains, "dut.netlist")
    write_chain_map(folder, "lrc_slice", stages)
    wrappers = []
    write_wrapper(module, "lrc_slice_netlist", wrappers)
    write_if_changed(folder / "lrc_slice_wrapper.v", "".join(wrappers))
    sources = [folder / "scan_chain_map.sv", BENCH / "scan_flush_checker.sv", BENCH / "lrc_slice_scan_tb.sv",
               folder / "lrc_slice_wrapper.v", copy_netlist(netlist, folder)] + library.sources + extra_models
    binary = build_bench(folder, "lrc_slice_scan_tb", sources, arguments.threads)
    labels = [[stage["label"] for stage in chain] for chain in stages]
    elapsed = run_bench(folder, binary, arguments.seed, labels)
    say(f"simulation took {elapsed:.0f} s, {time.time() - start:.0f} s in all")
    say(f"PASS lrc_slice, {len(chains)} chains, {len(listed)} flops, lengths "
        f"{', '.join(str(len(chain)) for chain in chains)}")


def run_engine(arguments):
    start = time.time()
    check_tools()
    netlist_path = Path(arguments.netlist)
    chains_path = Path(arguments.chains)
    slice_netlist_path = Path(arguments.slice_netlist)
    slice_chains_path = Path(arguments.slice_chains)
    folder = Path(arguments.out)
    require_file(netlist_path, "netlist")
    require_file(chains_path, "chain file")
    require_file(slice_netlist_path, "partition netlist")
    require_file(slice_chains_path, "partition chain file")
    prepare(folder)
    say(f"lrc_engine netlist {relative(netlist_path)}, chains {relative(chains_path)}")
    say(f"lrc_slice netlist {relative(slice_netlist_path)}, chains {relative(slice_chains_path)}")

    # Read the chains and both netlists
    top_chains = read_engine_chains(chains_path)
    slice_chains = read_slice_chains(slice_chains_path)
    netlist = Netlist(netlist_path)
    if list(netlist.modules) != ["lrc_engine"]:
        raise CheckFailure(f"{netlist_path} holds modules {list(netlist.modules)}, not lrc_engine alone")
    slice_netlist = Netlist(slice_netlist_path)
    if list(slice_netlist.modules) != ["lrc_slice"]:
        raise CheckFailure(f"{slice_netlist_path} holds modules {list(slice_netlist.modules)}, not lrc_slice alone")
    module = netlist.modules["lrc_engine"]
    slice_module = slice_netlist.modules["lrc_slice"]
    say(f"{len(module.instances)} top instances and {len(slice_module.instances)} partition instances read")

    # Hold the partition's chains to its netlist
    library = CellLibrary(find_liberty(arguments), Path(arguments.cells))
    extra_models = library.complete([netlist, slice_netlist], folder)
    slice_connectivity = Connectivity(slice_module, library, [slice_netlist])
    check_scan_ports(slice_module, len(slice_chains), "lrc_slice")
    slice_listed = [name for chain in slice_chains for name in chain]
    faults, slice_others = check_chain_flops(slice_module, slice_connectivity, library, slice_listed, "lrc_slice")

    # Hold the top's chains to its netlist
    connectivity = Connectivity(module, library, [netlist, slice_netlist])
    check_scan_ports(module, len(top_chains), "lrc_engine")
    partitions = sorted(name for name, instance in module.instances.items() if instance.cell == "lrc_slice")
    if not partitions:
        raise CheckFailure("lrc_engine instantiates no lrc_slice")
    for name in partitions:
        source, inversions = connectivity.source(module.instances[name].pins.get("scan_en", [None])[0])
        if source != "scan_en" or inversions % 2:
            faults.append(f"lrc_engine: partition {name} takes scan_en from {source}")
    wrapped = slice_connection(module, slice_module, partitions)
    inside = ".netlist." if wrapped else "."
    used = {}
    top_listed = []
    lockups = set()
    stages = []
    for chain_number, elements in enumerate(top_chains):
        chain = []
        for kind, name, partition_chain, line in elements:
            where = f"{chains_path}:{line}"
            if kind == "flop":
                top_listed.append(name)
                if name in module.instances:
                    chain.append({"label": name,
                                  "reference": f"dut.netlist.{verilog_name(module.instances[name].raw)}"})
            elif kind == "lockup":
                lockups.add(name)
                instance = module.instances.get(name)
                if instance is None:
                    faults.append(f"{where}: lockup latch {name} is not in the netlist")
                elif not instance.cell.startswith("DLL") or library.kinds.get(instance.cell) != "latch":
                    faults.append(f"{where}: lockup {name} is a {instance.cell}, not a DLL latch")
            else:
                instance = module.instances.get(name)
                if instance is None or instance.cell != "lrc_slice":
                    faults.append(f"{where}: {name} is not an lrc_slice instance")
                    continue
                if partition_chain >= len(slice_chains):
                    faults.append(f"{where}: lrc_slice has no chain {partition_chain}")
                    continue
                if (name, partition_chain) in used:
                    first = used[(name, partition_chain)]
                    faults.append(f"{where}: {name} chain {partition_chain} is already on line {first}")
                used[(name, partition_chain)] = line
                for flop in slice_chains[partition_chain]:
                    if flop in slice_module.instances:
                        reference = f"dut.netlist.{verilog_name(instance.raw)}{inside}" \
                                    f"{verilog_name(slice_module.instances[flop].raw)}"
                        chain.append({"label": f"{name}/{flop}", "reference": reference})
        if not chain:
            faults.append(f"{chains_path}: chain {chain_number} holds no flop")
        stages.append(chain)
    for name in partitions:
        for partition_chain in range(len(slice_chains)):
            if (name, partition_chain) not in used:
                faults.append(f"{chains_path}: {name} chain {partition_chain} is on no top chain")
    top_faults, others = check_chain_flops(module, connectivity, library, top_listed, "lrc_engine", lockups)
    report_faults(faults + top_faults)
    say(f"every chain flop is an SDFH with SE on scan_en, every such flop is on a chain, "
        f"and every clock gate has SE on scan_en")
    say(f"{len(top_listed)} top flops, {len(partitions)} partitions of {len(slice_listed)} flops, "
        f"{len(lockups)} lockup latches")
    for cell, count in sorted(others.items()):
        say(f"{count} {cell} outside the chains of the top")
    for cell, count in sorted(slice_others.items()):
        say(f"{count} {cell} outside the chains of each partition")

    # Write the bench's inputs and build it
    write_chain_map(folder, "lrc_engine", stages)
    wrappers = []
    write_wrapper(module, "lrc_engine_netlist", wrappers)
    if wrapped:
        write_wrapper(slice_module, "lrc_slice_netlist", wrappers)
    write_if_changed(folder / "wrappers.v", "\n".join(wrappers))
    sources = [folder / "scan_chain_map.sv", BENCH / "scan_flush_checker.sv", BENCH / "lrc_engine_scan_tb.sv",
               folder / "wrappers.v", copy_netlist(netlist, folder), copy_netlist(slice_netlist, folder, wrapped)]
    sources += library.sources + extra_models
    binary = build_bench(folder, "lrc_engine_scan_tb", sources, arguments.threads)
    labels = [[stage["label"] for stage in chain] for chain in stages]
    elapsed = run_bench(folder, binary, arguments.seed, labels)
    lengths = ", ".join(str(len(chain)) for chain in stages)
    say(f"simulation took {elapsed:.0f} s, {time.time() - start:.0f} s in all")
    say(f"PASS lrc_engine, {len(stages)} chains, {sum(len(chain) for chain in stages)} flops, lengths {lengths}")


# Bad netlists for the check's own failure

def derive(arguments):
    netlist_path = Path(arguments.netlist)
    require_file(netlist_path, "netlist")
    require_file(Path(arguments.chains), "chain file")
    chains = read_slice_chains(Path(arguments.chains))
    netlist = Netlist(netlist_path)
    module = next(iter(netlist.modules.values()))
    if not 0 <= arguments.chain < len(chains) or len(chains[arguments.chain]) < 4:
        raise CheckFailure(f"no chain {arguments.chain} of four flops or more in {arguments.chains}")
    chain = chains[arguments.chain]
    missing = [name for name in chain if name not in module.instances]
    if missing:
        raise CheckFailure(f"chain flop {missing[0]} is not in {netlist_path}")
    edits = []

    # Keep a space after the copied net, which ends an escaped name
    def pin_text(name, pin):
        start, end = module.instances[name].spans[pin]
        return netlist.text[start:end] + " "

    if arguments.kind == "cut":
        # Move one scan input onto the flop's own data input
        position = len(chain) // 3
        flop = chain[position]
        edits.append((module.instances[flop].spans["SI"], pin_text(flop, "D")))
        say(f"cut chain {arguments.chain} at position {position}: SI of {flop} now on its D net")
    else:
        # Exchange two flops of one chain, keeping the chain's length
        first = len(chain) // 4
        second = len(chain) // 2
        names = [chain[first], chain[first + 1], chain[second], chain[second + 1]]
        edits.append((module.instances[names[0]].spans["SI"], pin_text(names[2], "SI")))
        edits.append((module.instances[names[2]].spans["SI"], pin_text(names[0], "SI")))
        edits.append((module.instances[names[1]].spans["SI"], pin_text(names[3], "SI")))
        edits.append((module.instances[names[3]].spans["SI"], pin_text(names[1], "SI")))
        say(f"reordered chain {arguments.chain}: {names[0]} (position {first}) and "
            f"{names[2]} (position {second}) exchange places")
    text = apply_edits(netlist.text, edits)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    say(f"wrote {relative(out)}")


def add_library_options(parser):
    parser.add_argument("--liberty", help="folder of plain typical Liberty files to read instead of the kit's")
    parser.add_argument("--cells", default=str(BUILD / "cells"), help="folder for the cell models translated from it")
    parser.add_argument("--threads", type=int, default=THREADS, help="Verilator build threads")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a final netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("slice", help="flush the chains of lrc_slice")
    level.add_argument("--netlist", default=DEFAULTS["slice_netlist"])
    level.add_argument("--chains", default=DEFAULTS["slice_chains"])
    level.add_argument("--out", default="build/scan_flush/slice")
    level.add_argument("--seed", type=int, default=1)
    add_library_options(level)

    level = commands.add_parser("engine", help="flush the chains of lrc_engine with its partitions")
    level.add_argument("--netlist", default=DEFAULTS["engine_netlist"])
    level.add_argument("--chains", default=DEFAULTS["engine_chains"])
    level.add_argument("--slice-netlist", default=DEFAULTS["slice_netlist"])
    level.add_argument("--slice-chains", default=DEFAULTS["slice_chains"])
    level.add_argument("--out", default="build/scan_flush/engine")
    level.add_argument("--seed", type=int, default=1)
    add_library_options(level)

    bad = commands.add_parser("derive", help="write a copy of a partition netlist with one chain broken")
    bad.add_argument("kind", choices=["cut", "reorder"])
    bad.add_argument("--netlist", default=DEFAULTS["slice_netlist"])
    bad.add_argument("--chains", default=DEFAULTS["slice_chains"])
    bad.add_argument("--chain", type=int, default=0)
    bad.add_argument("--out", required=True)

    arguments = parser.parse_args()
    os.chdir(ROOT)
    try:
        if arguments.command == "slice":
            run_slice(arguments)
        elif arguments.command == "engine":
            run_engine(arguments)
        else:
            derive(arguments)
    except CheckFailure as failure:
        say(f"FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
