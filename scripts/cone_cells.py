#!/usr/bin/env python3
"""Logic cells by the registers they feed"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_table import MACROS, read_liberty, read_netlist  # noqa: E402


def register_group(name):
    """Register of a flop or clock gate, without bit index, entry index and cell suffix"""
    name = name.lstrip("\\")
    name = re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return name


def main():
    netlist, module_pattern = sys.argv[1], sys.argv[2]
    summaries = [argument.split("=", 1) for argument in sys.argv[3:]]
    libraries = (os.environ["LIBS_SS"] + " " + os.environ["MACRO_LIBS"]).split()
    areas, outputs_of = read_liberty(libraries)
    modules = read_netlist(netlist)
    matches = [name for name in modules if re.search(module_pattern, name)]
    if len(matches) != 1:
        sys.exit(f"cone_cells: {module_pattern} matches {len(matches)} modules")
    inputs, outputs, cells = modules[matches[0]]
    print(f"cone_cells: module {matches[0]}, {len(cells)} instances")

    # Loads of every net
    loads = defaultdict(list)
    for index, (cell_type, name, pins) in enumerate(cells):
        for pin, nets in pins.items():
            if pin not in outputs_of.get(cell_type, ()):
                for net in nets:
                    loads[net].append((index, pin))

    # Endpoints: flop inputs, clock gate enables, macro and submodule inputs, output ports
    groups = {}
    flops = defaultdict(int)

    def group_id(label):
        return groups.setdefault(label, len(groups))

    endpoint = {}
    for index, (cell_type, name, pins) in enumerate(cells):
        if cell_type.startswith("DFF"):
            label = register_group(name)
            flops[label] += 1
            endpoint[index] = 1 << group_id(label)
        elif cell_type.startswith("ICG"):
            endpoint[index] = 1 << group_id("clock gate " + register_group(name))
        elif cell_type in MACROS or cell_type not in areas:
            endpoint[index] = 1 << group_id("instance " + register_group(name))

    def port_group(net):
        base = re.sub(r"\[\d+\]$", "", net)
        return (1 << group_id("port " + base)) if base in outputs else 0

    # Groups that each cell's output reaches
    reach = {}
    sys.setrecursionlimit(100000)

    def reached(index):
        if index in endpoint:
            return endpoint[index]
        if index in reach:
            return reach[index]
        reach[index] = 0
        cell_type, _, pins = cells[index]
        mask = 0
        for pin in outputs_of.get(cell_type, ()):
            for net in pins.get(pin, []):
                mask |= port_group(net)
                for load, _ in loads.get(net, []):
                    mask |= reached(load)
        reach[index] = mask
        return mask

    exclusive = defaultdict(int)
    shared = defaultdict(float)
    unused = 0
    for index, (cell_type, name, pins) in enumerate(cells):
        if index in endpoint:
            continue
        mask = reached(index)
        members = [bit for bit in range(len(groups)) if mask >> bit & 1]
        if not members:
            unused += 1
            continue
        if len(members) == 1:
            exclusive[members[0]] += 1
        for bit in members:
            shared[bit] += 1.0 / len(members)

    labels = {bit: label for label, bit in groups.items()}
    print(f"{'register or port':<48} {'flops':>6} {'own':>7} {'split':>9}")
    for bit in sorted(labels, key=lambda bit: -shared[bit]):
        label = labels[bit]
        print(f"{label:<48} {flops.get(label, 0):>6} {exclusive[bit]:>7} {shared[bit]:>9.1f}")

    # Sums over groups of registers, each register in the first group whose pattern it matches
    if summaries:
        sums = defaultdict(lambda: [0, 0.0])
        for bit, label in labels.items():
            title = next((title for title, pattern in summaries if re.search(pattern, label)), "other")
            sums[title][0] += flops.get(label, 0)
            sums[title][1] += shared[bit]
        for title in [title for title, _ in summaries] + ["other"]:
            if title in sums:
                print(f"cone_cells: group {title}: {sums[title][0]} flops, {sums[title][1]:.0f} cells")

    logic = sum(1 for index in range(len(cells)) if index not in endpoint)
    print(f"cone_cells: {logic} cells outside flops and gates, {sum(exclusive.values())} feed one register "
          f"or port alone, {unused} feed nothing")


if __name__ == "__main__":
    main()
