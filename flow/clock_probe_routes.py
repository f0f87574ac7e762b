# Run by nextpnr after routing: the routed delay into every PLL input, wire by wire, the clock
# route from each PLL output to its loads, and the PLL settings.
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from nextpnr_iterate import each

GENERAL = re.compile(r"/[HV]0[0-6][NSEWBT]?\d{4}$")

nets = {pair.first: pair.second for pair in each(ctx.nets)}


# Walk the route of one arc back from its sink pin, summing the pip delays. The database gives no
# delay for a wire of its own.
def arc(net, cell, port):
    wire = ctx.getBelPinWire(cell.bel, port)
    steps = []
    while True:
        try:
            pip = net.wires[wire].pip
        except (IndexError, KeyError):
            return None
        if pip is None or pip == "":
            steps.append((wire, 0.0))
            break
        steps.append((wire, ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())))
        wire = ctx.getPipSrcWire(pip)
    steps.reverse()
    return steps


def report_arc(label, net, user):
    steps = arc(net, user.cell, user.port)
    total = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    if steps is None:
        print(f"route {label} {net.name}: {total:.3f} ns, path not walked")
        return
    general = sum(1 for name, _ in steps if GENERAL.search(name))
    summed = sum(pip for _, pip in steps)
    print(f"route {label} {net.name}: {total:.3f} ns, summed {summed:.3f} ns, {len(steps)} wires, {general} general")
    for name, pip in steps:
        print(f"  wire {label} {name} {pip:.3f}")


for name, cell in ctx.cells:
    if cell.type != "EHXPLLL":
        continue
    params = {pair.first: str(pair.second) for pair in each(cell.params)}
    ports = {pair.first: pair.second for pair in each(cell.ports)}
    number = lambda key: int(params.get(key, "0"), 2)
    print(f"pll {name} {cell.bel} CLKI_DIV {number('CLKI_DIV')} CLKFB_DIV {number('CLKFB_DIV')} "
          f"FEEDBK_PATH {params.get('FEEDBK_PATH', 'CLKOP')}")
    for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
        if port not in ports or ports[port].net is None:
            continue
        print(f"output {name} {port} {ports[port].net.name} div {number(port + '_DIV')} "
              f"cphase {number(port + '_CPHASE')} fphase {number(port + '_FPHASE')}")
    for port in ("CLKI", "CLKFB"):
        if port not in ports or ports[port].net is None:
            continue
        net = ports[port].net
        for user in net.users:
            if user.cell.name == name and user.port == port:
                report_arc(f"{name}.{port}", net, user)

# Clock routes to the first flip-flop or I/O register of each clock, segment by segment back to
# the PLL, through the global buffers, the clock switch and the edge clock cells.
PASSED = ("DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF")
INPUT = {"DCCA": "CLKI", "CLKDIVF": "CLKI", "ECLKSYNCB": "ECLKI", "ECLKBRIDGECS": "CLK0", "TRELLIS_ECLKBUF": "A"}
seen = set()
for name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
        continue
    port = "CLK"
    ports = [pair.first for pair in each(cell.ports)]
    if port not in ports:
        port = next((p for p in ("SCLK", "CLK0", "CLKA") if p in ports), None)
        if port is None:
            continue
    net = cell.ports[port].net
    if net is None or net.name in seen:
        continue
    seen.add(net.name)
    sink, sink_port = cell, port
    segments = []
    while True:
        user = next(u for u in each(net.users) if u.cell.name == sink.name and u.port == sink_port)
        segments.append((net.name, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))))
        driver = net.driver.cell
        if driver is None or driver.type not in PASSED:
            break
        if driver.type == "DCSC":
            sink_port = "CLK0"
        else:
            sink_port = INPUT[driver.type]
        sink = driver
        net = driver.ports[sink_port].net
    source = f"{driver.name}.{net.driver.port}" if driver is not None else "none"
    path = " + ".join(f"{segment} {delay:.3f}" for segment, delay in reversed(segments))
    total = sum(delay for _, delay in segments)
    print(f"clock {cell.type} {name} from {source}: routing {total:.3f} ns ({path})")

# The same arcs and PLL settings as a full-size run routed them, timed with this run's speed grade.
# The routed design is named by CLOCK_PROBE_IMAGE. nextpnr started with --run and no design of its
# own times only these.
import json
import os

image = os.environ.get("CLOCK_PROBE_IMAGE", "")
if image:
    design = json.load(open(image))
    module = next(iter(design["modules"].values()))
    routes = {}
    for net_name, net in module["netnames"].items():
        fields = net.get("attributes", {}).get("ROUTING", "").split(";")
        for index in range(0, len(fields) - 2, 3):
            routes.setdefault(net_name, {})[fields[index]] = fields[index + 1]
    routed = {net["bits"][0]: name for name, net in module["netnames"].items()
              if len(net["bits"]) == 1 and name in routes}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        bel = cell["attributes"]["NEXTPNR_BEL"]
        params = cell["parameters"]
        number = lambda key: int(params.get(key, "0"), 2)
        print(f"image pll {cell_name} {bel} CLKI_DIV {number('CLKI_DIV')} CLKFB_DIV {number('CLKFB_DIV')} "
              f"FEEDBK_PATH {params.get('FEEDBK_PATH', 'CLKOP')}")
        for port in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = cell["connections"].get(port, [])
            if not bits or bits[0] not in routed:
                continue
            print(f"image output {cell_name} {port} {routed[bits[0]]} div {number(port + '_DIV')} "
                  f"cphase {number(port + '_CPHASE')} fphase {number(port + '_FPHASE')}")
        for port in ("CLKI", "CLKFB"):
            net_name = routed[cell["connections"][port][0]]
            wire = ctx.getBelPinWire(bel, port)
            total = 0.0
            count = 0
            general = 0
            while routes[net_name].get(wire, ""):
                pip = routes[net_name][wire]
                total += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
                count += 1
                general += 1 if GENERAL.search(wire) else 0
                wire = ctx.getPipSrcWire(pip)
            print(f"image {cell_name}.{port} {net_name}: {total:.3f} ns, {count + 1} wires, {general} general")
