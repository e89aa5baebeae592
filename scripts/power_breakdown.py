"""Sign-off power of each unit by cell kind, from power/instances.tsv and scripts/power_classes.tcl.

usage: python3 scripts/power_breakdown.py INSTANCES.tsv CLASSES.tsv [--report report.json]
"""

import argparse
import json
import math
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

KINDS = {
    ("clock_tree", "-"): "clock tree",
    ("clock_gate", "free"): "clock gate",
    ("clock_gate", "gated"): "clock gate",
    ("clock_gate", "other"): "clock gate, other clock",
    ("flop", "free"): "flop, free clock",
    ("flop", "gated"): "flop, gated clock",
    ("flop", "other"): "flop, other clock",
    ("sram", "-"): "SRAM",
    ("buffer_wire", "-"): "buffer, wire repeater",
    ("buffer_fanout", "-"): "buffer, fanout",
    ("buffer_hold", "-"): "buffer, hold",
    ("buffer_repair", "-"): "buffer, slew/cap repair",
    ("buffer_setup", "-"): "buffer, setup repair",
    ("buffer_port", "-"): "buffer, port",
    ("buffer_other", "-"): "buffer, other",
    ("logic", "-"): "logic",
    ("physical", "-"): "physical (fill, decap, diode)",
}
ORDER = list(dict.fromkeys(KINDS.values()))


def fail(message):
    sys.exit("power_breakdown: " + message)


def counted(names):
    return f"{len(names)} instance" + ("" if len(names) == 1 else "s")


def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the power report {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)} (header: {' '.join(header)})")
    index = {column: header.index(column) for column in COLUMNS}

    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name = fields[index["instance"]]
            parts = [float(fields[index[column]]) for column in COLUMNS[2:5]]
            total = float(fields[index["total_w"]])
            if not name or not all(math.isfinite(value) for value in parts + [total]):
                raise ValueError
        except ValueError:
            fail(f"{path} line {number} cannot be read: {line[:120]!r}")
        # total against its parts
        if abs(total - sum(parts)) > 1e-6 * max(abs(total), 1e-12):
            fail(f"{path} line {number}: total {total:g} W is not the sum of its parts {sum(parts):g} W")
        if name in power:
            fail(f"{path} line {number}: instance {name} appears twice")
        power[name] = total
    if not power:
        fail(f"{path} has no instance")
    return power


def read_classes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the class file {path}: {error.strerror}")
    classes = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or (fields[3], fields[4]) not in KINDS or not fields[2]:
            fail(f"{path} line {number} cannot be read: {line[:120]!r}")
        name, _, unit, kind, clock = fields
        if name in classes:
            fail(f"{path} line {number}: instance {name} appears twice")
        classes[name] = (unit, KINDS[(kind, clock)])
    if not classes:
        fail(f"{path} has no instance")
    return classes


def reported_milliwatts(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {path}: {error}")
    milliwatts = report.get("figures", {}).get("power_mw") if isinstance(report, dict) else None
    if not isinstance(milliwatts, (int, float)):
        fail(f"{path} has no figure power_mw")
    return float(milliwatts)


def table(title, heads, rows, labels):
    widths = [max(len(str(cells[column])) for cells in [heads] + rows) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule]
    lines.append("  ".join(str(head).ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append(rule)
    for cells in rows:
        text = [str(cell).ljust(width) if column < labels else str(cell).rjust(width)
                for column, (cell, width) in enumerate(zip(cells, widths))]
        lines.append("  ".join(text).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("classes")
    parser.add_argument("--report", help="the sign-off run's report.json, whose power_mw the total must match")
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    classes = read_classes(arguments.classes)
    unknown = sorted(set(power) - set(classes))
    if unknown:
        fail(f"the class file lacks {counted(unknown)} of the power report, such as {unknown[0]}")
    unpowered = sorted(set(classes) - set(power))
    if unpowered:
        fail(f"the power report lacks {counted(unpowered)} of the class file, such as {unpowered[0]}")

    cells = defaultdict(int)
    watts = defaultdict(float)
    for name, total in power.items():
        cells[classes[name]] += 1
        watts[classes[name]] += total
    cells, watts = dict(cells), dict(watts)

    # sums against the report
    grand = math.fsum(power.values())
    if grand <= 0:
        fail(f"{arguments.instances} sums to {grand:g} W")
    if not math.isclose(math.fsum(watts.values()), grand, rel_tol=1e-9):
        fail(f"the table sums to {math.fsum(watts.values()):.6g} W and the report to {grand:.6g} W")
    if sum(cells.values()) != len(power):
        fail(f"the table counts {sum(cells.values())} instances and the report {len(power)}")
    if arguments.report:
        milliwatts = reported_milliwatts(arguments.report)
        if not math.isclose(grand * 1e3, milliwatts, rel_tol=1e-6):
            fail(f"{arguments.instances} sums to {grand * 1e3:.6f} mW, {arguments.report} gives {milliwatts:.6f} mW")

    units = sorted({unit for unit, _ in cells}, key=lambda unit: (unit == "top", unit))
    kinds = [kind for kind in ORDER if any(kind == present for _, present in cells)]
    rows = [[unit, kind, cells[unit, kind], f"{watts[unit, kind] * 1e3:.3f}"]
            for unit in units for kind in kinds if (unit, kind) in cells]

    def share(keys):
        keys = [key for key in keys if key in cells]
        milliwatts = math.fsum(watts[key] for key in keys) * 1e3
        return [sum(cells[key] for key in keys), f"{milliwatts:.3f}", f"{milliwatts / grand / 10:.1f}"]

    by_kind = [[kind, *share([(unit, kind) for unit in units])] for kind in kinds]
    by_unit = [[unit, *share([(unit, kind) for kind in kinds])] for unit in units]
    total = ["total", len(power), f"{grand * 1e3:.3f}", "100.0"]
    for name, part in (("unit and kind", rows), ("kind", by_kind), ("unit", by_unit)):
        printed = sum(float(row[-1 if part is rows else 2]) for row in part)
        if abs(printed - grand * 1e3) > 0.0005 * len(part) + 1e-9:
            fail(f"the rows by {name} add up to {printed:.3f} mW, not {grand * 1e3:.3f} mW")

    print(f"{grand * 1e3:.3f} mW over {len(power)} instances in {arguments.instances}.")
    print()
    print(table("Power by unit and kind", ["unit", "kind", "cells", "mW"], rows + [["total", "", *total[1:3]]], 2))
    print()
    print(table("Power by kind", ["kind", "cells", "mW", "%"], by_kind + [total], 1))
    print()
    print(table("Power by unit", ["unit", "cells", "mW", "%"], by_unit + [total], 1))


main()
