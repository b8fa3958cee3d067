#!/usr/bin/env python3
# SRAM collar depth check
import argparse
import gzip
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
CELL_LIBS = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
MACROS = ["fakeregfile_128x64", "fakeregfile_32x46", "fakeram7_64x28"]
FLAVOURS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")
REPAIR_PREFIXES = ("rebuffer", "split", "hold", "wire", "max_cap", "max_length", "input", "output")
SCAN_PINS = {"SI", "SE"}
# BIST registers are found by name, as the RTL calls them bist_* or puts them in u_bist
BIST_FLOP = re.compile(r"(^|\.)(u_bist\.|bist_)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


# Liberty: pin directions, clock pins, bus widths and sequential kind
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.buses = {}
        self.kind = "logic"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


LIBERTY_LINE = re.compile(
    r"^\s*(?:(cell|pin|bus|type|ff|latch|statetable)\s*\(\s*\"?([^\s\")]*)\"?"
    r"|(direction|clock|bus_type|bit_from|bit_to|clock_gating_integrated_cell)\s*:\s*\"?([^\s\";]+))")


def read_liberty(path, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    types = {}
    cell = None
    pin = None
    type_name = None
    with opener(path, "rt") as stream:
        for line in stream:
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            group, name, attribute, value = match.groups()
            if group == "cell":
                cell = Cell(name)
                cells[name] = cell
                pin = None
                type_name = None
            elif group == "type":
                type_name = name
                types[name] = {}
            elif group in ("pin", "bus") and cell is not None:
                if group == "pin" and "[" in name:
                    continue
                pin = name
                cell.pins.setdefault(pin, None)
            elif group in ("ff", "statetable") and cell is not None:
                if cell.kind == "logic":
                    cell.kind = "flop" if group == "ff" else "sequential"
            elif group == "latch" and cell is not None:
                if cell.kind == "logic":
                    cell.kind = "latch"
            elif attribute == "clock_gating_integrated_cell" and cell is not None:
                cell.kind = "clock_gate"
            elif attribute in ("bit_from", "bit_to") and type_name is not None and cell is None:
                types[type_name][attribute] = int(value)
            elif attribute == "bus_type" and cell is not None and pin is not None:
                bus_type = types.get(value)
                if not bus_type or "bit_from" not in bus_type or "bit_to" not in bus_type:
                    raise CheckError(f"{path.name}: bus {cell.name}/{pin} has unknown type {value}")
                cell.buses[pin] = (bus_type["bit_from"], bus_type["bit_to"])
            elif attribute == "direction" and cell is not None and pin is not None:
                if cell.pins.get(pin) is None:
                    cell.pins[pin] = value
            elif attribute == "clock" and cell is not None and pin is not None and value == "true":
                cell.clocks.add(pin)
    return cells


def load_cells(lib_dir):
    cells = {}
    for name in CELL_LIBS + [f"{macro}.lib" for macro in MACROS]:
        path = lib_dir / name
        if not path.exists():
            raise CheckError(f"Liberty file {path} not found")
        read_liberty(path, cells)
    for cell in cells.values():
        for pin in [pin for pin, direction in cell.pins.items() if direction == "internal"]:
            del cell.pins[pin]
        missing = [pin for pin, direction in cell.pins.items() if direction not in ("input", "output", "inout")]
        if missing:
            raise CheckError(f"Liberty cell {cell.name}: no direction for {', '.join(missing)}")
    for macro in MACROS:
        if macro not in cells:
            raise CheckError(f"macro {macro} missing from its Liberty file")
    return cells


def cell_of(cells, master):
    if master in cells:
        return cells[master]
    for flavour in FLAVOURS[1:]:
        if master.endswith(flavour):
            rvt = master[: -len(flavour)] + FLAVOURS[0]
            if rvt in cells:
                return cells[rvt]
    return None


# Structural netlist as written by write_verilog
TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)|([()\[\]{}:;,.=#]))",
    re.S)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.order = []
        self.assigns = []


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].lstrip()
            if not rest:
                break
            line += text.count("\n", position, length - len(rest))
            snippet = rest.split("\n", 1)[0][:80]
            raise CheckError(f"{path}:{line}: cannot parse '{snippet}'")
        comment, escaped, sized, number, name, symbol = match.groups()
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        position = match.end()
        if comment:
            line += comment.count("\n")
            continue
        if escaped:
            # an escaped name without special characters is the plain name
            plain = escaped[1:]
            tokens.append(("name", plain if PLAIN_NAME.fullmatch(plain) else escaped, line))
        elif sized:
            tokens.append(("const", sized, line))
        elif number:
            tokens.append(("number", number, line))
        elif name:
            tokens.append(("name", name, line))
        else:
            tokens.append(("symbol", symbol, line))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        if not digits.isdigit():
            raise CheckError(f"unsupported constant {text}")
        binary = bin(int(digits))[2:]
    else:
        binary = ""
        for digit in digits:
            if digit in "xz":
                binary += digit * bits_per_digit
            else:
                binary += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(bits_per_digit)
    width = int(width)
    binary = binary[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in binary]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token

    def parse(self):
        netlist = Netlist()
        self.take("name", "module")
        netlist.module = self.take("name")[1]
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.take("name")
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        while True:
            kind, value, _ = self.peek()
            if kind is None:
                self.fail("missing endmodule")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(netlist)
            elif value == "assign":
                self.assignment(netlist)
            elif kind == "name":
                self.instance(netlist)
            else:
                self.fail(f"unexpected '{value}'")
        if self.peek()[0] is not None:
            self.fail("more than one module; the check needs a flat netlist")
        return netlist

    def declaration(self, netlist):
        direction = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take("number")[1])
            self.take("symbol", ":")
            lsb = int(self.take("number")[1])
            self.take("symbol", "]")
            bounds = (msb, lsb)
        while True:
            name = self.take("name")[1]
            if bounds:
                netlist.ranges[name] = bounds
            if direction != "wire":
                netlist.ports[name] = direction
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take("symbol", ";")
            break

    def expression(self, netlist):
        kind, value, _ = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("symbol", "}")
                return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take("number")[1])
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take("number")[1])
                self.take("symbol", "]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            if value in netlist.ranges:
                msb, lsb = netlist.ranges[value]
                step = -1 if msb >= lsb else 1
                return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
            return [value]
        self.fail(f"unexpected '{value}' in a net expression")

    def assignment(self, netlist):
        self.take("name", "assign")
        left = self.expression(netlist)
        self.take("symbol", "=")
        right = self.expression(netlist)
        self.take("symbol", ";")
        if len(left) != len(right):
            self.fail("assign of unequal widths")
        netlist.assigns += list(zip(left, right))

    def instance(self, netlist):
        master = self.take("name")[1]
        if self.peek()[1] == "#":
            self.fail("parameterized instances are not expected in a gate-level netlist")
        name = self.take("name")[1]
        self.take("symbol", "(")
        connections = {}
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")[1]
            self.take("symbol", "(")
            bits = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.take("symbol", ")")
            connections[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        if name in netlist.instances:
            self.fail(f"instance {name} declared twice")
        netlist.instances[name] = (master, connections)
        netlist.order.append(name)


def read_netlist(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).parse()


def display(name):
    return name[1:] if name.startswith("\\") else name


# Connectivity: one driver and a list of loads per net, assigns merged
class Graph:
    def __init__(self, netlist, cells):
        self.cells = cells
        self.netlist = netlist
        self.alias = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.driver = {}
        self.loads = defaultdict(list)
        self.masters = {}
        for name, direction in netlist.ports.items():
            bits = self.port_bits(name)
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit, None))
                else:
                    self.loads[net].append(("port", bit, None))
        for name in netlist.order:
            master, connections = netlist.instances[name]
            cell = cell_of(cells, master)
            if cell is None:
                if PHYSICAL_ONLY.match(master) and not connections:
                    continue
                raise CheckError(f"instance {display(name)}: master {master} has no Liberty view")
            self.masters[name] = cell
            for pin, bits in connections.items():
                for pin_bit, bit in self.pin_bits(cell, name, pin, bits):
                    if bit is None:
                        continue
                    net = self.find(bit)
                    direction = cell.pins[pin]
                    if direction == "output":
                        self.set_driver(net, ("cell", name, pin_bit))
                    elif direction == "input":
                        self.loads[net].append(("cell", name, pin_bit))
                    else:
                        raise CheckError(f"instance {display(name)}: inout pin {pin} is not supported")

    def port_bits(self, name):
        if name in self.netlist.ranges:
            msb, lsb = self.netlist.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def pin_bits(self, cell, name, pin, bits):
        if pin not in cell.pins:
            raise CheckError(f"instance {display(name)}: {cell.name} has no pin {pin}")
        if not bits:
            return []
        if pin in cell.buses:
            high, low = cell.buses[pin]
            step = -1 if high >= low else 1
            indices = list(range(high, low + step, step))
            if len(indices) != len(bits):
                raise CheckError(f"instance {display(name)}: pin {pin} has {len(bits)} bits, Liberty gives {len(indices)}")
            return [(f"{pin}[{i}]", bit) for i, bit in zip(indices, bits)]
        if len(bits) != 1:
            raise CheckError(f"instance {display(name)}: scalar pin {pin} connected to {len(bits)} bits")
        return [(pin, bits[0])]

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.alias[right] = left

    def set_driver(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"constant {net} is driven by {driver[1]}")
        if net in self.driver and self.driver[net] != driver:
            raise CheckError(f"net {display(net)} has two drivers: {display(self.driver[net][1])} and {display(driver[1])}")
        self.driver[net] = driver

    def is_buffer(self, name):
        cell = self.masters[name]
        if BUFFER_MASTER.match(cell.name):
            return True
        single = len(cell.inputs()) == 1 and len(cell.outputs()) == 1
        return single and display(name).startswith(REPAIR_PREFIXES)

    def net_of(self, name, pin_bit):
        master, connections = self.netlist.instances[name]
        cell = self.masters[name]
        pin = pin_bit.split("[")[0]
        for bit_pin, bit in self.pin_bits(cell, name, pin, connections.get(pin, [])):
            if bit_pin == pin_bit:
                return None if bit is None else self.find(bit)
        return None


