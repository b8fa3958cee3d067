#!/usr/bin/env python3
# Planted scan faults

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_chains  # noqa: E402
from check_chains import display, verilog_name  # noqa: E402

SEGMENT = 20


class Editor:
    """Pin changes, removals and additions on a copy of the netlist text"""

    def __init__(self, netlist, text):
        self.netlist = netlist
        self.text = text
        self.pins = {}
        self.removed = set()
        self.wires = []
        self.cells = []

    def key(self, name):
        for key in ("\\" + name, name):
            if key in self.netlist.instances:
                return key
        raise SystemExit(f"scan_faults: no instance {name}")

    def net(self, name, pin):
        bits = self.netlist.instances[self.key(name)].pins[pin]
        if len(bits) != 1:
            raise SystemExit(f"scan_faults: {name}.{pin} is not a single net")
        return bits[0]

    def connect(self, name, pin, bit):
        self.pins.setdefault(self.key(name), {})[pin] = bit

    def remove(self, name):
        self.removed.add(self.key(name))

    def write(self, path, extra_line=None):
        pieces = []
        first = min(inst.start for inst in self.netlist.instances.values())
        edits = sorted((inst.start, inst) for key, inst in self.netlist.instances.items()
                       if key in self.pins or key in self.removed)
        pieces.append(self.text[:first])
        pieces.extend(f" wire {verilog_name(wire)};\n" for wire in self.wires)
        position = first
        for start, inst in edits:
            pieces.append(self.text[position:start])
            statement = self.text[start:inst.end]
            if inst.name in self.removed:
                statement = ""
            for pin, bit in self.pins.get(inst.name, {}).items():
                pattern = re.compile(r"\." + pin + r"\((\s*(?:\\\S+\s*|[^()\\]*))\)")
                statement, count = pattern.subn(lambda _: f".{pin}({verilog_name(bit)})", statement)
                if count != 1:
                    raise SystemExit(f"scan_faults: pin {pin} of {display(inst.name)} not found once")
            pieces.append(statement)
            position = inst.end
        tail = self.text[position:]
        end = tail.rindex("endmodule")
        pieces.append(tail[:end])
        pieces.extend(line + "\n" for line in self.cells)
        line_number = None
        if extra_line is not None:
            line_number = "".join(pieces).count("\n") + 1
            pieces.append(extra_line + "\n")
        pieces.append(tail[end:])
        with open(path, "w") as output:
            output.write("".join(pieces))
        return line_number


# The net that carries the scan output of a chain position: the scan input of the next
# position, or the input of the scan_out port buffer
def output_net(editor, chain, position, scan_out_driver):
    flops = chain["flops"]
    if position + 1 < len(flops):
        return editor.net(flops[position + 1]["name"], "SI")
    return editor.net(scan_out_driver[chain["index"]], "A")


