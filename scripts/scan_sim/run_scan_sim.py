#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_chains  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 16
PATTERN_BITS = 128
PREFIX = "0011" * 8
MINIMUM_OVERLAP = 64

# Flop and latch outputs switch 50 ps after the clock while every other cell has no delay, so
# that flops behind clock gates and clock buffers, which see the edge some delta cycles later,
# never capture their neighbour's new value.
CLOCK_TO_OUTPUT = "0.05"

SHIFT_INPUTS = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1",
                "clk": "clk", "ring_clk": "ring_clk", "scan_in": "scan_in"}


def progress(message):
    print(f"scan_sim: {message}", flush=True)


# Run-time copy of the kit's sequential models with a clock-to-output delay
def sequential_models(model_dir, build):
    paths = glob.glob(os.path.join(model_dir, "asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(paths) != 1:
        raise RuntimeError(f"expected one sequential model file in {model_dir}, found {len(paths)}")
    text = open(paths[0]).read()
    modules = re.findall(r"^module\s+(\w+)", text, re.M)
    storage = [name for name in modules if not name.startswith("ICG")]
    text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ", text, flags=re.M)
    if count != len(storage):
        raise RuntimeError(f"delayed {count} outputs in {paths[0]}, expected {len(storage)} flops and latches")
    target = os.path.join(build, "sequential_delayed.v")
    with open(target, "w") as output:
        output.write(text)
    return target


# L and SL cells have the function of the R cell of the same name
def flavour_aliases(model_files, build):
    lines = []
    count = 0
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(\(([^)]*)\))?\s*;(.*?)^endmodule",
                                 text, re.S | re.M):
            name, _, port_text, body = match.groups()
            ports = [port.strip() for port in (port_text or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(word.strip() for word in declaration.group(1).split(","))
            for flavour in ("L", "SL"):
                if ports:
                    lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
                    for port in ports:
                        lines.append(f"  {'output' if port in outputs else 'input'} {port};")
                    connections = ", ".join(f".{port}({port})" for port in ports)
                    lines.append(f"  {name}_ASAP7_75t_R u_cell ({connections});")
                else:
                    lines.append(f"module {name}_ASAP7_75t_{flavour};")
                lines.append("endmodule")
                count += 1
    target = os.path.join(build, "flavour_aliases.v")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")
    return target, count


# Empty macros with the ports of their LEF views: shift does not use them
def macro_stubs(lef_paths, build):
    lines = []
    for path in lef_paths:
        ports = {}
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                match = re.fullmatch(r"(\w+)(\[(\d+)\])?", pin)
                base, index = match.group(1), int(match.group(3) or -1)
                direction, width = ports.get(base, (words[1], -1))
                ports[base] = (direction, max(width, index))
            elif words[0] == "USE" and words[1] in ("POWER", "GROUND") and pin is not None:
                ports.pop(re.sub(r"\[\d+\]$", "", pin), None)
                pin = None
        if macro is None:
            raise RuntimeError(f"no macro in {path}")
        declarations = []
        for base, (direction, width) in ports.items():
            bus = f" [{width}:0]" if width >= 0 else ""
            declarations.append(f"  {direction.lower()}{bus} {base}")
        lines.append(f"module {macro} (\n" + ",\n".join(declarations) + "\n);\nendmodule")
    target = os.path.join(build, "macro_stubs.v")
    with open(target, "w") as output:
        output.write("\n".join(lines) + "\n")
    return target


# Port connections of the top: shift settings, scan ports, and every other input low
def port_connections(netlist):
    lines = []
    for name, direction in netlist.ports.items():
        if name in SHIFT_INPUTS:
            lines.append(f"    .{name}({SHIFT_INPUTS[name]})")
        elif name == "scan_out":
            lines.append(f"    .{name}(scan_out)")
        elif direction == "input":
            lines.append(f"    .{name}('0)")
        else:
            lines.append(f"    .{name}()")
    missing = [name for name in list(SHIFT_INPUTS) + ["scan_out"] if name not in netlist.ports]
    if missing:
        raise RuntimeError(f"netlist has no port {', '.join(missing)}")
    return ",\n".join(lines)


# Inputs of each chain: a 0011 run catches stuck and inverted bits, a random run the rest
def make_streams(cycles, seed):
    streams = []
    for index in range(CHAINS):
        generator = random.Random(seed * 100 + index)
        bits = PREFIX + "".join(generator.choice("01") for _ in range(cycles - len(PREFIX)))
        streams.append(bits)
    return streams


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Find what a failing chain carries instead: another length, the other polarity or another chain
def diagnose(index, observed, streams, length, inverted):
    cycles = len(observed) - 1
    for delay in range(1, cycles - MINIMUM_OVERLAP + 2):
        window = observed[delay:]
        for source in [index] + [other for other in range(CHAINS) if other != index]:
            sent = streams[source][:len(window)]
            for polarity in (False, True):
                expected = invert(sent) if polarity else sent
                if window != expected:
                    continue
                notes = []
                if source != index:
                    notes.append(f"carries scan_in[{source}] instead of scan_in[{index}]")
                if delay != length:
                    notes.append(f"has a length of {delay} flops, expected {length}")
                if polarity != inverted:
                    notes.append("is inverted")
                if notes:
                    return ", ".join(notes)
    window = observed[length:]
    if "x" in window or "z" in window:
        unknown = sum(1 for bit in window if bit in "xz")
        return f"is unknown (X) in {unknown} of {len(window)} cycles"
    if len(set(window)) == 1:
        return f"is stuck at {window[0]}"
    expected = streams[index][:len(window)]
    if inverted:
        expected = invert(expected)
    wrong = sum(1 for a, b in zip(window, expected) if a != b)
    first = next(i for i, (a, b) in enumerate(zip(window, expected)) if a != b)
    return f"differs in {wrong} of {len(window)} cycles, first at cycle {length + first}"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="scan map of the chains, from check_chains.py")
    parser.add_argument("--build", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the macros")
    parser.add_argument("--models", default="/opt/orfs/flow/platforms/asap7/verilog/stdcell")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--log", help="copy the report to this file")
    arguments = parser.parse_args()
    if arguments.log:
        sys.stdout = check_chains.Tee(sys.stdout, arguments.log)
    started = time.time()
    arguments.build = os.path.abspath(arguments.build)
    os.makedirs(arguments.build, exist_ok=True)

    try:
        # chains and ports
        scan_map = json.load(open(arguments.map))
        chains = sorted(scan_map["chains"], key=lambda chain: chain["index"])
        if [chain["index"] for chain in chains] != list(range(CHAINS)):
            raise RuntimeError(f"scan map {arguments.map} does not hold chains 0 to {CHAINS - 1}")
        progress(f"reading {arguments.netlist}")
        netlist, _ = check_chains.read_netlist(arguments.netlist)
        longest = max(chain["length"] for chain in chains)
        cycles = longest + PATTERN_BITS

        # models
        model_files = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_TT_*.v")))
        empty = os.path.join(arguments.models, "empty.v")
        if len(model_files) < 5 or not os.path.exists(empty):
            raise RuntimeError(f"cell models missing in {arguments.models}")
        sequential = sequential_models(arguments.models, arguments.build)
        combinational = [path for path in model_files if "_SEQ_" not in path]
        aliases, alias_count = flavour_aliases(model_files + [empty], arguments.build)
        stubs = macro_stubs(arguments.lef, arguments.build)
        progress(f"{alias_count} flavour aliases, macro stubs from {len(arguments.lef)} LEF views")

        # pattern and testbench
        streams = make_streams(cycles, arguments.seed)
        pattern_path = os.path.join(arguments.build, "pattern.txt")
        with open(pattern_path, "w") as output:
            for cycle in range(cycles):
                output.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
        trace_path = os.path.join(arguments.build, "scan_out.txt")
        if os.path.exists(trace_path):
            os.remove(trace_path)
        bench = open(os.path.join(HERE, "scan_tb.v")).read()
        for key, value in (("CYCLES", str(cycles)), ("CHAINS", str(CHAINS)), ("PATTERN", pattern_path),
                           ("TRACE", trace_path), ("PORTS", port_connections(netlist))):
            bench = bench.replace(f"@{key}@", value)
        if "@" in bench:
            raise RuntimeError("testbench template has an unknown field")
        bench_path = os.path.join(arguments.build, "scan_tb.v")
        with open(bench_path, "w") as output:
            output.write(bench)

        # compile and run
        image = os.path.join(arguments.build, "scan_tb.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_tb", *combinational, sequential,
                   empty, aliases, stubs, arguments.netlist, bench_path]
        progress(f"compiling with iverilog, {cycles} cycles to shift")
        log_path = os.path.join(arguments.build, "compile.log")
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if result.returncode != 0:
            raise RuntimeError(f"iverilog failed, see {log_path}")
        progress(f"compiled in {time.time() - started:.0f} s")
        with subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              text=True, cwd=arguments.build) as simulation:
            for line in simulation.stdout:
                print(line.rstrip(), flush=True)
            simulation.wait(timeout=arguments.timeout)
        if simulation.returncode != 0:
            raise RuntimeError(f"vvp ended with status {simulation.returncode}")
        samples = [line.strip() for line in open(trace_path)]
        if len(samples) != cycles + 1 or any(len(sample) != CHAINS for sample in samples):
            raise RuntimeError(f"trace {trace_path} has {len(samples)} samples, expected {cycles + 1}")
    except (OSError, ValueError, KeyError, RuntimeError, subprocess.TimeoutExpired,
            check_chains.ParseError) as error:
        print(f"scan_sim: FAIL {error}")
        return 1

    # compare every scan_out with its scan_in, length and polarity
    failed = 0
    compared = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        inverted = chain["inversions"] % 2 == 1
        observed = "".join(sample[CHAINS - 1 - index] for sample in samples).lower()
        window = observed[length:]
        expected = streams[index][:len(window)]
        if inverted:
            expected = invert(expected)
        compared += len(window)
        if window == expected:
            print(f"scan_sim: chain {index:2d} pass, {length} flops, "
                  f"{'inverted' if inverted else 'true'}, {len(window)} bits")
        else:
            failed += 1
            print(f"scan_sim: FAIL chain {index}: scan_out[{index}] "
                  f"{diagnose(index, observed, streams, length, inverted)}")

    elapsed = time.time() - started
    if failed:
        print(f"scan_sim: FAIL {failed} of {CHAINS} chains, {arguments.netlist}, {elapsed:.0f} s")
        return 1
    print(f"scan_sim: PASS {CHAINS} chains, {compared} bits compared with no mismatch and no X, "
          f"{cycles} shift cycles, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