# Cone traces: cells to the functional flops, logic to the BIST flops and other sources
class Cone:
    def __init__(self, depth=None, side_depth=None, flops=(), bist_flops=(), others=()):
        self.depth = depth
        self.side_depth = side_depth
        self.flops = set(flops)
        self.bist_flops = set(bist_flops)
        self.cells = set()
        self.side_cells = set()
        self.others = set(others)

    # Every cell counts on a path to a functional flop. The BIST select and pattern nets fan out to
    # every collar of a bank and are buffered, so only logic cells count on the BIST side.
    def merge(self, other, through=None, buffer=False):
        if other.depth is not None:
            depth = other.depth + (0 if through is None else 1)
            self.depth = depth if self.depth is None else max(self.depth, depth)
        if other.side_depth is not None:
            depth = other.side_depth + (0 if through is None or buffer else 1)
            self.side_depth = depth if self.side_depth is None else max(self.side_depth, depth)
        self.flops |= other.flops
        self.bist_flops |= other.bist_flops
        self.cells |= other.cells
        self.side_cells |= other.side_cells
        self.others |= other.others
        if through is not None:
            if other.depth is not None:
                self.cells.add(through)
            if other.side_depth is not None:
                self.side_cells.add(through)


def flop_cone(name):
    if BIST_FLOP.search(display(name)):
        return Cone(side_depth=0, bist_flops=[name])
    return Cone(depth=0, flops=[name])