def main():
    parser = argparse.ArgumentParser(description="Plant scan faults in copies of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="scan map of the fault-free netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    print(f"scan_faults: reading {arguments.netlist}", flush=True)
    netlist, text = check_chains.read_netlist(arguments.netlist)
    chains = sorted(json.load(open(arguments.map))["chains"], key=lambda chain: chain["index"])
    scan_out_driver = {}
    for key, inst in netlist.instances.items():
        for bit in inst.pins.get("Y", []):
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if match:
                scan_out_driver[int(match.group(1))] = display(key)
    if len(scan_out_driver) != len(chains):
        raise SystemExit("scan_faults: not every scan_out port has a buffer")

    def domains(chain):
        return [flop["domain"] for flop in chain["flops"]]

    def names(chain):
        return [flop["name"] for flop in chain["flops"]]

    # pick the chains: one with a synchronizer pair in its tail's clock, one with a lockup latch
    crossing = [chain for chain in chains if len(set(domains(chain))) > 1]
    single = [chain for chain in chains if len(set(domains(chain))) == 1]
    pair_chain = None
    for chain in single:
        for position, name in enumerate(names(chain)[:-1]):
            if "first_stage" in name and position + 2 < chain["length"]:
                pair_chain = (chain, position)
                break
        if pair_chain:
            break
    if not crossing or pair_chain is None or len(single) < 8:
        raise SystemExit("scan_faults: the netlist lacks a lockup latch, a synchronizer pair or plain chains")
    free = [chain for chain in single if chain is not pair_chain[0]]
    latch_chain = crossing[0]
    swap_a, swap_b, removal, inversion, shorter, longer, floating = free[:7]

    chain_lines = []
    sim_lines = []
    editor = Editor(netlist, text)

    # swap the scan inputs of two chains at the same position
    position = min(swap_a["length"], swap_b["length"]) // 2
    flop_a = names(swap_a)[position]
    flop_b = names(swap_b)[position]
    net_a = editor.net(flop_a, "SI")
    editor.connect(flop_a, "SI", editor.net(flop_b, "SI"))
    editor.connect(flop_b, "SI", net_a)
    a, b = swap_a["index"], swap_b["index"]
    chain_lines += [f"chain {a} from scan_in[{a}] ends at scan_out[{b}]",
                    f"chain {b} from scan_in[{b}] ends at scan_out[{a}]"]
    sim_lines += [f"FAIL chain {a}: scan_out[{a}] carries scan_in[{b}] instead of scan_in[{a}]",
                  f"FAIL chain {b}: scan_out[{b}] carries scan_in[{a}] instead of scan_in[{b}]"]

    # take a flop out of its chain and tie its scan input low
    position = removal["length"] // 3
    dropped = names(removal)[position]
    editor.connect(names(removal)[position + 1], "SI", editor.net(dropped, "SI"))
    editor.connect(dropped, "SI", "1'b0")
    index = removal["index"]
    chain_lines += [f"SI of {dropped} is driven by constant 1'b0"]
    sim_lines += [f"FAIL chain {index}: scan_out[{index}] has a length of {removal['length'] - 1} flops, "
                  f"expected {removal['length']}, is inverted"]

    # remove a lockup latch and join its data input to the next flop
    crossing_domains = domains(latch_chain)
    position = next(i for i in range(1, latch_chain["length"]) if crossing_domains[i] != crossing_domains[i - 1])
    launch = names(latch_chain)[position - 1]
    capture = names(latch_chain)[position]
    instances = editor.netlist.instances
    latch_net = editor.net(capture, "SI")
    latch = next((key for key, inst in instances.items()
                  if check_chains.cell_kind(inst.master) == "latch" and inst.pins.get("Q") == [latch_net]), None)
    if latch is None:
        raise SystemExit(f"scan_faults: no lockup latch drives the scan input of {capture}")
    launch_domain = crossing_domains[position - 1]
    editor.connect(capture, "SI", instances[latch].pins["D"][0])
    editor.remove(display(latch))
    chain_lines += [f"chain {latch_chain['index']}: no lockup latch between {launch} "
                    f"({launch_domain}) and {capture} ({crossing_domains[position]})"]
    sim_lines += [f"chain {latch_chain['index']:2d} pass"]

    # put an inverter on one scan input
    flop = names(inversion)[inversion["length"] // 2]
    editor.wires.append("scan_fault_inverted")
    editor.cells.append(f" INVx1_ASAP7_75t_R scan_fault_inverter (.A({verilog_name(editor.net(flop, 'SI'))}),\n"
                        f"    .Y(scan_fault_inverted));")
    editor.connect(flop, "SI", "scan_fault_inverted")
    index = inversion["index"]
    sim_lines += [f"FAIL chain {index}: scan_out[{index}] is inverted"]

    # move a segment of flops from one chain into another
    start = shorter["length"] // 4
    segment = names(shorter)[start:start + SEGMENT]
    into = longer["length"] // 2
    after_segment = output_net(editor, shorter, start + SEGMENT - 1, scan_out_driver)
    before_segment = editor.net(segment[0], "SI")
    host_output = output_net(editor, longer, into, scan_out_driver)
    editor.connect(names(shorter)[start + SEGMENT], "SI", before_segment)
    editor.connect(segment[0], "SI", host_output)
    editor.connect(names(longer)[into + 1], "SI", after_segment)
    low = shorter["length"] - SEGMENT
    high = longer["length"] + SEGMENT
    lengths = [chain["length"] for chain in chains if chain not in (shorter, longer, removal)]
    spread = 100.0 * (high - low) / low
    chain_lines += [f"spread {spread:.2f}%, more than 2% of the shortest"]
    sim_lines += [f"FAIL chain {shorter['index']}: scan_out[{shorter['index']}] has a length of {low} flops, "
                  f"expected {shorter['length']}",
                  f"FAIL chain {longer['index']}: scan_out[{longer['index']}] has a length of {high} flops, "
                  f"expected {longer['length']}"]
    if min(lengths) < low:
        raise SystemExit("scan_faults: segment move does not give the expected spread")

    # leave a scan input near the end of a chain floating
    tail = 5
    index = floating["index"]
    flop = names(floating)[-tail]
    editor.wires.append("scan_fault_floating")
    editor.connect(flop, "SI", "scan_fault_floating")
    chain_lines += [f"SI of {flop} is driven by undriven scan_fault_floating",
                    f"chain {index} stops after {names(floating)[-tail - 1]}",
                    f"{1 + tail} scan flops are in no chain"]
    sim_lines += [f"FAIL chain {index}: scan_out[{index}] is unknown (X)"]

    # end a chain on a synchronizer's first stage
    chain, position = pair_chain
    first = names(chain)[position]
    second = names(chain)[position + 1]
    tail_net = editor.net(scan_out_driver[chain["index"]], "A")
    editor.connect(second, "SI", editor.net(first, "SI"))
    editor.connect(first, "SI", tail_net)
    editor.connect(scan_out_driver[chain["index"]], "A", editor.net(second, "SI"))
    chain_lines += [f"chain {chain['index']} ends on synchronizer first stage {first}"]
    sim_lines += [f"chain {chain['index']:2d} pass"]

    editor.write(os.path.join(arguments.out, "faults_chains.v"))
    failing = len([line for line in sim_lines if line.startswith("FAIL")])
    sim_lines += [f"scan_sim: FAIL {failing} of {len(chains)} chains"]

    # second copy: a chain without flops, a flop on a logic clock, a latch on the wrong clock
    # and a synchronizer out of order
    rules = Editor(netlist, text)
    last = chains[-1]
    rules.connect(names(last)[0], "SI", "1'b0")
    rules.connect(scan_out_driver[last["index"]], "A", f"scan_in[{last['index']}]")
    rule_lines = [f"{len(chains) - 1} chains hold flops, expected {len(chains)}"]

    flop = names(swap_a)[10]
    rules.connect(flop, "CLK", rules.net(flop, "D"))
    rule_lines += [f"clock of {flop} does not trace to clk or ring_clk"]

    wrong = "ring_clk" if launch_domain == "clk" else "clk"
    rules.connect(display(latch), "CLK", wrong)
    rule_lines += [f"lockup latch {display(latch)} is clocked by {wrong}, not by the launching clock "
                   f"{launch_domain}"]

    chain, position = pair_chain
    first, second, following = names(chain)[position:position + 3]
    into_first = rules.net(first, "SI")
    rules.connect(second, "SI", into_first)
    rules.connect(first, "SI", rules.net(following, "SI"))
    rules.connect(following, "SI", rules.net(second, "SI"))
    rule_lines += [f"synchronizer first stage {first} is followed by {following}, not by its own second stage"]
    rules.write(os.path.join(arguments.out, "faults_rules.v"))

    # third copy: a statement the reader does not know
    parse = Editor(netlist, text)
    line = parse.write(os.path.join(arguments.out, "faults_parse.v"), " tran (scan_in[0], scan_out[0]);")
    parse_lines = [f"FAIL line {line}: cannot parse"]

    for name, lines in (("faults_chains.expected", chain_lines), ("faults_sim.expected", sim_lines),
                        ("faults_rules.expected", rule_lines), ("faults_parse.expected", parse_lines)):
        with open(os.path.join(arguments.out, name), "w") as output:
            output.write("\n".join(lines) + "\n")
    print(f"scan_faults: {len(chain_lines)} chain faults, {len(rule_lines)} rule faults and one parse "
          f"fault planted in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
