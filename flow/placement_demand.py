#!/usr/bin/env python3
"""Estimate routing demand of a placed nextpnr netlist per unit, inside a rectangle of tiles."""

import argparse
import collections
import json
import re
import sys

# Each net spreads its half-perimeter evenly over its bounding box (RUDY), so the sum over a
# rectangle is the wire a router needs there, in tiles of wire per tile of area.
BEL = re.compile(r"X(\d+)/Y(\d+)/")
UNIT_DEPTH = {"filter": 3, "xbar": 2, "selection": 2, "readout_unit": 2, "monitor_unit": 3, "handover_out": 2}
SUFFIX = re.compile(r"_(TRELLIS|LUT4|CCU2C|PFUMX|L6MUX|MULT18|DP16|DPRAM).*")


def unit_of(cell, depth=None):
    parts = SUFFIX.sub("", cell).split(".")
    depth = depth or UNIT_DEPTH.get(parts[0], 1)
    return re.sub(r"\[\d+\]", "[]", ".".join(parts[:depth]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write after placement")
    parser.add_argument("--zone", type=int, nargs=4, metavar=("X0", "X1", "Y0", "Y1"), default=[25, 90, 40, 68])
    parser.add_argument("--long", type=int, nargs=2, metavar=("ROWS", "COLUMNS"), default=[30, 40],
                        help="a net is long when its box is taller or wider than this")
    parser.add_argument("--units", type=int, default=15)
    args = parser.parse_args()

    design = json.load(open(args.netlist))
    module = next(iter(design["modules"].values()))

    place = {}
    for name, cell in module["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            place[name] = (int(match.group(1)), int(match.group(2)))
    if not place:
        sys.exit("placement_demand: no placed cell in %s" % args.netlist)

    pins = collections.defaultdict(list)
    driver = {}
    for name, cell in module["cells"].items():
        if name not in place:
            continue
        for port, bits in cell["connections"].items():
            output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(place[name])
                    if output:
                        driver[bit] = name

    x0, x1, y0, y1 = args.zone
    area = (x1 - x0 + 1) * (y1 - y0 + 1)
    demand = collections.Counter()
    long_demand = collections.Counter()
    long_nets = collections.Counter()
    for bit, points in pins.items():
        if len(points) < 2 or bit not in driver:
            continue
        left, right = min(p[0] for p in points), max(p[0] for p in points)
        bottom, top = min(p[1] for p in points), max(p[1] for p in points)
        width = right - left + 1
        height = top - bottom + 1
        inside_x = max(0, min(right, x1) - max(left, x0) + 1)
        inside_y = max(0, min(top, y1) - max(bottom, y0) + 1)
        if inside_x * inside_y == 0:
            continue
        share = (width + height) / (width * height) * inside_x * inside_y
        demand[unit_of(driver[bit])] += share
        if height > args.long[0] or width > args.long[1]:
            name = unit_of(driver[bit], 3)
            long_demand[name] += share
            long_nets[name] += 1

    print("zone x %d to %d, y %d to %d: %.1f tiles of wire per tile, %.1f of it on long nets"
          % (x0, x1, y0, y1, sum(demand.values()) / area, sum(long_demand.values()) / area))
    print("by driving unit:")
    for unit, value in demand.most_common(args.units):
        print("  %6.2f  %s" % (value / area, unit))
    print("long nets by driver (demand, nets):")
    for unit, value in long_demand.most_common(args.units):
        print("  %6.2f %6d  %s" % (value / area, long_nets[unit], unit))


if __name__ == "__main__":
    main()
