#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import sys

# Routed delay against distance, from a routed run's detailed net timings and cell placement.
parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("routed")
parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
parser.add_argument("--pairs", type=int, default=40, help="unit pairs listed, longest first")
parser.add_argument("--min-tiles", type=int, default=20, help="shortest route counted as long")
args = parser.parse_args()

report = json.load(open(args.report))
cells = next(iter(json.load(open(args.routed))["modules"].values()))["cells"]

location = {}
for name, cell in cells.items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if match:
        location[name] = (int(match.group(1)), int(match.group(2)))
if not location:
    sys.exit("route_reach: no placed cell in the routed netlist")


def unit(name):
    name = re.sub(r"(_TRELLIS_FF|_LUT4|_CCU2C|_DPRAM|\$).*$", "", name)
    parts = name.split(".")
    return ".".join(parts[:args.depth]) if len(parts) > 1 else "(top)"


# ENDPOINTS
# Global clock nets are left out: their delay is the clock tree's, not the general routing's.
samples = []
pairs = collections.defaultdict(list)
skipped = 0
for net in report.get("detailed_net_timings", []):
    driver = net["driver"]
    if driver not in location or cells[driver]["type"] in ("DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB"):
        skipped += 1
        continue
    x0, y0 = location[driver]
    for sink in net["endpoints"]:
        if sink["cell"] not in location:
            skipped += 1
            continue
        x1, y1 = location[sink["cell"]]
        tiles = abs(x1 - x0) + abs(y1 - y0)
        delay = sink["delay"][1]
        samples.append((tiles, delay))
        pairs[(unit(driver), unit(sink["cell"]))].append((tiles, delay, driver, sink["cell"]))
if not samples:
    sys.exit("route_reach: the report has no detailed net timings")

# DELAY PER DISTANCE
print(f"{len(samples)} routed connections ({skipped} without a placed end)")
print(f"{'tiles':>9s} {'count':>8s} {'median ns':>10s} {'p90 ns':>8s} {'ns/tile':>8s}")
bins = [(0, 4), (5, 9), (10, 19), (20, 39), (40, 59), (60, 79), (80, 119), (120, 250)]
for low, high in bins:
    delays = sorted(d for t, d in samples if low <= t <= high)
    if not delays:
        continue
    middle = (low + high) / 2
    p90 = delays[int(0.9 * (len(delays) - 1))]
    per_tile = statistics.median(delays) / middle if low >= 10 else float("nan")
    print(f"{low:4d}-{high:<4d} {len(delays):8d} {statistics.median(delays):10.2f} {p90:8.2f} {per_tile:8.3f}")

# LONG ROUTES BY UNIT PAIR
print(f"\nunit pairs with routes of {args.min_tiles} tiles or more, by longest route")
print(f"{'from':24s} {'to':24s} {'long':>6s} {'max tiles':>9s} {'max ns':>7s} {'ns/tile':>8s}")
ranked = []
for (source, target), routes in pairs.items():
    long_routes = [r for r in routes if r[0] >= args.min_tiles]
    if long_routes:
        ranked.append((max(r[0] for r in long_routes), source, target, long_routes))
for tiles, source, target, routes in sorted(ranked, reverse=True)[:args.pairs]:
    worst = max(routes, key=lambda r: r[1])
    print(f"{source[:24]:24s} {target[:24]:24s} {len(routes):6d} {tiles:9d} {worst[1]:7.2f} "
          f"{worst[1] / max(worst[0], 1):8.3f}")
