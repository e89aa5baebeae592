"""Cells of each unit in a Yosys statistics report, buffers and ties aside."""

import re
import sys
from collections import defaultdict

SKIPPED = re.compile(r"sg13g2_(buf|tiehi|tielo|dlygate)")


def unit_counts(path):
    counts = defaultdict(int)
    flops = defaultdict(int)
    module = None
    for line in open(path):
        header = re.match(r"=== (\S+)", line)
        if header:
            name = header.group(1)
            if name == "design":
                break
            module = name.split("$")[-1] if "$" in name else name
            continue
        cell = re.match(r"\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13\w+)\s*$", line)
        if module and cell:
            number, kind = int(cell.group(1)), cell.group(2)
            if SKIPPED.match(kind) or kind.startswith("RM_"):
                continue
            counts[module] += number
            if kind.startswith("sg13g2_df") or kind.startswith("sg13g2_sdf"):
                flops[module] += number
    return counts, flops


def unit_name(instance):
    parts = instance.split(".")
    name = parts[1] if len(parts) > 1 else parts[0]
    for prefix in ("u_", "g_"):
        if name.startswith(prefix):
            name = name[len(prefix):]
    if "[" in instance and "filter" in instance:
        return "filter_lane" + instance.split("[")[1][0]
    return name


def main():
    counts, flops = unit_counts(sys.argv[1])
    units = defaultdict(lambda: [0, 0])
    for module, number in counts.items():
        unit = unit_name(module)
        units[unit][0] += number
        units[unit][1] += flops[module]
    total = sum(number for number, _ in units.values())
    if total == 0:
        sys.exit("unit_cells: no cells found in " + sys.argv[1])
    print(f"{'unit':<16} {'cells':>7} {'flops':>7}")
    for unit in sorted(units, key=lambda name: -units[name][0]):
        print(f"{unit:<16} {units[unit][0]:>7} {units[unit][1]:>7}")
    print(f"{'total':<16} {total:>7} {sum(f for _, f in units.values()):>7}")


main()
