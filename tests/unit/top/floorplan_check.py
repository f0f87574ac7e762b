#!/usr/bin/env python3
"""Run the placement regions on a packed netlist and require each supercell block in its band."""
import json
import re
import sys

BANDS = 3
CELLS = 32

# SUPERCELL BLOCKS
# Every cell of these blocks belongs in a region inside the band of its supercell, band s * 3 // 32.
# A crossbar lane copy belongs inside the band of the columns it feeds, in the region of those columns.
BLOCKS = {
    "filter cell": re.compile(r"^filter\.array\.g_cell\[(\d+)\]\."),
    "crossbar column": re.compile(r"^xbar\.column\[(\d+)\]\."),
    "column select": re.compile(r"^xbar\.select_copy\[(\d+)\]\."),
    "selection unit": re.compile(r"^selection\.unit\[(\d+)\]\."),
    "code stage": re.compile(r"^handover_out\.delay_line\.code_stage\[(\d+)\]\."),
}
LANE_COPY = re.compile(r"^xbar\.lane_copy\[(\d+)\]\.")


def copy_of(supercell, copies):
    """The lane copy that the crossbar's column reads: band b has the copies from ceil(copies * b / 3) on,
    each feeding an equal run of the band's columns."""
    def ceil_div(a, b):
        return (a + b - 1) // b
    band = supercell * BANDS // CELLS
    first = ceil_div(band * CELLS, BANDS)
    size = ceil_div((band + 1) * CELLS, BANDS) - first
    base = ceil_div(band * copies, BANDS)
    count = ceil_div((band + 1) * copies, BANDS) - base
    return base + (supercell - first) * count // size


class Driver:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, driver):
        self.driver = Driver(driver)


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, cell_type):
        self.name = name
        self.type = cell_type
        self.ports = CellMap([])


class CellMap:
    """Iterates like nextpnr's cell map, whose iterator has no __iter__ and so cannot feed a generator."""

    class Iterator:
        def __init__(self, items):
            self.items = items
            self.index = 0

        def __next__(self):
            if self.index == len(self.items):
                raise StopIteration
            self.index += 1
            return self.items[self.index - 1]

    def __init__(self, items):
        self.items = items

    def __iter__(self):
        return CellMap.Iterator(self.items)


