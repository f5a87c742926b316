#!/usr/bin/env python3
"""Feed points of the supply nets for the static drop: both ends of every met5 strap of VDD and VSS that spans
the core; the short straps over the macros are fed through the grid."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py DEF")
    units = None
    net = None
    straps = {"VDD": [], "VSS": []}
    in_special = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = re.search(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net in straps:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                if y1 != y2:
                    sys.exit(f"met5 strap of {net} at x {x1} is not horizontal")
                straps[net].append((x1, x2, y1))
    if units is None or not straps["VDD"] or not straps["VSS"]:
        sys.exit("no met5 straps of VDD and VSS found")
    west = min(x1 for net in straps.values() for x1, _, _ in net)
    east = max(x2 for net in straps.values() for _, x2, _ in net)
    points = {}
    for name, found in straps.items():
        points[name] = []
        for x1, x2, y in found:
            if x1 <= west + 1.0 and x2 >= east - 1.0:
                points[name] += [[x1 + 1.0, y], [x2 - 1.0, y]]
        if not points[name]:
            sys.exit(f"no met5 strap of {name} spans the core")
    print("# Made by scripts/power_sources.py from the final DEF: both ends of every met5 strap that spans the core,")
    print("# where the top level's ring and straps join the block.")
    for name, feeds in points.items():
        listed = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in feeds)
        print(f"sources.{name} = [{listed}]")


if __name__ == "__main__":
    main()
