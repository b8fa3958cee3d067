#!/usr/bin/env python3
"""Cells, flops and area by unit"""

import gzip
import os
import re
import sys
from collections import Counter, defaultdict

MACROS = ("fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_64x28")
TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{}(),.;]")


def read_liberty(paths):
    areas = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if match and cell and pin is None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return areas, outputs


def read_netlist(path):
    """Modules as (inputs, outputs, cells), each cell as (type, name, {pin: [nets]})"""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        tokens = [token.replace(" ", "") for token in TOKEN.findall(body)]
        inputs, outputs, cells = set(), set(), []
        position = tokens.index(";") + 1
        while position < len(tokens):
            end = tokens.index(";", position)
            kind = tokens[position]
            if kind in ("input", "output", "wire", "inout"):
                names = [token for token in tokens[position + 1:end] if token != ","]
                (inputs if kind == "input" else outputs if kind == "output" else set()).update(names)
            elif kind == "assign":
                sys.exit(f"unit_table: assign statements are not read ({path})")
            else:
                pins = {}
                index = position + 3
                while index < end:
                    if tokens[index] != ".":
                        index += 1
                        continue
                    pin, index, depth, nets = tokens[index + 1], index + 3, 1, []
                    while depth:
                        token = tokens[index]
                        depth += (token == "(") - (token == ")")
                        if depth and token not in ("{", "}", ",", "("):
                            nets.append(token)
                        index += 1
                    pins[pin] = nets
                cells.append((kind, tokens[position + 1], pins))
            position = end + 1
        modules[tokens[0].lstrip("\\")] = (inputs, outputs, cells)
    return modules


def group(cell_type):
    for prefix, name in (("DFF", "flops"), ("ICG", "clock gates"), ("BUF", "buffers"),
                         ("TIE", "buffers"), ("INV", "inverters")):
        if cell_type.startswith(prefix):
            return name
    return "logic"


def module_counts(module, areas, outputs_of):
    """Own cells of one module, with the cells that exist only because of its ports"""
    inputs, outputs, cells = module
    driver = {}
    for cell_type, name, pins in cells:
        for pin in outputs_of.get(cell_type, ()):
            for net in pins.get(pin, []):
                driver[net] = cell_type

    def at(net, ports):
        return re.sub(r"\[\d+\]$", "", net) in ports

    counts = Counter()
    structures = Counter()
    submodules = Counter()
    for cell_type, name, pins in cells:
        if cell_type in MACROS:
            counts["macros"] += 1
            continue
        if cell_type not in areas:
            submodules[cell_type.lstrip("\\")] += 1
            continue
        kind = group(cell_type)
        counts["cells"] += 1
        counts[kind] += 1
        counts["area"] += areas[cell_type]

        # A buffer on a port, an inverter behind a flop that drives an output port and an inverter
        # on an input port exist only because the unit is mapped alone. Flat synthesis folds them
        # into the logic on the other side, so the table also gives every unit without them.
        boundary = None
        if cell_type.startswith("BUF"):
            if at(pins["A"][0], inputs) or at(pins["Y"][0], outputs):
                boundary = "port buffers"
            else:
                counts["inner buffers"] += 1
        elif cell_type.startswith("INV"):
            source = driver.get(pins["A"][0], "")
            if source.startswith("DFF"):
                structures["flop output inverters"] += 1
                if at(pins["Y"][0], outputs):
                    boundary = "flop inverters on outputs"
            elif at(pins["A"][0], inputs):
                boundary = "inverters on inputs"
        elif cell_type.startswith("OAI22") and "u_collar" in name:
            structures["collars"] += 1
        if boundary:
            counts[boundary] += 1
            counts["boundary"] += 1
            counts["boundary area"] += areas[cell_type]
    return counts, structures, submodules


def totals(name, own, cache):
    if name not in cache:
        counts, structures, submodules = own[name]
        counts, structures = Counter(counts), Counter(structures)
        for child, number in submodules.items():
            child_counts, child_structures = totals(child, own, cache)
            for key, value in child_counts.items():
                counts[key] += number * value
            for key, value in child_structures.items():
                structures[key] += number * value
        cache[name] = (counts, structures)
    return cache[name]


def row(label, count, sums, grand):
    net = sums["cells"] - sums["boundary"]
    return (f"{label:<16} {count:>3} {sums['cells']:>7} {sums['flops']:>6} {sums['clock gates']:>5} "
            f"{sums['buffers']:>7} {sums['inverters']:>6} {sums['logic']:>7} {sums['boundary']:>6} "
            f"{net:>7} {sums['area']:>8.1f} {sums['area'] - sums['boundary area']:>8.1f} "
            f"{100.0 * net / (grand['cells'] - grand['boundary']):>5.1f}%")


def main():
    hierarchical_path, flat_path, top = sys.argv[1:4]
    libraries = (os.environ["LIBS_SS"] + " " + os.environ["MACRO_LIBS"]).split()
    areas, outputs_of = read_liberty(libraries)
    print(f"unit_table: {len(areas)} cells read from {len(libraries)} Liberty files")

    # Hierarchical netlist, one row per unit with its submodules
    modules = read_netlist(hierarchical_path)
    own = {name: module_counts(module, areas, outputs_of) for name, module in modules.items()}
    cache = {}
    grand, grand_structures = totals(top, own, cache)
    print(f"unit_table: {len(modules)} modules in {hierarchical_path}")

    units = defaultdict(lambda: [0, Counter()])
    for child, number in own[top][2].items():
        unit = units[child.split("$")[0]]
        unit[0] += number
        for key, value in totals(child, own, cache)[0].items():
            unit[1][key] += number * value
    top_level = Counter(own[top][0])
    units["top level"] = [1, top_level]

    print(f"{'unit':<16} {'n':>3} {'cells':>7} {'flops':>6} {'gates':>5} {'buf+tie':>7} {'invs':>6} "
          f"{'logic':>7} {'ports':>6} {'net':>7} {'area':>8} {'net area':>8} {'share':>6}")
    for name, (count, sums) in sorted(units.items(), key=lambda item: -item[1][1]["cells"]):
        print(row(name, count, sums, grand))
    print(row("hierarchical", 1, grand, grand))
    ordered = sorted(units.items(), key=lambda item: -item[1][1]["cells"])

    # Flat netlist, as a whole
    flat_modules = read_netlist(flat_path)
    flat, flat_structures, _ = module_counts(flat_modules[top], areas, outputs_of)
    print(row("flat", 1, flat, grand))

    # Port cells by kind, and the buffers inside each unit
    kinds = ("port buffers", "flop inverters on outputs", "inverters on inputs", "inner buffers")
    print(f"{'unit':<16} {'port buffers':>12} {'flop inverters on outputs':>25} "
          f"{'inverters on inputs':>19} {'inner buffers':>13}")
    for name, (count, sums) in ordered + [("hierarchical", (1, grand)), ("flat", (1, flat))]:
        print(f"{name:<16} " + " ".join(f"{sums[kind]:>{len(kind) if len(kind) > 12 else 12}}" for kind in kinds))

    for label, sums, structures in (("hierarchical", grand, grand_structures),
                                    ("flat", flat, flat_structures)):
        print(f"unit_table: {label}: {sums['cells']} cells, {sums['flops']} flops, "
              f"{sums['area']:.1f} um2, {sums['boundary']} on ports, "
              f"{sums['cells'] - sums['boundary']} without them, "
              f"{structures['flop output inverters']} flop output inverters, "
              f"{structures['collars']} collars, {sums['macros']} macros")


if __name__ == "__main__":
    main()
