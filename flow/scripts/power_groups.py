#!/usr/bin/env python3
# ==============================================================================
# power_groups.py    Power by cell group and register unit
# ==============================================================================
"""Group a per-instance power table by cell group and registers by unit.

Reads sign-off's instance table (tab-separated, with a header) or the
per-instance power report of flow/scripts/power_estimate.tcl with its cell
file, and prints one table of groups and one of register units, in mW.
"""

import argparse
import collections
import re
import sys

CLOCK_TREE = re.compile(r"^(clock_tree|clock_gate_buffer|clock_port|clock_leg|clkbuf_|eco_tree_delay)")
UNITS = ["u_lane", "u_config_regs", "u_corner_turn", "u_async_fifo", "u_input_stage",
         "u_packetizer", "u_link_out", "u_clock_select"]


def read_signoff(path):
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], float(fields[5])))
    return rows


def read_estimate(path):
    cells = {}
    with open(path + ".cells") as names:
        for line in names:
            name, cell = line.split()
            cells[name.replace("\\", "")] = cell
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 5:
                continue
            try:
                total = float(fields[3])
            except ValueError:
                continue
            name = fields[4].replace("\\", "")
            if name not in cells:
                sys.exit(f"power_groups: {name} has no cell in {path}.cells")
            rows.append((name, cells[name], total))
    if len(rows) != len(cells):
        sys.exit(f"power_groups: {len(rows)} instances in the report, {len(cells)} in the cell file")
    return rows


def group_of(name, cell):
    if re.match(r"sg13g2_(fill|decap|antennanp)", cell):
        return "fill and antenna cells"
    if cell.startswith("RM_IHPSG13_2P"):
        return "state RAMs"
    if cell.startswith("RM_IHPSG13_1P"):
        return "banks"
    if "dfrbp" in cell:
        return "registers"
    if "slgcp" in cell:
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree buffers"
    if "dlygate" in cell:
        return "hold delay cells"
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "data buffers"
    return "combinational"


def unit_of(name):
    for unit in UNITS:
        if name.startswith(unit):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--estimate", action="store_true",
                        help="the table is power_estimate.tcl's report")
    arguments = parser.parse_args()
    rows = read_estimate(arguments.table) if arguments.estimate else read_signoff(arguments.table)
    if not rows:
        sys.exit(f"power_groups: no instance read from {arguments.table}")

    groups = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for name, cell, power in rows:
        group = group_of(name, cell)
        groups[group][0] += 1
        groups[group][1] += power
        total += power
        if group == "registers":
            unit = unit_of(name)
            units[unit][0] += 1
            units[unit][1] += power

    print(f"{'group':<22} {'cells':>7} {'mW':>8} {'share':>7}")
    for group, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{group:<22} {count:>7} {power * 1e3:>8.2f} {100 * power / total:>6.1f}%")
    print(f"{'total':<22} {len(rows):>7} {total * 1e3:>8.2f}")
    print()
    print(f"{'registers by unit':<22} {'cells':>7} {'mW':>8}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<22} {count:>7} {power * 1e3:>8.2f}")


if __name__ == "__main__":
    main()
