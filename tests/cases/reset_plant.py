#!/usr/bin/env python3
# Reset faults for the four-state reset simulation
import re
import sys
from pathlib import Path

CORE_SYNC = r"\u_core_reset.u_sync.first_stage$_DFF_P_"
PORT = "ring_out_valid"


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()

    # Cut the first stage of the core reset synchronizer from its input
    match = re.search(r"^ *\w+ " + re.escape(CORE_SYNC) + r" +\(", text, re.M)
    if not match:
        sys.exit(f"reset_plant: instance {CORE_SYNC} not found")
    end = text.index(");", match.end())
    pin = re.compile(r"\.D\(([^()]*)\)").search(text, match.end(), end)
    if not pin:
        sys.exit(f"reset_plant: {CORE_SYNC} has no D connection")
    text = text[:pin.start(1)] + "reset_fault_open" + text[pin.end(1):]
    print(f"reset_plant: {CORE_SYNC[1:]} D cut from {pin.group(1).strip()}")

    # Drive an output port from a flop that no reset reaches
    drivers = list(re.finditer(r"\.(Y|Q|QN)\(" + PORT + r"\)", text))
    if len(drivers) != 1:
        sys.exit(f"reset_plant: expected one cell output on {PORT}, found {len(drivers)}")
    driver = drivers[0]
    text = text[:driver.start()] + f".{driver.group(1)}(reset_fault_orphan)" + text[driver.end():]
    flop = (f" SDFHx1_ASAP7_75t_R reset_fault_flop (.CLK(ring_clk), .D(reset_fault_open), .SE(scan_en),"
            f" .SI(reset_fault_open), .QN({PORT}));\n")
    closing = text.rindex("endmodule")
    text = text[:closing] + flop + text[closing:]
    print(f"reset_plant: {PORT} driven by a flop with an open data input")

    header_end = text.index(";", text.index("module")) + 1
    text = text[:header_end] + "\n wire reset_fault_open;\n wire reset_fault_orphan;" + text[header_end:]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"reset_plant: wrote {target}")


if __name__ == "__main__":
    main()
