# Placement regions for nextpnr-ecp5 (--pre-place): per-supercell logic in three bands, calibration sums apart.
import re

# MULTIPLIER BANDS
# The device has three rows of 52 MULT18X18D, at y = 10, 34 and 58. Supercell s is placed in band
# s * 3 // 32 with its filter cell, crossbar column and column select. Left to itself the placer
# packs the crossbar and the filter into the middle of the die, where router2 then stalls with
# thousands of overused wires.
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

# SELECTION WINDOWS
# The selection unit, the code stage and the held codes of a supercell form one clk_out path with
# no register between them, so they share a window of their band over the multiplier pairs of the
# supercell, widened by 6 tiles on each side. Free in the band, selection unit 25 spread over 60
# tiles and its path took 21.6 ns, 18.9 ns of it routing (run ZA).
MULT_X = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54, 58, 59,
          62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106, 109, 110, 114,
          115, 118, 119]
WIDEN = 6
pairs = MULT_X[0::2]
window = {}
for index, (x0, y0, x1, y1) in enumerate(BANDS):
    members = [s for s in range(CELLS) if s * len(BANDS) // CELLS == index]
    starts = [len(pairs) * i // len(members) for i in range(len(members) + 1)]
    for i, supercell in enumerate(members):
        left = x0 if i == 0 else (pairs[starts[i] - 1] + 1 + pairs[starts[i]]) // 2
        right = x1 if i == len(members) - 1 else (pairs[starts[i + 1] - 1] + 1 + pairs[starts[i + 1]]) // 2 - 1
        window[supercell] = (max(x0, left - WIDEN), y0, min(x1, right + WIDEN), y1)
        ctx.createRectangularRegion("window%d" % supercell, *window[supercell])

# RECEIVE GROUPS
# Each group's logic stays beside its pins: groups 0 and 1 on the left edge, 2 and 3 on the right.
# Free, group 3's logic was pulled across the die towards the lane copies and the right word
# clock's worst path crossed it twice (23.3 ns, run ZA). The word clock ends of the group's two
# realign pulses go with it. Free, they sat beside the receive page, and the group's word reset
# took 13.0 ns to reach them (run ZG, seed 4). So does the word clock side of the group's status
# handshake (held word, request toggle, acknowledge synchronizer and the LUTs in front of the held
# word). Left beside the receive page, it pulled the group's word reset copy out of the box, and
# the copy's routes into the group took 12.37 and 13.18 ns (run ZK). Its clk_eth side (cdc_data,
# req_sync, req_seen) stays free. The I/O cells keep their sites.
GROUPS = {0: (1, 9, 22, 44), 1: (1, 66, 22, 94), 2: (104, 9, 125, 44), 3: (104, 64, 125, 94)}

for group, box in GROUPS.items():
    ctx.createRectangularRegion("group%d" % group, *box)

# CROSSING HUB
# The crossing counter, the accept capture and the latency buffer's lookup of crossing numbers
# (the last eight starts, their 32-bit compares and the index picks) meet on 32-bit buses. Free,
# they sat in the middle of the die, where the lane copy windows of two bands overlap, and were the
# largest share of the overuse left when router2 turned back up. They go to the right of the die
# between receive groups 2 and 3, where the accept pin and the crossing numbers' other users are.
HUB = (88, 36, 124, 62)
hub_cell = re.compile(r"^(?:crossings\.|phase_proc\.|readout_unit\.accept_in\.|readout_unit\.buffer\.(?:age_|checked|find|found|"
                      r"next_index|ring_|run_length|start_next|written|since_start|overwritten|resync|index_kept|last_index))")
ctx.createRectangularRegion("hub", *HUB)

# OUTPUT GROUPS
# The label compare and slot selection of output group q, and the data LUTs in front of its
# ODDRX1F cells, go in a strip along the group's pins: groups 0 to 2 at the top edge, group 3
# across the bottom edge. Free, group 1's label sat at [63,77] and its data LUTs at [47,23], and
# its worst path took 18.0 ns for a 12.5 ns clock (run ZF). The boxes of receive groups 0 and 2
# begin below strips 0 and 2, where those groups placed no logic before the strips (run ZG).
OUTPUTS = {0: (4, 1, 54, 8), 1: (56, 1, 80, 8), 2: (83, 1, 114, 8), 3: (4, 87, 121, 94)}
OUTPUT_LINES = 20

for group, box in OUTPUTS.items():
    ctx.createRectangularRegion("output%d" % group, *box)

# BLOCKS BY NAME
# Every supercell must be found in each block, every lane copy and every group, or a renamed block
# would be placed freely without notice.
SUPERCELL_BLOCKS = {
    "filter cell": (r"^filter\.array\.g_cell\[(\d+)\]\.", "band"),
    "crossbar column": (r"^xbar\.column\[(\d+)\]\.", "copy"),
    "column select": (r"^xbar\.select_copy\[(\d+)\]\.", "copy"),
    "selection unit": (r"^selection\.unit\[(\d+)\]\.", "window"),
    "code stage": (r"^handover_out\.delay_line\.code_stage\[(\d+)\]\.", "window"),
}
block_cell = {block: (re.compile(pattern), kind) for block, (pattern, kind) in SUPERCELL_BLOCKS.items()}
lane_copy_cell = re.compile(r"^xbar\.lane_copy\[(\d+)\]\.")
rx_cell = re.compile(r"^g_rx\[(\d)\]\.")
realign_cell = re.compile(r"^rx_page\.g_group\[(\d)\]\.(?:check_)?realign_cdc\.(?!.*(?:toggle_src|pulse_src|reset_reg))")
status_word_cell = re.compile(r"^rx_page\.g_group\[(\d)\]\.status_cdc\.(?:held|req_toggle|ack_sync|data_src)")
held_cell = re.compile(r"^handover_out\.delay_line\.group\[\d\]\.held_code")
output_cell = re.compile(r"^(?:handover_out\.delay_line\.group|framer\.slot)\[(\d)\]\.")
output_pin = re.compile(r"^trig_data\[(\d+)\]\$tr_io\$IOL$")
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

# nextpnr's cell map iterator cannot feed a generator, so the copies are collected in a loop.
lane_copies = set()
for name, _ in ctx.cells:
    match = lane_copy_cell.match(name)
    if match:
        lane_copies.add(int(match.group(1)))
if len(lane_copies) < len(BANDS) or lane_copies != set(range(len(lane_copies))):
    raise RuntimeError("floorplan: crossbar lane copies %s for %d bands; the names have changed"
                       % (sorted(lane_copies), len(BANDS)))


# LANE COPY WINDOWS
# The crossbar gives band b the lane copies from ceil(8b / 3) on, each feeding an equal run of the
# band's columns (crossbar.sv, copy_of). Each copy, the columns it feeds and their column selects
# share a window of the band over those columns' selection windows, so every column sits beside
# its filter cell. With the copies in the middle of their band (tile columns 30 to 95) and the
# columns anywhere in it, the placer drew each column to its copy: the ten columns of band 2 took
# tile columns 13 to 78, and columns 11, 20 and 21 lay 60 to 80 tiles from their filter cells.
def ceil_div(a, b):
    return (a + b - 1) // b


def copy_of(supercell, copies=len(lane_copies)):
    band = supercell * len(BANDS) // CELLS
    first = ceil_div(band * CELLS, len(BANDS))
    size = ceil_div((band + 1) * CELLS, len(BANDS)) - first
    base = ceil_div(band * copies, len(BANDS))
    count = ceil_div((band + 1) * copies, len(BANDS)) - base
    return base + (supercell - first) * count // size


for copy in sorted(lane_copies):
    boxes = [window[s] for s in range(CELLS) if copy_of(s) == copy]
    ctx.createRectangularRegion("copy%d" % copy, min(b[0] for b in boxes), boxes[0][1], max(b[2] for b in boxes),
                                boxes[0][3])


# CARRY TIES
# A flip-flop fed by a carry chain is packed into the chain's slice, so it takes no region of its
# own. Flip-flops of four output groups fed by one chain, boxed with their groups, tied it to four
# disjoint boxes, and strict legalisation searched for a place for it without end (run ZD).
def port_driver(cell, wanted):
    for port_name, port in cell.ports:
        if port_name == wanted and port.net is not None and port.net.driver.cell is not None:
            return port.net.driver.cell
    return None


def carry_tied(cell):
    driver = port_driver(cell, "DI") if cell.type == "TRELLIS_FF" else None
    if driver is None:
        return False
    for port_name, port in driver.ports:
        if port_name in ("FCI", "FCO") and port.net is not None:
            return True
    return False


# The data LUT of each output line is found from its ODDRX1F, because its name carries no group.
data_group = {}
for name, cell in ctx.cells:
    match = output_pin.match(name)
    if match:
        for port_name in ("TXDATA0", "TXDATA1"):
            driver = port_driver(cell, port_name)
            if driver is not None and driver.type == "TRELLIS_COMB":
                data_group[driver.name] = int(match.group(1)) // OUTPUT_LINES


# HELD CODES
# A held code register carries no supercell in its name, so it takes the window of the code stage
# that drives its data input.
def held_window(name, cell):
    code_stage = block_cell["code stage"][0]
    for port_name, port in cell.ports:
        if port_name == "DI" and port.net is not None and port.net.driver.cell is not None:
            match = code_stage.match(port.net.driver.cell.name)
            if match:
                return "window%d" % int(match.group(1))
    raise RuntimeError("floorplan: held code %s is not driven by a code stage" % name)


counts = {}
found = {block: set() for block in SUPERCELL_BLOCKS}
for name, cell in ctx.cells:
    match = None
    for block, (pattern, kind) in block_cell.items():
        match = pattern.match(name)
        if match:
            break
    if match:
        supercell = int(match.group(1))
        found[block].add(supercell)
        region = {"window": "window%d" % supercell, "copy": "copy%d" % copy_of(supercell),
                  "band": "band%d" % (supercell * len(BANDS) // CELLS)}[kind]
    elif lane_copy_cell.match(name):
        region = "copy%s" % lane_copy_cell.match(name).group(1)
    elif rx_cell.match(name) and cell.type in LOGIC:
        region = "group%s" % rx_cell.match(name).group(1)
    elif realign_cell.match(name) and cell.type in LOGIC:
        region = "group%s" % realign_cell.match(name).group(1)
        counts["realign pulse ends"] = counts.get("realign pulse ends", 0) + 1
    elif status_word_cell.match(name) and cell.type in LOGIC:
        region = "group%s" % status_word_cell.match(name).group(1)
        counts["status word sides"] = counts.get("status word sides", 0) + 1
    elif held_cell.match(name) and cell.type == "TRELLIS_FF":
        region = held_window(name, cell)
        counts["held codes"] = counts.get("held codes", 0) + 1
    elif output_cell.match(name) and cell.type in LOGIC and not carry_tied(cell):
        region = "output%s" % output_cell.match(name).group(1)
    elif name in data_group:
        region = "output%d" % data_group[name]
    elif name.startswith("monitor_unit.access.calib") and cell.type in ("TRELLIS_COMB", "TRELLIS_FF"):
        region = "calib"
    elif hub_cell.match(name) and cell.type in LOGIC:
        region = "hub"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

# Each column must read the lane copy whose window it shares, or the windows no longer follow the crossbar.
column_cell = block_cell["crossbar column"][0]
copy_reads = 0
wrong_copy = set()
for name, cell in ctx.cells:
    match = column_cell.match(name)
    if not match or cell.type != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        if port.net is not None and port.net.driver.cell is not None:
            source = lane_copy_cell.match(port.net.driver.cell.name)
            if source:
                copy_reads += 1
                if int(source.group(1)) != copy_of(int(match.group(1))):
                    wrong_copy.add((int(match.group(1)), int(source.group(1))))
if not copy_reads or wrong_copy:
    raise RuntimeError("floorplan: %d column inputs from lane copies, columns reading another copy than their window's "
                       "(column, copy) %s" % (copy_reads, sorted(wrong_copy)[:8]))
print("floorplan: %d column inputs, each from the lane copy of its column's window" % copy_reads)

# A region left empty or a supercell not found means the names no longer match the netlist.
expected = ["band%d" % b for b in range(len(BANDS))] + ["window%d" % s for s in range(CELLS)] + \
           ["copy%d" % c for c in sorted(lane_copies)] + ["group%d" % g for g in GROUPS] + \
           ["output%d" % g for g in OUTPUTS] + ["calib", "hub"]
missing = {block: CELLS - len(cells) for block, cells in found.items() if len(cells) != CELLS}
empty = [region for region in expected if counts.get(region, 0) == 0]
if missing or empty or counts.get("held codes", 0) != CELLS * 10 or not counts.get("realign pulse ends") \
        or not counts.get("status word sides"):
    raise RuntimeError("floorplan: empty regions %s, supercells missing per block %s, %d held code registers; "
                       "the names have changed" % (empty, missing, counts.get("held codes", 0)))
print("floorplan: cells per region", sorted(counts.items()))
