#!/usr/bin/env python3
"""Run the placement regions on a packed netlist and require each supercell block in its band."""
import json
import re
import sys

BANDS = 3
CELLS = 32

# SUPERCELL BLOCKS
# Every cell of these blocks belongs in a region inside the band of its supercell, band s * 3 // 32.
# A crossbar lane copy belongs inside the band of one of the columns it feeds.
BLOCKS = {
    "filter cell": re.compile(r"^filter\.array\.g_cell\[(\d+)\]\."),
    "crossbar column": re.compile(r"^xbar\.column\[(\d+)\]\."),
    "column select": re.compile(r"^xbar\.select_copy\[(\d+)\]\."),
    "selection unit": re.compile(r"^selection\.unit\[(\d+)\]\."),
    "code stage": re.compile(r"^handover_out\.delay_line\.code_stage\[(\d+)\]\."),
}
LANE_COPY = re.compile(r"^xbar\.lane_copy\[(\d+)\]\.")


class Named:
    def __init__(self, name):
        self.name = name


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
    def __init__(self, cell_type, ports=()):
        self.type = cell_type
        self.ports = CellMap(list(ports))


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
    packed = next(iter(modules.values()))["cells"]
    drivers = {}
    for name, cell in packed.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    drivers[bit] = Named(name)

    def ports(cell):
        for port, bits in cell["connections"].items():
            net = Net(drivers.get(bits[0])) if bits and not isinstance(bits[0], str) else None
            yield port, Port(net)

    cells = [(name, Cell(cell["type"], ports(cell))) for name, cell in packed.items()]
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
    columns = CELLS // len(copies) if copies and CELLS % len(copies) == 0 else 0
    for copy, names in copies.items():
        bands = {f"band{s * BANDS // CELLS}" for s in range(copy * columns, (copy + 1) * columns)}
        for name in names:
            region = ctx.constraints.get(name)
            if region is None:
                free += 1
            elif not any(inside(ctx.regions[region], ctx.regions[band]) for band in bands):
                wrong += 1
            else:
                placed += 1
    verdict = "ok" if columns and not free and not wrong and sorted(copies) == list(range(len(copies))) else "FAIL"
    print(f"{verdict} lane copy: {len(copies)} copies of {columns} columns each, {placed} cells beside their columns, "
          f"{wrong} in another region, {free} unconstrained")
    failures += verdict != "ok"

    # GROUPS AND HELD CODES IN THEIR REGIONS
    logic = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
    held = re.compile(r"^handover_out\.delay_line\.group\[\d\]\.held_code")
    grouped = [
        ("receive group", re.compile(r"^g_rx\[(\d)\]\."), lambda m: f"group{m.group(1)}"),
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
    held_names = [name for name, cell in cells if held.match(name) and cell.type == "TRELLIS_FF"]
    windowed = sum(1 for name in held_names if str(ctx.constraints.get(name, "")).startswith("window"))
    verdict = "ok" if held_names and windowed == len(held_names) else "FAIL"
    print(f"{verdict} held codes: {windowed} of {len(held_names)} in a selection window")
    failures += verdict != "ok"

    regions = {}
    for region in ctx.constraints.values():
        regions[region] = regions.get(region, 0) + 1
    print(f"floorplan: {len(ctx.constraints)} of {len(cells)} cells constrained, per region {sorted(regions.items())}")
    blocks = len(BLOCKS) + 1 + len(grouped) + 1   # the supercell blocks, lane copies, groups, held codes
    print(f"floorplan: {blocks - failures} of {blocks} blocks in their regions")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
