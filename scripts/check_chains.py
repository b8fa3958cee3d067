#!/usr/bin/env python3
# Scan chain trace and rules

import argparse
import json
import re
import sys
import time

CHAIN_COUNT = 16
BALANCE_LIMIT = 2.0
CLOCK_PORTS = ("clk", "ring_clk")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire")


class ParseError(Exception):
    pass


class Instance:
    __slots__ = ("name", "master", "pins", "line", "start", "end")

    def __init__(self, name, master, pins, line, start, end):
        self.name = name
        self.master = master
        self.pins = pins
        self.line = line
        self.start = start
        self.end = end


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    # Expand a declared name to its bits
    def bits_of(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def display(bit):
    return bit[1:] if bit.startswith("\\") else bit


def verilog_name(bit):
    return bit + " " if bit.startswith("\\") else bit


# Split the text into statements of tokens, each with its line and character span
def statements(text):
    line = 1
    tokens = []
    start_line = None
    start_offset = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "space" or kind == "comment":
            line += value.count("\n")
            continue
        if kind == "other":
            raise ParseError(f"line {line}: unexpected character {value!r}")
        if not tokens:
            start_line = line
            start_offset = match.start()
        tokens.append((kind, value))
        if value == ";" or (kind == "name" and value == "endmodule" and len(tokens) == 1):
            yield tokens, start_line, start_offset, match.end()
            tokens = []
    if tokens:
        raise ParseError(f"line {start_line}: statement without a closing semicolon")


class Statement:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line
        self.position = 0

    def fail(self, what):
        shown = " ".join(value for _, value in self.tokens[:12])
        raise ParseError(f"line {self.line}: cannot parse ({what}): {shown}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self, value=None, kind=None):
        token = self.peek()
        if token[0] is None:
            self.fail("statement ends early")
        if value is not None and token[1] != value:
            self.fail(f"expected {value!r}")
        if kind is not None and token[0] not in kind:
            self.fail(f"expected {' or '.join(kind)}")
        self.position += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def integer(self):
        kind, value = self.take(kind=("number",))
        if not value.isdigit():
            self.fail("expected an index")
        return int(value)

    def done(self):
        if self.position != len(self.tokens):
            self.fail("unexpected text at the end")


# One net expression: a name, a bit or part select, a constant or a concatenation
def expression(statement, netlist):
    kind, value = statement.peek()
    if value == "{":
        statement.take("{")
        bits = []
        while True:
            bits.extend(expression(statement, netlist))
            if statement.peek()[1] == ",":
                statement.take(",")
                continue
            statement.take("}")
            return bits
    if kind == "number":
        statement.take()
        match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
        if not match:
            statement.fail(f"constant {value} is not binary")
        digits = match.group(2).replace("_", "")
        return [f"1'b{digit.lower()}" for digit in digits]
    name = statement.identifier()
    if statement.peek()[1] == "[":
        statement.take("[")
        high = statement.integer()
        if statement.peek()[1] == ":":
            statement.take(":")
            low = statement.integer()
            statement.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        statement.take("]")
        return [f"{name}[{high}]"]
    return netlist.bits_of(name)


def parse_statement(statement, netlist, start, end):
    kind, word = statement.peek()
    if kind != "name" and kind != "escaped":
        statement.fail("expected a keyword or a cell name")

    if word == "module":
        if netlist.module is not None:
            statement.fail("a second module; only flat netlists are read")
        statement.take()
        netlist.module = statement.identifier()
        statement.take("(")
        while statement.peek()[1] != ")":
            statement.identifier()
            if statement.peek()[1] == ",":
                statement.take(",")
        statement.take(")")
        statement.take(";")
        statement.done()
        return

    if word == "endmodule":
        statement.take()
        statement.done()
        return

    if netlist.module is None:
        statement.fail("text before the module header")

    if word in DECLARATIONS:
        statement.take()
        width = None
        if statement.peek()[1] == "[":
            statement.take("[")
            msb = statement.integer()
            statement.take(":")
            lsb = statement.integer()
            statement.take("]")
            width = (msb, lsb)
        while True:
            name = statement.identifier()
            if width is not None:
                netlist.widths[name] = width
            if word != "wire":
                netlist.ports[name] = word
            if statement.peek()[1] == ",":
                statement.take(",")
                continue
            break
        statement.take(";")
        statement.done()
        return

    if word == "assign":
        statement.take()
        left = expression(statement, netlist)
        statement.take("=")
        right = expression(statement, netlist)
        statement.take(";")
        statement.done()
        if len(left) != len(right):
            statement.fail("assignment of unequal widths")
        for target, source in zip(left, right):
            if target in netlist.assigns:
                statement.fail(f"{display(target)} is assigned twice")
            netlist.assigns[target] = source
        return

    # cell instance with named connections
    statement.take()
    name = statement.identifier()
    statement.take("(")
    pins = {}
    while statement.peek()[1] != ")":
        statement.take(".")
        pin = statement.take(kind=("name",))[1]
        statement.take("(")
        if statement.peek()[1] == ")":
            bits = []
        else:
            bits = expression(statement, netlist)
        statement.take(")")
        if pin in pins:
            statement.fail(f"pin {pin} connected twice")
        pins[pin] = bits
        if statement.peek()[1] == ",":
            statement.take(",")
        elif statement.peek()[1] != ")":
            statement.fail("expected ',' or ')' after a connection")
    statement.take(")")
    statement.take(";")
    statement.done()
    if name in netlist.instances:
        statement.fail(f"instance {display(name)} appears twice")
    netlist.instances[name] = Instance(name, word, pins, statement.line, start, end)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    netlist = Netlist()
    for tokens, line, start, end in statements(text):
        parse_statement(Statement(tokens, line), netlist, start, end)
    if netlist.module is None:
        raise ParseError("no module found")
    return netlist, text


# Pin directions of every cell and macro, from the kit's LEF views
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro is not None:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == macro:
                        macro = None
                    pin = None
    return directions


def base_name(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def cell_kind(master):
    base = base_name(master)
    if base.startswith("SDFH"):
        return "scan_flop"
    if base.startswith(("DFF", "SDFL")):
        return "flop"
    if base.startswith("DLL"):
        return "latch"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.conflicts = {}
        missing = sorted({inst.master for inst in netlist.instances.values()
                          if inst.master not in directions})
        if missing:
            raise ParseError(f"no LEF view for master {', '.join(missing[:5])}")

        # index the driver of every net
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits_of(name):
                    self.driver[bit] = ("port", bit)
        for inst in netlist.instances.values():
            pin_directions = directions[inst.master]
            for pin, bits in inst.pins.items():
                if pin not in pin_directions:
                    raise ParseError(f"line {inst.line}: {inst.master} has no pin {pin}")
                if pin_directions[pin] != "OUTPUT":
                    continue
                for bit in bits:
                    if bit in self.driver:
                        self.conflicts.setdefault(bit, [self.driver[bit]]).append((inst.name, pin))
                    self.driver[bit] = (inst.name, pin)
        self.clock_memo = {}

    def source_of(self, bit):
        seen = 0
        while bit in self.netlist.assigns:
            bit = self.netlist.assigns[bit]
            seen += 1
            if seen > 100:
                raise ParseError(f"assignment loop at {display(bit)}")
        return bit

    # Follow a clock net back through buffers, inverters and clock gates to its port
    def clock_domain(self, bit):
        path = []
        inversions = 0
        while True:
            bit = self.source_of(bit)
            if bit in self.clock_memo:
                root, more = self.clock_memo[bit]
                inversions += more
                break
            path.append((bit, inversions))
            driver = self.driver.get(bit)
            if driver is None:
                root = f"?undriven net {display(bit)}"
                break
            if driver[0] == "port":
                root = bit
                break
            inst = self.netlist.instances[driver[0]]
            kind = cell_kind(inst.master)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = inst.pins["A"][0]
            elif kind == "clock_gate":
                bit = inst.pins["CLK"][0]
            else:
                root = f"?cell {display(inst.name)} ({inst.master})"
                break
            if len(path) > 200:
                root = f"?loop at {display(bit)}"
                break

        # remember every net on the way with its inversions to the root
        for net, before in path:
            self.clock_memo[net] = (root, inversions - before)
        if root.startswith("?") or inversions % 2 == 0:
            return root
        return "~" + root

    def flop_domain(self, inst):
        bits = inst.pins.get("CLK") or []
        if len(bits) != 1:
            return "?no clock connection"
        return self.clock_domain(bits[0])

    # Follow a scan input back through buffers and inverters to a flop, latch or port
    def scan_source(self, bit):
        buffers = []
        inverters = []
        for _ in range(200):
            bit = self.source_of(bit)
            if bit.startswith("1'b"):
                return ("constant", bit, buffers, inverters)
            if bit in self.conflicts:
                return ("conflict", bit, buffers, inverters)
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit, buffers, inverters)
            if driver[0] == "port":
                return ("port", bit, buffers, inverters)
            inst = self.netlist.instances[driver[0]]
            kind = cell_kind(inst.master)
            if kind == "buffer":
                buffers.append(inst.name)
            elif kind == "inverter":
                inverters.append(inst.name)
            elif kind == "scan_flop" and driver[1] == "QN":
                return ("flop", inst.name, buffers, inverters)
            elif kind == "latch" and driver[1] == "Q":
                return ("latch", inst.name, buffers, inverters)
            else:
                return ("cell", inst.name, buffers, inverters)
            bit = inst.pins["A"][0]
        return ("loop", bit, buffers, inverters)


def describe_source(design, source):
    kind, name = source[0], source[1]
    if kind in ("flop", "latch", "cell"):
        inst = design.netlist.instances[name]
        return f"{kind} {display(name)} ({inst.master})"
    if kind == "conflict":
        return f"net {display(name)} with several drivers"
    return f"{kind} {display(name)}"


class Link:
    """The scan connection into one flop or output port: source flop or port, lockup latches
    on the way, and the cells passed"""

    def __init__(self):
        self.source = None
        self.latches = []
        self.buffers = 0
        self.inverters = 0
        self.problem = None


def trace_link(design, bit):
    link = Link()
    while True:
        source = design.scan_source(bit)
        link.buffers += len(source[2])
        link.inverters += len(source[3])
        if source[0] == "latch":
            if len(link.latches) > 4:
                link.problem = "more than four latches in a row"
                return link
            link.latches.append(source[1])
            bit = design.netlist.instances[source[1]].pins["D"][0]
            continue
        if source[0] == "flop":
            link.source = source[1]
        elif source[0] == "port":
            link.source = source[1]
        else:
            link.problem = f"is driven by {describe_source(design, source)}"
        return link


def trace(netlist, directions, progress):
    design = Design(netlist, directions)
    failures = []
    scan_flops = sorted(name for name, inst in netlist.instances.items()
                        if cell_kind(inst.master) == "scan_flop")
    other_flops = sorted(name for name, inst in netlist.instances.items()
                         if cell_kind(inst.master) == "flop")
    progress(f"{len(scan_flops)} scan flops, {len(other_flops)} other flops, "
             f"{sum(cell_kind(i.master) == 'latch' for i in netlist.instances.values())} latches")
    for name in other_flops:
        failures.append(f"flop {display(name)} ({netlist.instances[name].master}) is not an SDFH scan flop")

    # ports
    scan_in = port_bits(netlist, "scan_in", "input")
    scan_out = port_bits(netlist, "scan_out", "output")
    if len(scan_in) != CHAIN_COUNT or len(scan_out) != CHAIN_COUNT:
        failures.append(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out ports, "
                        f"expected {CHAIN_COUNT} of each")

    # clock domain of every flop
    domains = {}
    for name in scan_flops:
        domain = design.flop_domain(netlist.instances[name])
        domains[name] = domain
        if domain not in CLOCK_PORTS:
            failures.append(f"clock of {display(name)} does not trace to clk or ring_clk: {domain.lstrip('?')}")
    progress("clock domains: " + ", ".join(
        f"{domain} {count}" for domain, count in
        sorted(collections_count(domains.values()).items())))

    # scan link into every flop and every scan_out port
    links = {}
    for name in scan_flops:
        bits = netlist.instances[name].pins.get("SI") or []
        if len(bits) != 1:
            failures.append(f"SI of {display(name)} is not connected")
            continue
        links[name] = trace_link(design, bits[0])
    for port in scan_out:
        links[port] = trace_link(design, port)
    for sink, link in links.items():
        if link.problem:
            what = f"SI of {display(sink)}" if sink in netlist.instances else display(sink)
            failures.append(f"{what} {link.problem}")

    successors = {}
    for sink, link in links.items():
        if link.source in design.driver and design.driver[link.source][0] == "port" \
                and link.source not in scan_in:
            what = f"SI of {display(sink)}" if sink in netlist.instances else display(sink)
            failures.append(f"{what} is driven by port {display(link.source)}")
        if link.source is not None:
            successors.setdefault(link.source, []).append(sink)

    # walk each chain from its scan_in port
    chains = []
    placed = {}
    for index, port in enumerate(scan_in):
        chain = {"index": index, "flops": [], "latches": 0, "buffers": 0, "inverters": 0,
                 "domain_changes": 0, "end": None, "lockups": {}}
        node = port
        while True:
            sinks = successors.get(node, [])
            if len(sinks) != 1:
                if not sinks:
                    failures.append(f"chain {index} stops after {display(node)}: "
                                    f"it feeds no scan input or scan_out port")
                else:
                    failures.append(f"chain {index}: {display(node)} feeds {len(sinks)} scan inputs "
                                    f"({', '.join(display(s) for s in sorted(sinks)[:4])})")
                break
            sink = sinks[0]
            link = links[sink]
            chain["latches"] += len(link.latches)
            if link.latches:
                chain["lockups"][sink] = list(reversed(link.latches))
            chain["buffers"] += link.buffers
            chain["inverters"] += link.inverters
            previous = chain["flops"][-1] if chain["flops"] else None
            if sink in scan_out:
                chain["end"] = sink
                if sink != scan_out[index]:
                    failures.append(f"chain {index} from {display(port)} ends at {display(sink)}")
                if previous and "first_stage" in previous:
                    failures.append(f"chain {index} ends on synchronizer first stage {display(previous)}")
                break
            if sink in placed:
                failures.append(f"chain {index} loops back to {display(sink)} "
                                f"(already in chain {placed[sink]})")
                break
            placed[sink] = index
            if previous is not None:
                check_step(previous, sink, link, domains, design, chain, failures)
            chain["flops"].append(sink)
            node = sink
        chains.append(chain)

    # every scan flop in exactly one chain
    orphans = [name for name in scan_flops if name not in placed]
    if orphans:
        failures.append(f"{len(orphans)} scan flops are in no chain, for example "
                        + ", ".join(display(name) for name in orphans[:4]))

    # balance
    lengths = [len(chain["flops"]) for chain in chains]
    populated = sum(1 for length in lengths if length > 0)
    if populated != CHAIN_COUNT:
        failures.append(f"{populated} chains hold flops, expected {CHAIN_COUNT}")
    spread = None
    if lengths and min(lengths) > 0:
        spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
        if spread > BALANCE_LIMIT:
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} spread {spread:.2f}%, "
                            f"more than {BALANCE_LIMIT:.0f}% of the shortest")

    for chain in chains:
        chain["domains"] = collections_count(domains.get(name) for name in chain["flops"])
        chain["inversions"] = len(chain["flops"]) + chain["inverters"]
    return chains, domains, spread, failures


