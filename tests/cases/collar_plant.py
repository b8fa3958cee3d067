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
