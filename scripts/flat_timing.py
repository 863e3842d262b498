#!/usr/bin/env python3
"""Flat timing helpers."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time


# Give the top a partition netlist with bus ports
# The top's netlist and parasitics connect whole buses. A partition netlist that
# already has bus ports is copied as it is. One that declares every bus bit as an
# escaped scalar port, which OpenSTA can't link, is rewritten: the copies declare
# each bus with the partition's own bit range, descending as in the RTL, and name
# its bits in the parasitics as bus bits.
def bus_ports(arguments):
    module = arguments.module
    for path in (arguments.netlist, arguments.spef):
        if not os.path.isfile(path) or not os.path.getsize(path):
            sys.exit(f"FAIL bus-ports: {path} is missing or empty")
    text = open(arguments.netlist).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.M | re.S)
    if not header:
        sys.exit(f"FAIL bus-ports: no module {module} in {arguments.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Collect the bit ports of each bus
    declaration = re.compile(r"^\s*(input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;\s*$", re.M)
    buses = {}
    for direction, name, index in declaration.findall(body):
        bus = buses.setdefault(name, {"direction": direction, "bits": set()})
        if bus["direction"] != direction:
            sys.exit(f"FAIL bus-ports: {name} has bits of both directions")
        bus["bits"].add(int(index))
    if not buses:
        vectors = re.findall(r"^\s*(?:input|output|inout)\s+\[(\d+):0\]\s+(\w+)\s*;", body, re.M)
        if not vectors:
            sys.exit(f"FAIL bus-ports: {module} in {arguments.netlist} has neither bit ports nor bus ports")
        bits = sum(int(high) + 1 for high, _ in vectors)
        spef = open(arguments.spef).read()
        names = "|".join(re.escape(name) for _, name in vectors)
        found = set(re.findall(r"(?<!\S)(%s)\[(\d+)\](?=[\s:])" % names, spef))
        count = len(found)
        missing = [f"{name}[{index}]" for high, name in vectors for index in range(int(high) + 1) if (name, str(index)) not in found]
        if missing:
            sys.exit(f"FAIL bus-ports: {arguments.spef} names {count} of the {bits} port bits, not {', '.join(missing[:5])}")
        shutil.copyfile(arguments.netlist, arguments.netlist_copy)
        shutil.copyfile(arguments.spef, arguments.spef_copy)
        print(f"bus-ports: {module}: {len(vectors)} bus ports of {bits} bits already, {count} port bit names in the parasitics; copied as they are")
        return
    for name, bus in buses.items():
        if bus["bits"] != set(range(max(bus["bits"]) + 1)):
            sys.exit(f"FAIL bus-ports: {name} bits are not 0 to {max(bus['bits'])}")

    # Replace the port list and the bit declarations
    ports = []
    for port in header.group(1).split(","):
        port = port.strip()
        match = re.fullmatch(r"\\(\w+)\[(\d+)\]", port)
        name = match.group(1) if match else port
        if name not in ports:
            ports.append(name)
    lines = []
    declared = set()
    for line in body.split("\n"):
        match = declaration.match(line)
        if not match:
            lines.append(line)
            continue
        name = match.group(2)
        if name not in declared:
            declared.add(name)
            bus = buses[name]
            lines.append(f" {bus['direction']} [{max(bus['bits'])}:0] {name};")
    body = "\n".join(lines)

    # Turn escaped bit names into bit selects
    names = "|".join(re.escape(name) for name in buses)
    reference = re.compile(r"\\(%s)\[(\d+)\](?=\s)" % names)
    body, count = reference.subn(r"\1[\2]", body)
    with open(arguments.netlist_copy, "w") as output:
        output.write(text[:header.start()])
        output.write(f"module {module} ({', '.join(ports)});")
        output.write(body)
        output.write(text[end:])
    bits = sum(len(bus["bits"]) for bus in buses.values())
    print(f"bus-ports: {module}: {bits} bit ports as {len(buses)} buses, {count} references, wrote {arguments.netlist_copy}")

    # Name the same bits as bus bits in the parasitics
    escaped = re.compile(r"(?<!\S)(%s)\\\[(\d+)\\\](?=[\s:])" % names)
    count = 0
    with open(arguments.spef) as source, open(arguments.spef_copy, "w") as output:
        for line in source:
            line, found = escaped.subn(r"\1[\2]", line)
            count += found
            output.write(line)
    if count < bits:
        sys.exit(f"FAIL bus-ports: {arguments.spef} names {count} port bits, fewer than the {bits} bit ports")
    print(f"bus-ports: {module}: {count} port bit names in the parasitics, wrote {arguments.spef_copy}")


# Run one sta session for each mode and corner, a few at a time
# Every session reads the files that the environment names, and its result is
# removed first, so a failed session never leaves an earlier figure behind.
def run_sessions(arguments, check):
    if not shutil.which("sta"):
        print("FAIL run: no sta on the path")
        return
    os.makedirs(arguments.results, exist_ok=True)
    sessions = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            result = f"{arguments.results}/{mode}_{corner}.{check}.txt"
            for stale in (result, result + ".partial"):
                if os.path.exists(stale):
                    os.remove(stale)
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CHECK=check,
                               FLAT_RESULT=result, FLAT_SDC=arguments.sdc.format(mode=mode))
            if arguments.block_sdc:
                environment["FLAT_BLOCK_SDC"] = arguments.block_sdc.format(mode=mode)
            sessions.append((mode, corner, environment, f"{arguments.results}/{mode}_{corner}.{check}.log"))

    def run(session):
        mode, corner, environment, log = session
        print(f"run: {arguments.level} {mode} {corner} {check} started, log {log}", flush=True)
        start = time.time()
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/flat_sta.tcl"]
        with open(log, "w") as output:
            try:
                status = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
            except subprocess.TimeoutExpired:
                status = f"timed out after {arguments.timeout} s"
        seconds = time.time() - start
        if status == 0:
            print(f"run: {arguments.level} {mode} {corner} {check} finished in {seconds:.0f} s", flush=True)
            return
        lines = open(log).read().splitlines()
        reasons = [line for line in lines if line.startswith(("FAIL", "Error"))] or lines[-5:]
        for line in reasons:
            print(f"run: {mode} {corner}: {line}")
        print(f"FAIL run: {arguments.level} {mode} {corner} {check} stopped ({status}) after {seconds:.0f} s, see {log}",
              flush=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(run, sessions))


# Fields of each result line, after its keyword
FIELDS = {
    "session": 4,
    "libraries": 3,
    "netlist": 1,
    "instances": 3,
    "parasitics": (1, 2),
    "annotation": 2,
    "loadless": 2,
    "unextracted": 3,
    "classified": 2,
    "constraints": 1,
    "derates": 2,
    "released": 1,
    "clock": 2,
    "setup": 3,
    "hold": 3,
    "unclocked": 1,
    "crossing": 4,
    "sinks": 4,
    "insertion": 6,
    "entry": 6,
    "ports": 6,
    "slewlimit": (2, 3),
    "slew": 5,
    "over": 5,
    "end": 0,
}


class Unparsed(Exception):
    pass


# Read one session's result into lists of fields by keyword
def read_result(path, level, mode, corner, check):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise Unparsed(f"no result {path}")
    found = {}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] not in FIELDS:
            raise Unparsed(f"{path}:{number}: unknown line '{line}'")
        expected = FIELDS[words[0]]
        counts = expected if isinstance(expected, tuple) else (expected,)
        if len(words) - 1 not in counts:
            raise Unparsed(f"{path}:{number}: '{line}' has {len(words) - 1} fields, not {expected}")
        found.setdefault(words[0], []).append(words[1:])
    if found.get("session") != [[level, mode, corner, check]]:
        raise Unparsed(f"{path} is not the {check} result of {level} {mode} {corner}")
    if found.get("end") != [[]] or lines[-1] != "end":
        raise Unparsed(f"{path} ends early")
    for keyword in ("libraries", "netlist", "instances", "parasitics", "annotation", "constraints", "clock"):
        if keyword not in found:
            raise Unparsed(f"{path} has no {keyword} line")
    if found["libraries"][0][0] != corner:
        raise Unparsed(f"{path} read the {found['libraries'][0][0]} libraries, not {corner}")
    return found


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Unparsed(f"{path}: '{text}' is not a number")


# Name what a session read, and whether the top's wires were extracted
def describe(found, path):
    if "released" not in found:
        raise Unparsed(f"{path} has no released line")
    blocks = int(number(found["instances"][0][2], path))
    if len(found["parasitics"]) != blocks + 1:
        raise Unparsed(f"{path} reads {len(found['parasitics'])} parasitics for the top and {blocks} partitions")
    if blocks and "derates" not in found:
        raise Unparsed(f"{path} has no partition derates")
    extracted = ["none"] not in found["parasitics"]
    problems = []
    if not extracted:
        return extracted, problems, []

    # Check the classification against the annotation counts
    unannotated, partial = (int(number(value, path)) for value in found["annotation"][0])
    if len(found.get("classified", [])) != 1:
        raise Unparsed(f"{path} has no classified line")
    loadless, loaded = (int(number(value, path)) for value in found["classified"][0])
    accepted = found.get("loadless", [])
    unextracted = found.get("unextracted", [])
    if len(accepted) != loadless or len(unextracted) != loaded:
        raise Unparsed(f"{path} classifies {loadless} drivers without a load and {loaded} with loads, "
                       f"but lists {len(accepted)} and {len(unextracted)}")
    if loadless + loaded != unannotated + partial:
        raise Unparsed(f"{path} classifies {loadless + loaded} drivers of the {unannotated + partial} "
                       "without parasitics or partly without")
    names = [name for name, _ in accepted] + [name for name, _, _ in unextracted]
    if len(set(names)) != len(names):
        raise Unparsed(f"{path} lists a driver twice")

    # Fail the drivers that have a load and lack parasitics
    if unextracted:
        named = [f"{name} ({int(number(loads, path))} loads, {'none' if kind == 'none' else 'part'} extracted)"
                 for name, kind, loads in unextracted]
        more = f" and {len(named) - 5} more" if len(named) > 5 else ""
        problems.append(f"{len(named)} drivers with loads lack parasitics: {', '.join(named[:5])}{more}")
    return extracted, problems, accepted


# Name the drivers accepted without a load, grouped by cell
# Every session of a level reads the same netlists, so one list is printed for all
# the sessions that agree on it.
def report_loadless(sessions):
    lists = {}
    for mode, corner, accepted in sessions:
        lists.setdefault(tuple(tuple(fields) for fields in accepted), []).append(f"{mode} {corner}")
    for accepted, names in lists.items():
        kinds = {}
        for driver, cell in accepted:
            kinds.setdefault(cell, []).append(driver)
        counts = ", ".join(f"{len(drivers)} {'input ports' if cell == 'port' else cell + ' outputs'}"
                           for cell, drivers in sorted(kinds.items()))
        print(f"{', '.join(names)}: {len(accepted)} drivers without parasitics drive no load and are accepted"
              + (f" ({counts})" if accepted else ""))
        for cell, drivers in sorted(kinds.items()):
            for driver in drivers:
                print(f"  no load: {driver} ({'input port' if cell == 'port' else cell})")


# Judge setup and hold of every mode and corner
def timing(arguments):
    if not arguments.no_run:
        run_sessions(arguments, "timing")
    rows = []
    failures = []
    unextracted = False
    sessions = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = f"{arguments.results}/{mode}_{corner}.timing.txt"
            try:
                found = read_result(path, arguments.level, mode, corner, "timing")
                for keyword in ("setup", "hold", "unclocked"):
                    if keyword not in found:
                        raise Unparsed(f"{path} has no {keyword} line")
                extracted, problems, accepted = describe(found, path)
                setup = [number(value, path) for value in found["setup"][0]]
                hold = [number(value, path) for value in found["hold"][0]]
                unclocked = int(number(found["unclocked"][0][0], path))
            except Unparsed as error:
                failures.append(str(error))
                rows.append((mode, corner, None))
                continue
            unextracted |= not extracted
            if extracted:
                sessions.append((mode, corner, accepted))
            if extracted and (setup[0] < 0 or setup[2] > 0):
                problems.append(f"setup WNS {setup[0]:.1f} ps, TNS {setup[1]:.1f} ps, {setup[2]:.0f} endpoints")
            if extracted and (hold[0] < 0 or hold[2] > 0):
                problems.append(f"hold WNS {hold[0]:.1f} ps, TNS {hold[1]:.1f} ps, {hold[2]:.0f} endpoints")
            if unclocked:
                problems.append(f"{unclocked} register clock pins without a clock")
            crossings = found.get("crossing", [])
            rows.append((mode, corner, (setup, hold, problems, crossings)))
            failures.extend(f"{mode} {corner}: {problem}" for problem in problems)

    # Print the table
    print(f"Flat timing of {arguments.level} (ps)")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  result")
    for mode, corner, figures in rows:
        if figures is None:
            print(f"{mode:6} {corner:6} {'no result':>10} {'':>10} {'':>10} {'':>10}  FAIL")
            continue
        setup, hold, problems, _ = figures
        verdict = "fail" if problems else "pass"
        if unextracted:
            verdict = "not judged"
        print(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {hold[0]:10.1f} {hold[1]:10.1f}  {verdict}")

    # Print the slack between clocks
    for mode, corner, figures in rows:
        for launch, capture, side, slack in figures[3] if figures else []:
            print(f"{mode} {corner}: {side} from {launch} to {capture}, worst slack {slack} ps")
    report_loadless(sessions)
    return finish(arguments, "flat timing", failures, unextracted)


# Judge the clock budgets and the clock-path slew of every mode and corner
def clocks(arguments):
    if not arguments.no_run:
        run_sessions(arguments, "clocks")
    budgets = {kind: dict(parse_budget(entry) for entry in getattr(arguments, kind) or [])
               for kind in ("tree", "trunk", "insertion", "skew")}
    failures = []
    unextracted = False
    sessions = []
    print(f"Clock insertion, skew and slew of {arguments.level} (ps, late arrival of the rising edge)")
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = f"{arguments.results}/{mode}_{corner}.clocks.txt"
            try:
                found = read_result(path, arguments.level, mode, corner, "clocks")
                extracted, problems, accepted = describe(found, path)
                binding = corner in arguments.budget_corners
                checks = judge_clocks(found, path, arguments, budgets, problems, extracted, binding)
            except Unparsed as error:
                failures.append(str(error))
                print(f"{mode} {corner}: no figures")
                continue
            unextracted |= not extracted
            if extracted:
                sessions.append((mode, corner, accepted))
            for line in checks:
                print(f"{mode} {corner}: {line}")
            if extracted:
                failures.extend(f"{mode} {corner}: {problem}" for problem in problems)
    report_loadless(sessions)
    return finish(arguments, "clock report", failures, unextracted,
                  f", budgets judged at {' and '.join(arguments.budget_corners)}")


def parse_budget(entry):
    name, _, value = entry.partition("=")
    return name, float(value)


def judge_clocks(found, path, arguments, budgets, problems, judged, binding):
    alone = arguments.level == arguments.partition
    lines = []
    budget_problems = problems if binding else []

    def verdict(holds):
        if not judged:
            return "not judged"
        if not binding:
            return "printed, the budgets bind at " + " and ".join(arguments.budget_corners)
        return "holds" if holds else "FAIL"

    stats = {}
    for kind in ("insertion", "entry", "ports"):
        for clock, scope, count, low, high, mean in found.get(kind, []):
            stats[(kind, clock, scope)] = [number(value, path) for value in (count, low, high, mean)]
    clocks = [fields[0] for fields in found["clock"]]
    scopes = {scope for kind, clock, scope in stats if kind == "insertion" and scope != "all"}
    partitions = [arguments.level] if alone else sorted(scopes - {arguments.level})
    if not partitions:
        raise Unparsed(f"{path} has no partition insertion")

    # Check every named budget against the flat figures
    for clock in clocks:
        if ("insertion", clock, "all") not in stats:
            raise Unparsed(f"{path} has no insertion of {clock}")
        count, low, high, mean = stats[("insertion", clock, "all")]
        lines.append(f"{clock} over {count:.0f} sinks: min {low:.1f}, max {high:.1f}, mean {mean:.1f}, skew {high - low:.1f}")
        for kind, value, limit in (("insertion", high, budgets["insertion"].get(clock)),
                                   ("skew", high - low, budgets["skew"].get(clock))):
            if limit is None:
                continue
            if alone:
                lines.append(f"{clock} {kind} {value:.1f} against {limit:.0f}: not judged, a flat budget")
            else:
                if value > limit:
                    budget_problems.append(f"{clock} {kind} {value:.1f} ps over {limit:.0f} ps")
                lines.append(f"{clock} {kind} {value:.1f} against {limit:.0f}: {verdict(value <= limit)}")

        # Check each partition's tree, its trunk and its port registers
        for partition in partitions:
            tree_limit = budgets["tree"].get(clock)
            trunk_limit = budgets["trunk"].get(clock)
            if tree_limit is None and trunk_limit is None:
                continue
            for kind in ("insertion", "entry", "ports"):
                if (kind, clock, partition) not in stats:
                    raise Unparsed(f"{path} has no {kind} of {clock} in {partition}")
            insertion = stats[("insertion", clock, partition)]
            entry = stats[("entry", clock, partition)]
            ports = stats[("ports", clock, partition)]
            tree = insertion[2] - entry[1]
            checks = []
            if tree_limit is not None:
                holds = tree <= tree_limit
                checks.append(f"tree {tree:.1f} against {tree_limit:.0f} {verdict(holds)}")
                if not holds:
                    budget_problems.append(f"{clock} tree of {partition} {tree:.1f} ps over {tree_limit:.0f} ps")
            if trunk_limit is not None and not alone:
                holds = entry[2] <= trunk_limit
                checks.append(f"trunk {entry[2]:.1f} against {trunk_limit:.0f} {verdict(holds)}")
                if not holds:
                    budget_problems.append(f"{clock} trunk to {partition} {entry[2]:.1f} ps over {trunk_limit:.0f} ps")
            lines.append(f"{clock} {partition}: sinks min {insertion[1]:.1f}, max {insertion[2]:.1f}, "
                         f"clock pin {entry[1]:.1f} to {entry[2]:.1f}, {', '.join(checks)}; "
                         f"mean at {ports[0]:.0f} port registers {ports[3]:.1f} (midway early to late)")

    # Check the clock-path slew
    slews = {fields[0]: fields for fields in found.get("slew", [])}
    limits = {fields[0]: fields[1:] for fields in found.get("slewlimit", [])}
    for clock in clocks:
        if clock not in slews or clock not in limits:
            raise Unparsed(f"{path} has no slew of {clock}")
        _, pins, worst, over, pin = slews[clock]
        over = int(number(over, path))
        if limits[clock] == ["none"]:
            lines.append(f"{clock} slew: worst {number(worst, path):.1f} at {pin} over {pins} tree pins; "
                         "the constraints set no clock-path limit")
            continue
        rise, fall = (number(value, path) for value in limits[clock])
        listed = [fields for fields in found.get("over", []) if fields[0] == clock]
        if len(listed) != over:
            raise Unparsed(f"{path} counts {over} slews of {clock} over the limit but lists {len(listed)}")
        lines.append(f"{clock} slew: worst {number(worst, path):.1f} at {pin} over {pins} tree pins, "
                     f"limit rise {rise:.1f} fall {fall:.1f}, {over} over: {verdict(not over)}")
        for _, name, edge, slew, limit in listed:
            lines.append(f"  {name} {edge} {slew} over {limit}")
        if over:
            problems.append(f"{clock} slew over the limit at {over} pin transitions")
    return lines


# Print the failures and the verdict
def finish(arguments, check, failures, unextracted, scope=""):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL {check} of {arguments.level}: {len(failures)} problems")
        return 1
    if unextracted:
        print(f"{check} of {arguments.level}: read and linked at every mode and corner; "
              "figures not judged, the top's wires are not extracted")
        return 0
    print(f"PASS {check} of {arguments.level} at every mode and corner{scope}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    rewrite = commands.add_parser("bus-ports", help="write a netlist copy with bus ports")
    rewrite.add_argument("--module", required=True)
    rewrite.add_argument("--netlist", required=True)
    rewrite.add_argument("--spef", required=True)
    rewrite.add_argument("--netlist-copy", required=True)
    rewrite.add_argument("--spef-copy", required=True)
    for name in ("timing", "clocks"):
        summary = commands.add_parser(name, help=f"judge the {name} results of every session")
        summary.add_argument("--level", required=True)
        summary.add_argument("--results", required=True)
        summary.add_argument("--modes", nargs="+", required=True)
        summary.add_argument("--corners", nargs="+", required=True)
        summary.add_argument("--sdc", required=True, help="the top's constraints, {mode} in the name")
        summary.add_argument("--block-sdc", help="the partition's constraints in a flat session, {mode} in the name")
        summary.add_argument("--jobs", type=int, default=4)
        summary.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
        summary.add_argument("--no-run", action="store_true", help="judge the results that exist")
        if name == "clocks":
            summary.add_argument("--partition", required=True)
            for kind in ("tree", "trunk", "insertion", "skew"):
                summary.add_argument(f"--{kind}", action="append", metavar="CLOCK=PS")
            summary.add_argument("--budget-corners", nargs="+", required=True,
                                 help="corners at which the budgets bind; the others are printed")
    arguments = parser.parse_args()
    if arguments.command == "bus-ports":
        bus_ports(arguments)
    elif arguments.command == "timing":
        sys.exit(timing(arguments))
    else:
        sys.exit(clocks(arguments))


if __name__ == "__main__":
    main()