def source_cone(source):
    return Cone(side_depth=0, others=[source])


def fan_in(graph, net, memo):
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        driver = graph.driver.get(current)
        if current.startswith("1'b"):
            memo[current] = source_cone(f"constant {current}")
            continue
        if driver is None:
            memo[current] = source_cone(f"undriven net {display(current)}")
            continue
        kind, name, pin = driver
        if kind == "port":
            memo[current] = source_cone(f"input port {name}")
            continue
        cell = graph.masters[name]
        if cell.kind == "flop":
            memo[current] = flop_cone(name)
            continue
        if cell.kind != "logic":
            memo[current] = source_cone(f"{cell.kind} {display(name)}")
            continue
        if not cell.inputs():
            memo[current] = source_cone(f"constant from {cell.name} {display(name)}")
            continue
        inputs = [graph.net_of(name, pin_name) for pin_name in cell.inputs()]
        inputs = [each for each in inputs if each is not None]
        if not expanded:
            stack.append((current, True))
            stack += [(each, False) for each in inputs if each not in memo]
            continue
        cone = Cone()
        buffer = graph.is_buffer(name)
        for each in inputs:
            cone.merge(memo[each], through=name, buffer=buffer)
        if not inputs:
            open_inputs = source_cone(f"{cell.name} {display(name)} with open inputs")
            cone.merge(open_inputs, through=name, buffer=buffer)
        memo[current] = cone
    return memo[net]


