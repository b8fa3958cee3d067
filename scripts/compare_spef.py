#!/usr/bin/env python3
"""Wire capacitance and resistance per net, estimated against extracted."""
import argparse
import statistics
import sys

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}


def read_spef(path):
    """Return {net: (wire fF, resistance ohm)} from a SPEF file."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and len(fields) == 2 and net is None:
                names[key] = fields[1].replace("\\", "")
            elif key == "*D_NET":
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = [float(fields[2]) * c_scale, 0.0]
                nets[name] = net
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                net = None
                section = None
            elif section == "*RES" and net is not None:
                net[1] += float(fields[3]) * r_scale
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--clock-nets", help="file with one clock net name a line")
    args = parser.parse_args()

    print(f"compare: reading {args.estimate}", flush=True)
    estimate = read_spef(args.estimate)
    print(f"compare: reading {args.extracted}", flush=True)
    extracted = read_spef(args.extracted)
    clock = set()
    if args.clock_nets:
        clock = {line.strip() for line in open(args.clock_nets) if line.strip()}
    common = [net for net in estimate if net in extracted]
    print(f"compare: {len(estimate)} estimated nets, {len(extracted)} extracted, {len(common)} in both")
    if len(common) < 0.9 * len(estimate):
        sys.exit("compare: fewer than 90% of the estimated nets are in the extraction")

    # Ratios by class and by estimated capacitance, over nets of some length
    for group in ("signal", "clock"):
        members = [n for n in common if (n in clock) == (group == "clock")]
        for low, high in ((0.5, 2), (2, 5), (5, 10), (10, 20), (20, 1e9)):
            bin_nets = [n for n in members if low <= estimate[n][0] < high and estimate[n][1] > 0]
            if len(bin_nets) < 5:
                continue
            c_ratio = [extracted[n][0] / estimate[n][0] for n in bin_nets]
            r_ratio = [extracted[n][1] / estimate[n][1] for n in bin_nets]
            c_total = sum(extracted[n][0] for n in bin_nets) / sum(estimate[n][0] for n in bin_nets)
            r_total = sum(extracted[n][1] for n in bin_nets) / sum(estimate[n][1] for n in bin_nets)
            print(f"compare: {group:6s} estimate {low:>4}-{high if high < 1e9 else 'up':>4} fF "
                  f"{len(bin_nets):6d} nets  C ratio median {statistics.median(c_ratio):.3f} total {c_total:.3f}"
                  f"  R ratio median {statistics.median(r_ratio):.3f} total {r_total:.3f}")
        nets = [n for n in members if estimate[n][0] >= 0.5 and estimate[n][1] > 0]
        if nets:
            c_total = sum(extracted[n][0] for n in nets) / sum(estimate[n][0] for n in nets)
            r_total = sum(extracted[n][1] for n in nets) / sum(estimate[n][1] for n in nets)
            print(f"compare: {group:6s} all {len(nets)} nets  C total ratio {c_total:.3f}  R total ratio {r_total:.3f}")


if __name__ == "__main__":
    main()