class Context:
    """The part of nextpnr's ctx that the region script uses."""

    def __init__(self, cells):
        self.cells = CellMap(cells)
        self.regions = {}
        self.constraints = {}

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, cell, region):
        if region not in self.regions:
            raise RuntimeError(f"region {region} constrained before it was created")
        self.constraints[cell] = region


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_check.py PACKED_JSON REGION_SCRIPT")
    netlist, script = sys.argv[1:]
    modules = json.load(open(netlist))["modules"]
    if len(modules) != 1:
        sys.exit(f"floorplan_check: {netlist} holds {len(modules)} modules, a packed netlist has one")
    module = next(iter(modules.values()))
    packed = module["cells"]
    objects = {name: Cell(name, cell["type"]) for name, cell in packed.items()}
    drivers = {}
    for name, cell in packed.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = objects[name]
    for name, cell in packed.items():
        ports = []
        for port, bits in cell["connections"].items():
            net = Net(drivers.get(bits[0])) if bits and not isinstance(bits[0], str) else None
            ports.append((port, Port(net)))
        objects[name].ports = CellMap(ports)

    cells = list(objects.items())
    ctx = Context(cells)
    try:
        exec(compile(open(script).read(), script, "exec"), {"ctx": ctx})
    except RuntimeError as error:
        print(f"FAIL floorplan: the region script stopped: {error}")
        return 1

    # EVERY BLOCK CELL IN ITS BAND
    failures = 0
    for block, pattern in BLOCKS.items():
        seen = set()
        placed = wrong = free = 0
        for name, _ in cells:
            match = pattern.match(name)
            if not match:
                continue
            supercell = int(match.group(1))
            seen.add(supercell)
            region = ctx.constraints.get(name)
            if region is None:
                free += 1
            elif not inside(ctx.regions[region], ctx.regions[f"band{supercell * BANDS // CELLS}"]):
                wrong += 1
            else:
                placed += 1
        verdict = "ok" if not free and not wrong and len(seen) == CELLS else "FAIL"
        print(f"{verdict} {block}: {len(seen)} of {CELLS} supercells, {placed} cells in their band, "
              f"{wrong} in another region, {free} unconstrained")
        failures += verdict != "ok"

    # LANE COPIES NEXT TO THEIR COLUMNS
    copies = {}
    for name, _ in cells:
        match = LANE_COPY.match(name)
        if match:
            copies.setdefault(int(match.group(1)), []).append(name)
    placed = wrong = free = 0
    valid = len(copies) >= BANDS and sorted(copies) == list(range(len(copies)))
    column_regions = {}
    for name, _ in cells:
        match = BLOCKS["crossbar column"].match(name)
        if match and name in ctx.constraints:
            column_regions.setdefault(int(match.group(1)), set()).add(ctx.constraints[name])
    for copy, names in copies.items():
        fed = [s for s in range(CELLS) if valid and copy_of(s, len(copies)) == copy]
        bands = {f"band{s * BANDS // CELLS}" for s in fed}
        regions = set().union(*(column_regions.get(s, set()) for s in fed)) if fed else set()
        for name in names:
            region = ctx.constraints.get(name)
            if region is None:
                free += 1
            elif len(bands) != 1 or not inside(ctx.regions[region], ctx.regions[next(iter(bands))]) \
                    or regions != {region}:
                wrong += 1
            else:
                placed += 1
    verdict = "ok" if valid and not free and not wrong else "FAIL"
    print(f"{verdict} lane copy: {len(copies)} copies, {placed} cells in the band and region of the columns they feed, "
          f"{wrong} elsewhere, {free} unconstrained")
    failures += verdict != "ok"

    # GROUPS AND HELD CODES IN THEIR REGIONS
    logic = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
    held = re.compile(r"^handover_out\.delay_line\.group\[\d\]\.held_code")
    grouped = [
        ("receive group", re.compile(r"^g_rx\[(\d)\]\."), lambda m: f"group{m.group(1)}"),
        ("realign pulse end", re.compile(r"^rx_page\.g_group\[(\d)\]\.(?:check_)?realign_cdc\.(?!.*(?:toggle_src|pulse_src|reset_reg))"),
         lambda m: f"group{m.group(1)}"),
    ]
    for block, pattern, expect in grouped:
        placed = wrong = 0
        seen = set()
        for name, cell in cells:
            match = pattern.match(name)
            if not match or cell.type not in logic or held.match(name):
                continue
            seen.add(match.group(1))
            if ctx.constraints.get(name) == expect(match):
                placed += 1
            else:
                wrong += 1
        verdict = "ok" if not wrong and len(seen) == 4 else "FAIL"
        print(f"{verdict} {block}: {len(seen)} of 4 groups, {placed} logic cells in their region, {wrong} elsewhere")
        failures += verdict != "ok"

    # STATUS HANDSHAKE BY CLOCK
    # The word clock side of each group's status handshake belongs in the group's box and its
    # clk_eth side does not. A flip-flop is judged by its clock, a LUT by the clocks of the
    # flip-flops it drives, so a name rule that takes the wrong side is caught.
    status = re.compile(r"^rx_page\.g_group\[(\d)\]\.status_cdc\.")
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            net_name.setdefault(bit, name)
    flop_clock = {name: net_name.get(cell["connections"]["CLK"][0], "") for name, cell in packed.items()
                  if cell["type"] == "TRELLIS_FF" and cell["connections"].get("CLK")}
    loads = {}
    for name, cell in packed.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append(name)
    boxed = wrong = eth_boxed = 0
    seen = set()
    for name, cell in packed.items():
        match = status.match(name)
        if not match or cell["type"] not in logic:
            continue
        if name in flop_clock:
            clocks = {flop_clock[name]}
        else:
            clocks = {flop_clock[load] for port, bits in cell["connections"].items()
                      if cell.get("port_directions", {}).get(port) == "output"
                      for bit in bits for load in loads.get(bit, []) if load in flop_clock}
        box = f"group{match.group(1)}"
        if clocks and all("clk_word" in clock for clock in clocks):
            seen.add(match.group(1))
            if ctx.constraints.get(name) == box:
                boxed += 1
            else:
                wrong += 1
        elif clocks and all("clk_eth" in clock for clock in clocks) and ctx.constraints.get(name) is not None:
            eth_boxed += 1
    verdict = "ok" if len(seen) == 4 and not wrong and not eth_boxed else "FAIL"
    print(f"{verdict} status handshake: {len(seen)} of 4 groups, {boxed} word clock cells in their box, "
          f"{wrong} elsewhere, {eth_boxed} clk_eth cells constrained")
    failures += verdict != "ok"

    held_names = [name for name, cell in cells if held.match(name) and cell.type == "TRELLIS_FF"]
    windowed = sum(1 for name in held_names if str(ctx.constraints.get(name, "")).startswith("window"))
    verdict = "ok" if held_names and windowed == len(held_names) else "FAIL"
    print(f"{verdict} held codes: {windowed} of {len(held_names)} in a selection window")
    failures += verdict != "ok"

    # OUTPUT GROUPS BESIDE THEIR PINS
    # The label, compare and slot selection of each group, and the LUT in front of each of its
    # ODDRX1F cells, belong in the group's box. A flip-flop packed into a carry chain stays free.
    output = re.compile(r"^(?:handover_out\.delay_line\.group|framer\.slot)\[(\d)\]\.")
    pin = re.compile(r"^trig_data\[(\d+)\]\$tr_io\$IOL$")

    def driver_of(cell, wanted):
        for port_name, port in cell.ports:
            if port_name == wanted and port.net is not None and port.net.driver.cell is not None:
                return port.net.driver.cell
        return None

    def in_chain(cell):
        if cell is None or cell.type != "TRELLIS_COMB":
            return False
        for port_name, port in cell.ports:
            if port_name in ("FCI", "FCO") and port.net is not None:
                return True
        return False

    expected = {}
    for name, cell in cells:
        match = output.match(name)
        if match and cell.type in logic and not held.match(name) and not \
                (cell.type == "TRELLIS_FF" and in_chain(driver_of(cell, "DI"))):
            expected[name] = f"output{match.group(1)}"
        match = pin.match(name)
        if match:
            for port_name in ("TXDATA0", "TXDATA1"):
                driver = driver_of(cell, port_name)
                if driver is not None and driver.type == "TRELLIS_COMB":
                    expected[driver.name] = f"output{int(match.group(1)) // 20}"
    placed = sum(1 for name, region in expected.items() if ctx.constraints.get(name) == region)
    groups = {region for region in expected.values()}
    verdict = "ok" if expected and placed == len(expected) and len(groups) == 4 else "FAIL"
    print(f"{verdict} output group: {len(groups)} of 4 groups, {placed} of {len(expected)} cells in their box")
    failures += verdict != "ok"

    # SLICE TIES IN ONE PLACE
    # A flip-flop loaded through DI sits in the slice of the LUT that drives it, and a carry chain
    # with its flip-flops is placed as one cluster. Each such tie must fit the overlap of all the
    # regions its cells are given, or strict legalisation never ends.
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in cells:
        if in_chain(cell):
            parent.setdefault(name, name)
            below = driver_of(cell, "FCI")
            if in_chain(below):
                parent.setdefault(below.name, below.name)
                parent[root(name)] = root(below.name)
        if cell.type == "TRELLIS_FF":
            driver = driver_of(cell, "DI")
            if driver is not None and driver.type == "TRELLIS_COMB":
                parent.setdefault(driver.name, driver.name)
                parent.setdefault(name, name)
                parent[root(name)] = root(driver.name)
    boxes = {}
    for name in parent:
        region = ctx.constraints.get(name)
        if region is not None:
            boxes.setdefault(root(name), set()).add(region)
    split = 0
    for chain, names in boxes.items():
        x0, y0, x1, y1 = -1, -1, 10 ** 6, 10 ** 6
        for region in names:
            box = ctx.regions[region]
            x0, y0, x1, y1 = max(x0, box[0]), max(y0, box[1]), min(x1, box[2]), min(y1, box[3])
        if x0 > x1 or y0 > y1:
            split += 1
            if split <= 3:
                print(f"  the tie of {chain} is given regions {sorted(names)}, which do not overlap")
    ties = len({root(name) for name in parent})
    verdict = "ok" if ties and not split else "FAIL"
    print(f"{verdict} slice ties: {ties} chains and LUT-FF pairs, {len(boxes)} with a region, "
          f"{split} given regions that do not overlap")
    failures += verdict != "ok"

    regions = {}
    for region in ctx.constraints.values():
        regions[region] = regions.get(region, 0) + 1
    print(f"floorplan: {len(ctx.constraints)} of {len(cells)} cells constrained, per region {sorted(regions.items())}")
    blocks = len(BLOCKS) + 1 + len(grouped) + 4   # supercell blocks, lane copies, groups, status, held codes, outputs, ties
    print(f"floorplan: {blocks - failures} of {blocks} blocks in their regions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