def fan_out(graph, net, memo):
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        loads = graph.loads.get(current, [])
        nexts = []
        terminal = Cone()
        for kind, name, pin in loads:
            if kind == "port":
                terminal.merge(source_cone(f"output port {name}"))
                continue
            cell = graph.masters[name]
            if cell.kind == "flop" and pin not in cell.clocks and pin not in SCAN_PINS:
                terminal.merge(flop_cone(name))
            elif cell.kind == "flop":
                terminal.merge(source_cone(f"flop pin {display(name)}/{pin}"))
            elif cell.kind != "logic":
                terminal.merge(source_cone(f"{cell.kind} {display(name)}/{pin}"))
            else:
                for output in cell.outputs():
                    out_net = graph.net_of(name, output)
                    if out_net is not None:
                        nexts.append((name, out_net))
        if not expanded and any(each not in memo for _, each in nexts):
            stack.append((current, True))
            stack += [(each, False) for _, each in nexts if each not in memo]
            continue
        for name, out_net in nexts:
            terminal.merge(memo[out_net], through=name, buffer=graph.is_buffer(name))
        if not loads:
            terminal.merge(source_cone(f"unloaded net {display(current)}"))
        memo[current] = terminal
    return memo[net]



def flop_list(names, shown=4):
    names = sorted(display(name) for name in names)
    return ", ".join(names[:shown]) + (f" and {len(names) - shown} more" if len(names) > shown else "")


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def describe(graph, names):
    return ", ".join(f"{graph.masters[name].name} {display(name)}" for name in sorted(names))


