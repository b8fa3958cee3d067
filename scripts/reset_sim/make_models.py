#!/usr/bin/env python3
# Run-time cell models for the reset simulation
import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.S | re.M)
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((Q|QN), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Cell models of every flavour for Icarus Verilog")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-q", default="0.01", help="flop and latch output delay in ns")
    args = parser.parse_args()

    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    groups = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in sources}
    missing = {"AO", "OA", "INVBUF", "SIMPLE", "SEQ"} - groups
    if missing:
        sys.exit(f"make_models: no RVT model for {', '.join(sorted(missing))} in {args.kit}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Give flop and latch outputs a delay, so that zero-delay clock branches cannot race the data
    cells = []
    delayed = 0
    for path in sources:
        text = path.read_text()
        if "_SEQ_" in path.name:
            text, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({args.clock_to_q}) (\2, \3);", text)
            if count == 0:
                sys.exit(f"make_models: no flop output found in {path.name}")
            delayed += count
        cells.append(f"// from {path.name}\n{text}\n")
    (out / "cells_rvt.v").write_text("".join(cells))

    # LVT and SLVT names over the RVT models
    aliases = []
    modules = 0
    for path in sources:
        for name, ports, body in MODULE.findall(path.read_text()):
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(port.strip() for port in declaration.split(","))
            for flavour in FLAVOURS:
                lines = [f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
                for port in ports:
                    lines.append(f"  {'output' if port in outputs else 'input'} {port};")
                connections = ", ".join(f".{port}({port})" for port in ports)
                lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
                lines.append("endmodule\n")
                aliases.append("\n".join(lines))
            modules += 1
    if modules == 0:
        sys.exit("make_models: no cell module found")
    (out / "cells_flavours.v").write_text("`timescale 1ns/10ps\n" + "\n".join(aliases))

    # Fill, decap and tap cells have no function
    physical = [f"module {name}_ASAP7_75t_{flavour};\nendmodule\n"
                for name in PHYSICAL for flavour in ("R",) + FLAVOURS]
    (out / "cells_physical.v").write_text("".join(physical))
    print(f"make_models: {modules} RVT cells from {len(sources)} files, {delayed} flop and latch outputs "
          f"delayed by {args.clock_to_q} ns, {modules * len(FLAVOURS)} flavour aliases, in {out}")


if __name__ == "__main__":
    main()
