"""Cell count by type"""

import argparse
import re
import sys

KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF|DHLx|DLLx)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("ties", re.compile(r"^TIE")),
    ("macros", re.compile(r"^fake")),
    ("logic", re.compile(r".")),
]

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_stat(path):
    """Give the cell counts by type and the standard-cell area of a Yosys stat report"""
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Find the one module's cell total
    totals = [index for index, line in enumerate(lines) if re.match(r"^\s+\d+\s+\S+\s+cells$", line)]
    if len(totals) != 1:
        sys.exit(f"cell_count: expected one cell total in {path}, found {len(totals)}")
    first = totals[0]
    total = int(lines[first].split()[0])

    # Read each cell line up to the blank line: count, area and type
    by_type = {}
    for line in lines[first + 1:]:
        if not line.strip():
            break
        match = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if not match:
            sys.exit(f"cell_count: unparsed line in {path}: {line.strip()}")
        by_type[match.group(3)] = by_type.get(match.group(3), 0) + int(match.group(1))
    if sum(by_type.values()) != total:
        sys.exit(f"cell_count: {path} lists {sum(by_type.values())} cells against its total of {total}")

    # Read the area, which leaves out the cells that have none in the Liberty
    areas = [re.match(r"^\s+Chip area for module '\S+': (\S+)$", line) for line in lines]
    areas = [float(match.group(1)) for match in areas if match]
    if len(areas) != 1:
        sys.exit(f"cell_count: expected one chip area in {path}, found {len(areas)}")
    return by_type, areas[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="output of Yosys stat with the Liberty files")
    parser.add_argument("--estimate", type=int, help="planned count of standard cells")
    parser.add_argument("--block", action="append", default=[], help="partition cell, counted apart")
    parser.add_argument("--output", help="report file")
    arguments = parser.parse_args()
    by_type, area = read_stat(arguments.stat)

    # Sort each cell type into its kind and flavour
    kinds = {name: 0 for name, _ in KINDS}
    if arguments.block:
        kinds = {**{name: 0 for name, _ in KINDS[:-1]}, "partitions": 0, "logic": 0}
    flavours = {name: 0 for name in FLAVOURS.values()}
    for cell, count in by_type.items():
        if cell in arguments.block:
            kinds["partitions"] += count
            continue
        kind = next(name for name, pattern in KINDS if pattern.match(cell))
        kinds[kind] += count
        match = KIT_CELL.search(cell)
        if match:
            flavours[FLAVOURS[match.group(1)]] += count
        elif kind != "macros":
            sys.exit(f"cell_count: cell {cell} is neither a kit cell, a macro nor a named partition")
    missing = [block for block in arguments.block if block not in by_type]
    if missing:
        sys.exit(f"cell_count: no instance of {', '.join(missing)}")

    # Write the table with the Vt shares of the standard cells
    total = sum(kinds.values())
    standard = total - kinds["macros"] - kinds.get("partitions", 0)
    lines = [f"{'kind':<14}{'cells':>8}"]
    lines += [f"{name:<14}{count:>8}" for name, count in kinds.items()]
    lines.append(f"{'total':<14}{total:>8}")
    lines.append(f"{'standard cells':<14}{standard:>8}")
    lines.append("")
    lines += [f"{name:<14}{count:>8}  {100.0 * count / standard:5.1f}%" for name, count in flavours.items()]
    lines.append("")
    lines.append(f"standard-cell area {area:.1f} um2 (macros and partitions not counted)")
    if arguments.estimate:
        lines.append(f"standard cells against the estimate of {arguments.estimate}: {100.0 * standard / arguments.estimate:.0f}%")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(report)


if __name__ == "__main__":
    main()
