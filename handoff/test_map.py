#!/usr/bin/env python3
# BIST and scan map

import argparse
import json
import re
import sys


def fail(message):
    print(f"test_map: FAIL {message}")
    sys.exit(1)


def search(pattern, text, source):
    match = re.search(pattern, text, re.S)
    if not match:
        fail(f"{source}: no match for {pattern!r}")
    return match


def verilog_int(value):
    return int(value.split("'d")[-1])


# Read the macro placements from the DEF's component section
def read_macros(def_path, masters):
    macros = {}
    units = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in masters:
                name = match.group(1).replace("\\", "")
                macros[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            if line.startswith("END COMPONENTS"):
                break
    if units is None:
        fail(f"{def_path}: no UNITS line")
    return {name: (master, x / units, y / units, orient) for name, (master, x, y, orient) in macros.items()}


# Read the macros' sizes from their LEF views
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Write the BIST and scan map of the slice")
    parser.add_argument("--scan-map", required=True, help="chains traced by scripts/check_chains.py")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # March test from the specification
    plan = open("doc/plan.rst").read()
    sequence = search(r"March C- is the element sequence (.*?),\s*ten operations", plan, "doc/plan.rst").group(1)
    elements = re.findall(r"(\S)\(([^)]*)\)", sequence)
    operations = sum(len(ops.split(",")) for _, ops in elements)
    print(f"test_map: March C- of {len(elements)} elements, {operations} operations per word")

    # Engine constants and macro groups from the RTL
    bist = open("rtl/bist.sv").read()
    quiesce = verilog_int(search(r"QUIESCE_CYCLES\s*=\s*(\d+'d\d+|\d+)", bist, "rtl/bist.sv").group(1))
    read_latency = int(search(r"READ_LATENCY\s*=\s*(\d+)", bist, "rtl/bist.sv").group(1))
    drain_extra = int(search(r"DRAIN_CYCLES\s*=\s*4'\(READ_LATENCY \+ (\d+)\)", bist, "rtl/bist.sv").group(1))
    drain = read_latency + drain_extra
    data_count = int(search(r"DATA_MACROS\s*=\s*(\d+)", bist, "rtl/bist.sv").group(1))
    hold_count = int(search(r"HOLD_MACROS\s*=\s*(\d+)", bist, "rtl/bist.sv").group(1))
    tops = {group: int(value) + 1 for group, value in
            re.findall(r"GROUP_(DATA|HOLD): top_address = 7'd(\d+);", bist)}
    tops["TAG"] = int(search(r"default:\s*top_address = 7'd(\d+);", bist, "rtl/bist.sv").group(1)) + 1
    ring = open("rtl/ring_core_port.sv").read()
    addresses = {name: int(value, 16) for name, value in
                 re.findall(r"ADDRESS_(\w+)\s*=\s*8'h([0-9a-fA-F]+);", ring)}
    status_bits = {}
    bit = 0
    fields = search(r"status_word = \{(.*?)\};", ring, "rtl/ring_core_port.sv").group(1).split(",")
    for field in reversed([field.strip() for field in fields]):
        width = int(field.split("'")[0]) if "'" in field else 1
        status_bits[field] = bit
        bit += width

    # Result bit of each macro. In rop_slice.sv bank b's low and high macros give the engine's
    # data words 2b and 2b+1; bist.sv puts the hold macros after the data macros and the tag last.
    def result_bit(name):
        bank = re.match(r"g_bank\[(\d+)\]\.u_bank\.u_(low|high)\.u_macro$", name)
        if bank:
            return 2 * int(bank.group(1)) + (bank.group(2) == "high"), "DATA", \
                f"color data, bank {bank.group(1)}, samples {'0 and 1' if bank.group(2) == 'low' else '2 and 3'}"
        hold = re.match(r"u_hold_buffer\.g_macro\[(\d+)\]\.u_hold_ram\.u_macro$", name)
        if hold:
            slot_bits = f"[{46 * int(hold.group(1)) + 45}:{46 * int(hold.group(1))}]"
            return data_count + int(hold.group(1)), "HOLD", f"hold buffer, quad bits {slot_bits}"
        if name == "u_tag.u_tag_ram.u_macro":
            return data_count + hold_count, "TAG", "tags, valid and dirty bits"
        fail(f"macro {name} has no BIST result bit")

    masters = ("fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_64x28")
    macros = read_macros(arguments.def_path, masters)
    sizes = read_sizes(arguments.lef)
    if len(macros) != data_count + hold_count + 1:
        fail(f"{len(macros)} macros in the DEF, the engine tests {data_count + hold_count + 1}")
    rows = sorted((result_bit(name), name) for name in macros)

    out = open(arguments.out, "w")
    out.write("# rop_slice BIST and scan map, generated by handoff/test_map.py from the final netlist's\n"
              "# chains, the final DEF, rtl/bist.sv, rtl/ring_core_port.sv and doc/plan.rst.\n"
              "# Do not edit: make handoff rebuilds it.\n\n")

    # BIST
    out.write("BIST\n")
    out.write(f"start   ring write of COMMAND (0x{addresses['COMMAND']:02x}) with bit 0 set and bit 1 clear\n")
    out.write(f"status  ring read of STATUS (0x{addresses['STATUS']:02x}), "
              f"bit {status_bits['bist_busy']} busy, bit {status_bits['bist_done']} done\n")
    out.write(f"result  ring read of BIST_RESULT (0x{addresses['BIST_RESULT']:02x}), one bit per macro below, 1 = pass\n")
    out.write("march   C-, " + ", ".join(f"{direction}({ops})" for direction, ops in elements)
              + f", {operations} operations a word, all-zero and all-one words\n\n")
    groups = {"DATA": "data macros, in parallel", "HOLD": "hold macros, in parallel", "TAG": "tag macro"}
    out.write(f"{'phase':<26} {'words':>5} {'cycles':>7}\n")
    out.write(f"{'quiet period':<26} {'':>5} {quiesce:>7}\n")
    total = quiesce
    for group in ("DATA", "HOLD", "TAG"):
        cycles = operations * tops[group]
        total += cycles
        out.write(f"{groups[group]:<26} {tops[group]:>5} {cycles:>7}\n")
    total += drain
    out.write(f"{'drain':<26} {'':>5} {drain:>7}\n")
    out.write(f"{'total from the start edge':<26} {'':>5} {total:>7}\n\n")
    print(f"test_map: BIST of {len(rows)} macros, {total} cycles from the start edge")

    out.write(f"{'bit':>3}  {'group':<5} {'instance':<44} {'master':<19} {'x um':>8} {'y um':>8} "
              f"{'w um':>6} {'h um':>6} {'orient':<6} role\n")
    for (bit, group, role), name in rows:
        master, x, y, orient = macros[name]
        width, height = sizes[master]
        out.write(f"{bit:>3}  {group.lower():<5} {name:<44} {master:<19} {x:>8.3f} {y:>8.3f} "
                  f"{width:>6.2f} {height:>6.2f} {orient:<6} {role}\n")
    out.write("\n")

    # Scan chains
    scan = json.load(open(arguments.scan_map))
    chains = sorted(scan["chains"], key=lambda chain: chain["index"])
    lengths = [chain["length"] for chain in chains]
    latches = sum(len(flop.get("latches", [])) for chain in chains for flop in chain["flops"]) \
        + sum(len(chain["end_latches"]) for chain in chains)
    out.write("SCAN\n")
    out.write(f"chains  {len(chains)}, scan_in[n] to scan_out[n], {min(lengths)} to {max(lengths)} flops, "
              f"{latches} lockup latches\n")
    out.write("order   position 1 is the flop next to scan_in; every flop drives its successor from QN\n\n")
    for chain in chains:
        index = chain["index"]
        clocks = {}
        for flop in chain["flops"]:
            clocks[flop["domain"]] = clocks.get(flop["domain"], 0) + 1
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        out.write(f"chain {index}  scan_in[{index}] to scan_out[{index}], {chain['length']} flops ("
                  + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
                  + f"), {chain['inversions']} inversions, scan_out {polarity}\n")
        for position, flop in enumerate(chain["flops"], 1):
            for latch in flop.get("latches", []):
                out.write(f"{'':>6}  {'lockup':<8} {latch}\n")
            out.write(f"{position:>6}  {flop['domain']:<8} {flop['name']}\n")
        for latch in chain["end_latches"]:
            out.write(f"{'':>6}  {'lockup':<8} {latch}\n")
        out.write("\n")
    out.close()
    print(f"test_map: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {latches} lockup latches")
    print(f"test_map: wrote {arguments.out}")


if __name__ == "__main__":
    main()
