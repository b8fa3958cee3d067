#!/usr/bin/env python3
"""Detailed-routing violations by layer, type and region, from the router's DRC report."""
import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bin", type=float, default=10.0, help="region size in um")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    kind = None
    violations = []
    unread = 0
    with open(args.report) as report:
        for line in report:
            match = VIOLATION.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BOX.search(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                violations.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
            elif kind and line.strip().startswith("bbox"):
                unread += 1
    if unread:
        sys.exit(f"route_violations: {unread} boxes not read in {args.report}")
    print(f"route_violations: {len(violations)} violations in {args.report}")
    if not violations:
        return

    by_layer = collections.Counter((v[1], v[0]) for v in violations)
    for (layer, kind), count in sorted(by_layer.items(), key=lambda item: -item[1])[:args.top]:
        print(f"route_violations: {layer:4s} {kind:24s} {count:7d}")

    regions = collections.Counter((int(v[2] // args.bin), int(v[3] // args.bin)) for v in violations)
    print(f"route_violations: densest {args.bin:g} um regions (lower left corner, count)")
    for (column, row), count in regions.most_common(args.top):
        print(f"route_violations:   ({column * args.bin:6.1f}, {row * args.bin:6.1f}) {count:6d}")


if __name__ == "__main__":
    main()