def main():
    parser = argparse.ArgumentParser(description="Cells between SRAM pins and their functional flops")
    parser.add_argument("netlist")
    parser.add_argument("--lib-dir", default=str(PLATFORM / "lib" / "NLDM"))
    parser.add_argument("--report", help="per-pin report file")
    parser.add_argument("--input-limit", type=int, default=1)
    parser.add_argument("--output-limit", type=int, default=0)
    args = parser.parse_args()
    started = time.time()

    try:
        if not Path(args.netlist).exists():
            raise CheckError(f"netlist {args.netlist} not found")
        print(f"check-collars: reading Liberty from {args.lib_dir}", flush=True)
        cells = load_cells(Path(args.lib_dir))
        print(f"check-collars: reading {args.netlist}", flush=True)
        netlist = read_netlist(args.netlist)
        graph = Graph(netlist, cells)
        print(f"check-collars: {len(graph.masters)} cell instances, {len(graph.driver)} driven nets, "
              f"{time.time() - started:.1f} s", flush=True)

        macros = [name for name in netlist.order if netlist.instances[name][0] in MACROS]
        if not macros:
            raise CheckError("no SRAM macro instance in the netlist")
        clocks = sorted(set().union(*(cells[macro].clocks for macro in MACROS)))
        print(f"check-collars: {len(macros)} SRAM macros; clock pins "
              f"{', '.join(clocks)} are not data pins and are skipped", flush=True)
    except CheckError as error:
        print(f"check-collars: FAIL {error}")
        return 1

    memo_in = {}
    memo_out = {}
    lines = []
    failures = 0
    total_pins = 0
    total_buffers = 0
    worst_overall = 0
    for name in sorted(macros, key=display):
        master = netlist.instances[name][0]
        cell = cells[master]
        worst = 0
        pins = 0
        depths = defaultdict(int)
        buffered = 0
        bad = 0
        clocks = 0
        for pin in sorted(cell.pins):
            if pin in cell.clocks:
                clocks += 1
                continue
            direction = cell.pins[pin]
            if pin in cell.buses:
                high, low = cell.buses[pin]
                step = -1 if high >= low else 1
                pin_bits = [f"{pin}[{i}]" for i in range(high, low + step, step)]
            else:
                pin_bits = [pin]
            for pin_bit in pin_bits:
                pins += 1
                net = graph.net_of(name, pin_bit)
                if net is None:
                    cone = source_cone(f"pin {pin_bit} unconnected")
                elif direction == "input":
                    cone = fan_in(graph, net, memo_in)
                else:
                    cone = fan_out(graph, net, memo_out)
                limit = args.input_limit if direction == "input" else args.output_limit
                problems = []
                if not cone.flops and not cone.bist_flops:
                    problems.append("no flop found" + (f" ({'; '.join(sorted(cone.others))})" if cone.others else ""))
                if cone.depth is not None and cone.depth > limit:
                    problems.append(f"{count(cone.depth, 'cell')}, at most {limit} allowed")
                if cone.side_depth is not None and cone.side_depth > limit:
                    problems.append(f"{count(cone.side_depth, 'logic cell')} on the BIST side, "
                                    f"at most {limit} allowed")
                if direction == "input" and any(other.startswith("undriven") for other in cone.others):
                    problems.append("undriven net in the cone")
                depths[cone.depth] += 1
                if cone.depth is not None:
                    worst = max(worst, cone.depth)
                buffers = [each for each in cone.cells if graph.is_buffer(each)]
                if buffers:
                    buffered += 1
                    total_buffers += len(buffers)
                side = "driven by" if direction == "input" else "captured by"
                side_cells = cone.side_cells - cone.cells
                depth = "no cells" if cone.depth is None else count(cone.depth, "cell")
                entry = (f"{display(name)} {pin_bit} {direction}: {depth} [{describe(graph, cone.cells) or 'none'}]; "
                         f"{side} {len(cone.flops)} functional flops [{flop_list(cone.flops)}]")
                if cone.bist_flops or side_cells:
                    entry += (f"; BIST side {cone.side_depth or 0} logic, {len(side_cells)} cells "
                              f"[{describe(graph, side_cells) or 'none'}] to {len(cone.bist_flops)} flops "
                              f"[{flop_list(cone.bist_flops)}]")
                if cone.others:
                    entry += f"; also {'; '.join(sorted(cone.others))}"
                if problems:
                    bad += 1
                    entry = "FAIL " + entry + " -- " + "; ".join(problems)
                    print(f"check-collars: FAIL {display(name)} {pin_bit}: {'; '.join(problems)}")
                lines.append(entry)
        total_pins += pins
        failures += bad
        worst_overall = max(worst_overall, worst)
        histogram = ", ".join(f"{depths[depth]} pins at {'no functional flop' if depth is None else depth}"
                              for depth in sorted(depths, key=lambda depth: -1 if depth is None else depth))
        verdict = "PASS" if bad == 0 else f"FAIL ({bad} pins)"
        print(f"check-collars: {display(name)} ({master}): {pins} data pins, {clocks} clock pins skipped, "
              f"cells to the functional flops: {histogram}, {buffered} pins with buffers or inverters, "
              f"worst {worst}, {verdict}")

    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
        print(f"check-collars: per-pin report in {args.report}")
    elapsed = time.time() - started
    print(f"check-collars: {len(macros)} macros, {total_pins} data pins, worst {count(worst_overall, 'cell')}, "
          f"{total_buffers} buffers and inverters on functional paths counted per pin, "
          f"{failures} failing pins, {elapsed:.1f} s")
    if failures:
        print("check-collars: FAIL")
        return 1
    print("check-collars: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