# Bits of a bus port in index order
def port_bits(netlist, name, direction):
    if netlist.ports.get(name) != direction:
        return []
    return sorted(netlist.bits_of(name), key=lambda bit: int(bit[bit.rindex("[") + 1:-1]))


def check_step(previous, flop, link, domains, design, chain, failures):
    # a change of clock needs a lockup latch on the launching flop's clock
    before = domains[previous]
    after = domains[flop]
    if before != after and before in CLOCK_PORTS and after in CLOCK_PORTS:
        chain["domain_changes"] += 1
        if not link.latches:
            failures.append(f"chain {chain['index']}: no lockup latch between {display(previous)} "
                            f"({before}) and {display(flop)} ({after})")
        else:
            latch = design.netlist.instances[link.latches[-1]]
            latch_domain = design.flop_domain(latch)
            if latch_domain != before:
                failures.append(f"chain {chain['index']}: lockup latch {display(latch.name)} is clocked by "
                                f"{latch_domain.lstrip('?')}, not by the launching clock {before}")

    # a synchronizer's first stage must feed its own second stage
    match = re.match(r"(.*)\.first_stage", display(previous))
    if match and not display(flop).startswith(match.group(1) + ".data_out"):
        failures.append(f"chain {chain['index']}: synchronizer first stage {display(previous)} "
                        f"is followed by {display(flop)}, not by its own second stage")


