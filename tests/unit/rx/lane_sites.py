# Placement regions for the out-of-context receive group (nextpnr-ecp5 --pre-place): the capture
# registers of each lane go beside the pad of that lane in group 2 of the image.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
from nextpnr_iterate import each

# LANE ROWS
# IOLOGIC rows of lanes 0 to 7, the check lane and the frame lane on the right side (x = 126). The
# frame pad of group 2 has no IOLOGIC in the image, so its row is taken one pad pair above the check
# lane. The stand-in registers go in the two fabric columns next to the I/O column.
ROWS = [11, 14, 14, 17, 17, 20, 20, 35, 38, 41]
COLUMNS = (124, 125)

for lane, row in enumerate(ROWS):
    ctx.createRectangularRegion("lane%d" % lane, COLUMNS[0], row - 1, COLUMNS[1], row + 1)

# A stand-in register is found from its lane input through the shift chain, and the previous-word
# register beside it (synthesis merges six of the seven with the chain). Both are named after raw.
capture_name = re.compile(r"^raw(_prev)?[\[_]")

nets = {}
for pair in each(ctx.nets):
    nets[pair.first] = pair.second

counts = {}
for lane in range(len(ROWS)):
    net_name = "lane_in[%d]" % lane
    if net_name not in nets:
        continue
    frontier = [nets[net_name]]
    for _ in range(8):
        following = []
        for net in frontier:
            for user in each(net.users):
                cell = user.cell
                if cell.type != "TRELLIS_FF" or user.port not in ("DI", "M") or not capture_name.match(cell.name):
                    continue
                if cell.name in counts:
                    continue
                ctx.constrainCellToRegion(cell.name, "lane%d" % lane)
                counts[cell.name] = lane
                following.append(cell.ports["Q"].net)
        frontier = following

# Every captured lane holds the same number of registers, at least its seven stand-in bits. Anything
# else means the names no longer match the netlist.
per_lane = {}
for lane in counts.values():
    per_lane[lane] = per_lane.get(lane, 0) + 1
if len(per_lane) < 9 or min(per_lane.values()) < 7 or len(set(per_lane.values())) != 1:
    raise RuntimeError("lane_sites: registers per lane %s; the names have changed" % sorted(per_lane.items()))
print("lane_sites: registers per lane", sorted(per_lane.items()))
