#!/usr/bin/env python3
# Collar faults for the collar depth check
import re
import sys
from pathlib import Path

# macro instance, pin and bit of each fault
FAULTS = [
    (r"\g_bank[3].u_bank.u_low.u_macro", "raddr_in", 2),
    (r"\u_tag.u_tag_ram.u_macro", "rd_out", 4),
    (r"\u_hold_buffer.g_macro[1].u_hold_ram.u_macro", "wen_in", None),
    (r"\g_bank[2].u_bank.u_high.u_macro", "ren_in", None),
]


def statement_span(text, instance):
    match = re.search(r"^ *\w+ " + re.escape(instance) + r" +\(", text, re.M)
    if not match:
        sys.exit(f"collar_plant: instance {instance} not found")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection_span(text, start, end, pin):
    match = re.compile(r"\." + pin + r"\(").search(text, start, end)
    if not match:
        sys.exit(f"collar_plant: pin {pin} not connected")
    depth = 1
    position = match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    return match.end(), position - 1


def driver_span(text, net, pins):
    pattern = r"\.(?:" + "|".join(pins) + r")\(" + re.escape(net.strip()) + r"\s*\)"
    match = re.compile(pattern).search(text)
    if not match:
        return None
    start = text.rindex(";", 0, match.start()) + 1
    name = text[start:match.start()].split()[1]
    return name, start, text.index(");", match.start()) + 2


def replace_bit(text, instance, pin, bit, width, new_net):
    start, end = statement_span(text, instance)
    inner_start, inner_end = connection_span(text, start, end, pin)
    inner = text[inner_start:inner_end].strip()
    if bit is None:
        old = inner
        replaced = new_net
    else:
        if not (inner.startswith("{") and inner.endswith("}")):
            sys.exit(f"collar_plant: {instance} {pin} is not a concatenation")
        bits = [each.strip() for each in inner[1:-1].split(",")]
        if len(bits) != width:
            sys.exit(f"collar_plant: {instance} {pin} has {len(bits)} bits, expected {width}")
        position = width - 1 - bit
        old = bits[position]
        bits[position] = new_net
        # An escaped name ends at white space, so every bit keeps a space before its comma
        replaced = "{" + " ,\n    ".join(bits) + " }"
    old = old if old.endswith(" ") or not old.startswith("\\") else old + " "
    return text[:inner_start] + replaced + text[inner_end:], old


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    wires = []
    cells = []
    widths = {"raddr_in": 7, "rd_out": 28}

    # Add an AND gate between the collar and an address pin
    instance, pin, bit = FAULTS[0]
    text, old = replace_bit(text, instance, pin, bit, widths[pin], "collar_fault_address")
    wires.append("collar_fault_address")
    cells.append(f" AND2x2_ASAP7_75t_R collar_fault_gate_0 (.A({old}), .B({old}), .Y(collar_fault_address));")
    print(f"collar_plant: AND2 between {old.strip()} and {instance[1:]} {pin}[{bit}]")

    # Add a NAND gate between a read data pin and its capture flop
    instance, pin, bit = FAULTS[1]
    text, old = replace_bit(text, instance, pin, bit, widths[pin], "collar_fault_read")
    wires.append("collar_fault_read")
    cells.append(f" NAND2x1_ASAP7_75t_R collar_fault_gate_1 (.A(collar_fault_read), .B(collar_fault_read), .Y({old}));")
    print(f"collar_plant: NAND2 between {instance[1:]} {pin}[{bit}] and {old.strip()}")

    # Drive a write enable from an input port, with no flop
    instance, pin, bit = FAULTS[2]
    text, old = replace_bit(text, instance, pin, bit, 1, "test_mode")
    print(f"collar_plant: {instance[1:]} {pin} driven by port test_mode instead of {old.strip()}")

    # Add a buffer between a read enable flop and its collar
    instance, pin, bit = FAULTS[3]
    start, end = statement_span(text, instance)
    inner_start, inner_end = connection_span(text, start, end, pin)
    collar, collar_start, collar_end = driver_span(text, text[inner_start:inner_end], ["Y"])
    for input_pin in ("A1", "A2", "B1", "B2"):
        net_start, net_end = connection_span(text, collar_start, collar_end, input_pin)
        net = text[net_start:net_end].strip()
        flop = driver_span(text, net, ["Q", "QN"])
        if flop and "bist" not in flop[0]:
            break
    else:
        sys.exit(f"collar_plant: no functional flop drives {collar.strip()}")
    old = net if not net.startswith("\\") else net + " "
    text = text[:net_start] + "collar_fault_buffer" + text[net_end:]
    wires.append("collar_fault_buffer")
    cells.append(f" BUFx2_ASAP7_75t_R collar_fault_gate_3 (.A({old}), .Y(collar_fault_buffer));")
    print(f"collar_plant: BUFx2 between {flop[0].lstrip(chr(92))} and {collar.lstrip(chr(92))} {input_pin}, "
          f"which drives {instance[1:]} {pin}")

    header_end = text.index(";", text.index("module")) + 1
    declarations = "".join(f"\n wire {wire};" for wire in wires)
    text = text[:header_end] + declarations + text[header_end:]
    closing = text.rindex("endmodule")
    text = text[:closing] + "\n".join(cells) + "\n" + text[closing:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"collar_plant: wrote {target}")


if __name__ == "__main__":
    main()