def collections_count(values):
    counts = {}
    for value in values:
        counts[value] = counts.get(value, 0) + 1
    return counts


class Tee:
    """Copy of everything printed, into a log file"""

    def __init__(self, stream, path):
        self.stream = stream
        self.log = open(path, "w")

    def write(self, text):
        self.stream.write(text)
        self.log.write(text)

    def flush(self):
        self.stream.flush()
        self.log.flush()


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the cells and macros")
    parser.add_argument("--map", help="write the traced chains here as JSON when every rule holds")
    parser.add_argument("--log", help="copy the report to this file")
    arguments = parser.parse_args()
    if arguments.log:
        sys.stdout = Tee(sys.stdout, arguments.log)
    started = time.time()

    def progress(message):
        print(f"check_chains: {message}", flush=True)

    # read the netlist
    progress(f"reading {arguments.netlist}")
    try:
        directions = read_lef_directions(arguments.lef)
        netlist, _ = read_netlist(arguments.netlist)
        progress(f"module {netlist.module}, {len(netlist.instances)} instances, "
                 f"{time.time() - started:.1f} s")
        chains, domains, spread, failures = trace(netlist, directions, progress)
    except (OSError, ParseError) as error:
        print(f"check_chains: FAIL {error}")
        return 1

    # per-chain table
    print()
    print(f"{'chain':>5} {'flops':>6} {'clk':>6} {'ring':>5} {'latch':>5} {'cross':>5} "
          f"{'buf':>4} {'inv':>4} {'invert':>6} {'polarity':>8}  ends at")
    for chain in chains:
        flops = len(chain["flops"])
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        print(f"{chain['index']:>5} {flops:>6} {chain['domains'].get('clk', 0):>6} "
              f"{chain['domains'].get('ring_clk', 0):>5} {chain['latches']:>5} "
              f"{chain['domain_changes']:>5} {chain['buffers']:>4} {chain['inverters']:>4} "
              f"{chain['inversions']:>6} {polarity:>8}  {display(chain['end']) if chain['end'] else '-'}")
    print()

    lengths = [len(chain["flops"]) for chain in chains]
    total = sum(lengths)
    if lengths:
        spread_text = f"{spread:.2f}%" if spread is not None else "undefined"
        print(f"check_chains: {len(chains)} chains, {total} flops, lengths {min(lengths)} to "
              f"{max(lengths)}, spread {spread_text}, {sum(c['latches'] for c in chains)} lockup latches")
    for failure in failures:
        print(f"FAIL {failure}")

    if failures:
        print(f"check_chains: FAIL {len(failures)} problems in {arguments.netlist}, "
              f"{time.time() - started:.1f} s")
        return 1

    # scan map for the shift simulation
    if arguments.map:
        # lockup latches are listed on the flop or scan_out port that they feed, in shift order
        def entry(name):
            flop = {"name": display(name), "domain": domains[name]}
            if name in chain["lockups"]:
                flop["latches"] = [display(latch) for latch in chain["lockups"][name]]
            return flop

        scan_map = {"netlist": arguments.netlist, "chains": []}
        for chain in chains:
            scan_map["chains"].append({
                "index": chain["index"], "length": len(chain["flops"]), "inversions": chain["inversions"],
                "flops": [entry(name) for name in chain["flops"]],
                "end_latches": [display(latch) for latch in chain["lockups"].get(chain["end"], [])]})
        with open(arguments.map, "w") as output:
            json.dump(scan_map, output, indent=1)
        progress(f"scan map written to {arguments.map}")
    print(f"check_chains: PASS {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"spread {spread:.2f}%, every rule holds, {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
