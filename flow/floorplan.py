# Placement regions for nextpnr-ecp5 (--pre-place): per-supercell logic in three bands, calibration sums apart.
import re

# MULTIPLIER BANDS
# The device has three rows of 52 MULT18X18D, at y = 10, 34 and 58. Supercell s is placed in band
# s * 3 // 32 with its filter cell, crossbar column, column select and selection unit. A crossbar
# lane-register copy goes to the band of the middle of the columns it feeds. Left to itself the
# placer packs the crossbar and the filter into the middle of the die, where router2 then stalls
# with thousands of overused wires.
BANDS = [(0, 0, 125, 21), (0, 22, 125, 46), (0, 47, 125, 70)]
CELLS = 32

# CALIBRATION SUMS
# The 32 sums, their clear and their read tree go below the bands on the left. Spread over the
# bands they pulled their read tree into the middle of the die, the most congested place, and were
# a fifth of the overuse left when router2 turned back up. The region they had before, on the right
# at tile rows 60 to 94, overlapped band 2 by 11 rows and lay beside the Ethernet and readout
# corner; the heat map of the 80 MHz structure put 58% of the overuse left at iteration 16 there.
CALIB = (16, 72, 56, 94)

for index, (x0, y0, x1, y1) in enumerate(BANDS):
    ctx.createRectangularRegion("band%d" % index, x0, y0, x1, y1)
ctx.createRectangularRegion("calib", *CALIB)

# SUPERCELL BLOCKS
# Every supercell must be found in each block, and every lane copy, or a renamed block would be
# placed freely without notice.
SUPERCELL_BLOCKS = {
    "filter cell": r"^filter\.array\.g_cell\[(\d+)\]\.",
    "crossbar column": r"^xbar\.column\[(\d+)\]\.",
    "column select": r"^xbar\.select_copy\[(\d+)\]\.",
    "selection unit": r"^selection\.unit\[(\d+)\]\.",
}
block_cell = {block: re.compile(pattern) for block, pattern in SUPERCELL_BLOCKS.items()}
lane_copy_cell = re.compile(r"^xbar\.lane_copy\[(\d+)\]\.")

# nextpnr's cell map iterator cannot feed a generator, so the copies are collected in a loop.
lane_copies = set()
for name, _ in ctx.cells:
    match = lane_copy_cell.match(name)
    if match:
        lane_copies.add(int(match.group(1)))
if not lane_copies or CELLS % len(lane_copies) or lane_copies != set(range(len(lane_copies))):
    raise RuntimeError("floorplan: crossbar lane copies %s do not divide the %d columns; the names have changed"
                       % (sorted(lane_copies), CELLS))
columns_per_copy = CELLS // len(lane_copies)

counts = {}
found = {block: set() for block in SUPERCELL_BLOCKS}
for name, cell in ctx.cells:
    match = None
    for block, pattern in block_cell.items():
        match = pattern.match(name)
        if match:
            break
    if match:
        supercell = int(match.group(1))
        found[block].add(supercell)
        region = "band%d" % (supercell * len(BANDS) // CELLS)
    elif lane_copy_cell.match(name):
        supercell = columns_per_copy * int(lane_copy_cell.match(name).group(1)) + columns_per_copy // 2
        region = "band%d" % (supercell * len(BANDS) // CELLS)
    elif name.startswith("monitor_unit.access.calib") and cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
        region = "calib"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

# A region left empty or a supercell not found means the names no longer match the netlist.
missing = {block: CELLS - len(cells) for block, cells in found.items() if len(cells) != CELLS}
if missing or any(counts.get(region, 0) == 0 for region in ("band0", "band1", "band2", "calib")):
    raise RuntimeError("floorplan: cells per region %s, supercells missing per block %s; the names have changed"
                       % (sorted(counts.items()), missing))
print("floorplan: cells per region", sorted(counts.items()))
